#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_wires.py
# Nets whose wiring differs between two layouts
# ----------------------------------------------------------------------------
"""Compares the wiring of every net in two layouts, each an OpenROAD database
or a DEF written by OpenROAD, and lists the nets that differ. A net differs
when its routing, its non-default rule or its pins change, or when it exists
in one layout only. Special nets are compared whole. With --allow, any
differing net outside the list fails the check (exit 1), and with
--no-clock-changes so does any differing clock net, listed or not."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROUTING_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
RULE = re.compile(r"\+ NONDEFAULTRULE (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def def_from_database(database, folder):
    """Writes a DEF of an OpenROAD database into folder and returns its path."""
    output = Path(folder) / (database.stem + ".def")
    script = Path(folder) / "write_def.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_def {{{output}}}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not output.is_file():
        sys.exit(f"COMPARE WIRES FAIL: {database} could not be read\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return output


def read_sections(path):
    """Returns the NETS and SPECIALNETS entries of a DEF, each by net name."""
    nets = {}
    special = {}
    section = None
    entry = []

    def close():
        if entry and section is not None:
            text = " ".join(entry)
            name = text.split()[1]
            (nets if section == "NETS" else special)[name] = text

    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = stripped.split()[0]
                entry = []
            elif stripped in ("END NETS", "END SPECIALNETS"):
                close()
                section = None
                entry = []
            elif section is not None:
                if stripped.startswith("- "):
                    close()
                    entry = [stripped]
                elif stripped:
                    entry.append(stripped)
    return nets, special


def split_net(text):
    """Pins, rule and routing of one NETS entry."""
    match = ROUTING_START.search(text)
    header = text[:match.start()] if match else text.rstrip(" ;")
    routing = " ".join(text[match.start():].rstrip(" ;").split()) if match else ""
    rule = RULE.search(header)
    connections = header.split("+", 1)[0]
    pins = frozenset(PIN.findall(connections))
    return pins, rule.group(1) if rule else "", routing


def read_allowed(path):
    allowed = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            allowed.add(fields[0])
    return allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="reference layout (.odb or .def)")
    parser.add_argument("after", type=Path, help="layout to check (.odb or .def)")
    parser.add_argument("--allow", type=Path,
                        help="nets that may differ, one a line (first word; rerouted_nets.txt serves)")
    parser.add_argument("--no-clock-changes", action="store_true",
                        help="fail on any differing net that either layout marks USE CLOCK")
    parser.add_argument("--clock-allow", type=Path,
                        help="clock nets that --no-clock-changes lets differ, one a line (an ECO's leaves)")
    args = parser.parse_args()

    for path in (args.before, args.after):
        if not path.is_file():
            sys.exit(f"COMPARE WIRES FAIL: {path} not found")
    for path in (args.allow, args.clock_allow):
        if path is not None and not path.is_file():
            sys.exit(f"COMPARE WIRES FAIL: {path} not found")

    with tempfile.TemporaryDirectory() as folder:
        defs = []
        for index, path in enumerate((args.before, args.after)):
            if path.suffix == ".odb":
                subfolder = os.path.join(folder, str(index))
                os.mkdir(subfolder)
                path = def_from_database(path, subfolder)
            defs.append(path)
        before_nets, before_special = read_sections(defs[0])
        after_nets, after_special = read_sections(defs[1])

    if not before_nets or not after_nets:
        sys.exit("COMPARE WIRES FAIL: a layout holds no NETS section")

    differences = {}
    for name in sorted(set(before_nets) | set(after_nets)):
        if name not in after_nets:
            differences[name] = ["removed"]
            continue
        if name not in before_nets:
            differences[name] = ["added"]
            continue
        if before_nets[name] == after_nets[name]:
            continue
        old = split_net(before_nets[name])
        new = split_net(after_nets[name])
        reasons = [label for label, first, second in zip(("pins", "rule", "wires"), old, new)
                   if first != second]
        if reasons:
            differences[name] = reasons

    special_differences = sorted(name for name in set(before_special) | set(after_special)
                                 if before_special.get(name) != after_special.get(name))

    allowed = read_allowed(args.allow) if args.allow is not None else None
    clock_allowed = read_allowed(args.clock_allow) if args.clock_allow is not None else set()
    failures = 0
    clock_failures = 0
    for name, reasons in differences.items():
        verdict = ""
        texts = (before_nets.get(name, ""), after_nets.get(name, ""))
        if (args.no_clock_changes and name not in clock_allowed
                and any("+ USE CLOCK" in text for text in texts)):
            verdict = "CLOCK NET CHANGED"
            clock_failures += 1
        elif allowed is not None:
            if name in allowed:
                verdict = "allowed"
            else:
                verdict = "NOT ALLOWED"
                failures += 1
        print(f"{name:48s} {','.join(reasons):20s} {verdict}")
    for name in special_differences:
        print(f"{name:48s} {'special':20s} NOT ALLOWED")
        failures += 1

    print(f"{len(before_nets)} nets and {len(before_special)} special nets compared, "
          f"{len(differences)} nets differ, {len(special_differences)} special nets differ")
    if clock_failures:
        print(f"COMPARE WIRES FAIL: {clock_failures} clock nets differ")
        return 1
    if allowed is not None:
        unchanged = sorted(allowed - set(differences))
        if unchanged:
            print(f"{len(unchanged)} allowed nets are unchanged: {' '.join(unchanged[:10])}")
        if failures:
            print(f"COMPARE WIRES FAIL: {failures} nets differ outside {args.allow}")
            return 1
        print(f"COMPARE WIRES PASS: every differing net is listed in {args.allow}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
