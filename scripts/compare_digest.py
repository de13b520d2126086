#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_digest.py
# Compares a placement digest with the committed one
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

SHOWN_INSTANCES = 40


def fail(message):
    print(f"compare_digest: {message}")
    print("DIGEST COMPARE FAIL")
    sys.exit(1)


def read_digest(path):
    """Figures, listing digest and rows of a digest file, comments left out."""
    if not os.path.isfile(path):
        fail(f"no digest at {path}")
    figures = {}
    rows = {}
    with open(path) as digest:
        for number, line in enumerate(digest, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "row" and len(words) == 4:
                rows[int(words[1])] = (int(words[2]), words[3])
            elif words[0] == "kind" and len(words) == 3:
                figures[f"kind {words[1]}"] = words[2]
            elif words[0] in ("database_units", "instances", "listing") and len(words) == 2:
                figures[words[0]] = words[1]
            else:
                fail(f"unread line {number} in {path}: {line.rstrip()}")
    for key in ("database_units", "instances", "listing"):
        if key not in figures:
            fail(f"{path} has no {key} line")
    if not rows:
        fail(f"{path} has no row line")
    return figures, rows


def read_listing(path, figures):
    """Lines of a listing, or None where it is not the one its digest was made from."""
    if not path:
        return None
    if not os.path.isfile(path):
        print(f"No listing at {path}")
        return None
    with open(path, "rb") as listing:
        content = listing.read()
    if hashlib.sha256(content).hexdigest() != figures["listing"]:
        print(f"{path} is not the listing of its digest")
        return None
    return content.decode("ascii").splitlines()


def main():
    parser = argparse.ArgumentParser(description="Compare a placement digest with the committed one.")
    parser.add_argument("committed", help="committed digest")
    parser.add_argument("new", help="digest of the database under check")
    parser.add_argument("--committed-listing", help="full listing that the committed digest was made from")
    parser.add_argument("--new-listing", help="full listing of the database under check")
    arguments = parser.parse_args()

    committed_figures, committed_rows = read_digest(arguments.committed)
    new_figures, new_rows = read_digest(arguments.new)
    units = int(committed_figures["database_units"])

    # ========================================================================
    # Figures and rows
    # ========================================================================

    differences = 0
    for key in sorted(set(committed_figures) | set(new_figures)):
        before = committed_figures.get(key, "-")
        after = new_figures.get(key, "-")
        if before != after:
            print(f"{key}: {before} committed, {after} now")
            differences += 1

    changed_rows = []
    for y in sorted(set(committed_rows) | set(new_rows)):
        before = committed_rows.get(y, (0, "-"))
        after = new_rows.get(y, (0, "-"))
        if before != after:
            changed_rows.append(y)
            print(f"row y {y} ({y / units:.3f} um): {before[0]} instances committed, {after[0]} now, digests differ")

    # ========================================================================
    # Instances, where both listings are at hand
    # ========================================================================

    if changed_rows or differences:
        committed_lines = read_listing(arguments.committed_listing, committed_figures)
        new_lines = read_listing(arguments.new_listing, new_figures)
        if committed_lines is None or new_lines is None:
            print("The instances are named only where both listings are at hand")
        else:
            committed_lines = set(committed_lines)
            new_lines = set(new_lines)
            changed = sorted([(line.split()[0], 0, "committed", line) for line in committed_lines - new_lines]
                             + [(line.split()[0], 1, "now", line) for line in new_lines - committed_lines])
            for _, _, side, line in changed[:SHOWN_INSTANCES]:
                print(f"  {side:9s} {line}")
            if len(changed) > SHOWN_INSTANCES:
                print(f"  ... {len(changed) - SHOWN_INSTANCES} more listing lines differ")
        print(f"DIGEST COMPARE FAIL: {len(changed_rows)} rows and {differences} count or digest lines differ")
        sys.exit(1)

    print(f"Digest: {new_figures['instances']} instances in {len(new_rows)} rows equal the committed digest")
    print("DIGEST COMPARE PASS")


if __name__ == "__main__":
    main()
