#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# setup_stack.py
# Builds the seven-metal ASAP7 platform views
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Pad is reached only through V9. Left in place it is a routing layer directly
# above M7 with no cut layer between them, and the detailed router's track
# assignment then stops with a segmentation fault, so it goes with M9.
REMOVED_LAYERS = ("M8", "M9", "V7", "V8", "V9", "Pad")
LAYER_PATTERN = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
MACRO_LIB = "lib/NLDM/fakeregfile_64x64.lib"
MACRO_LIB_NOPOWER = "lib/fakeregfile_64x64_nopower.lib"

# views edited line by line
LINE_VIEWS = (
    "openRoad/make_tracks.tcl",
    "setRC.tcl",
    "fastroute.tcl",
    "KLayout/asap7.lyt",
)

# The GDS layer map line of the .lyt and the display names of the .lyp keep
# their M8 and M9 entries, so a stray shape on those layers is still named.
KEPT_LINE = re.compile(r"<layer-map>")
COPIED_VIEWS = (
    "KLayout/asap7.lyp",
)

RCX_RULES = "rcx_patterns.rules"

LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "UNITS",
              "PROPERTYDEFINITIONS", "NONDEFAULTRULE")


def read_lines(path):
    try:
        with open(path, newline="") as handle:
            return handle.read().splitlines(keepends=True)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the kit file {path}: {error}")


def write_lines(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.writelines(lines)


def fail(message):
    print(f"setup_stack: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Technology LEF
# ============================================================================

def lef_units(lines):
    """Split a LEF into top-level blocks and single lines, in file order."""
    units = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in LEF_BLOCKS and not lines[index].rstrip().endswith(";"):
            name = words[0] if len(words) == 1 else words[1]
            end = index + 1
            while end < len(lines) and lines[end].split() != ["END", name]:
                end += 1
            if end == len(lines):
                fail(f"LEF block {words[0]} {name} has no END")
            units.append((words[0], name, lines[index:end + 1]))
            index = end + 1
        else:
            units.append((None, None, lines[index:index + 1]))
            index += 1
    return units


def derive_lef(lines):
    kept = []
    for kind, name, block in lef_units(lines):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            continue

        # vias and via rules go when any of their layers is removed
        if kind in ("VIA", "VIARULE"):
            layers = {line.split()[1] for line in block[1:]
                      if line.split()[:1] == ["LAYER"]}
            if layers & set(REMOVED_LAYERS):
                continue

        kept.extend(block)
    return kept


def routing_layers(lines):
    """Routing layer names of a technology LEF, bottom up."""
    names = []
    for kind, name, block in lef_units(lines):
        if kind == "LAYER" and any(line.split()[:2] == ["TYPE", "ROUTING"]
                                   for line in block):
            names.append(name)
    return names


# ============================================================================
# OpenRCX rules
# ============================================================================

# OpenRCX reads its rules by position: LayerCount fixes how many tables follow
# each header, and a layer is named by its routing level in the LEF. Dropping
# M8, M9 and Pad therefore leaves the LayerCount line and any level numbers
# above them to be renumbered. No table value is touched. The kit file left as it is still
# reads without a message but gives different parasitics on the derived LEF.
RCX_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|DIAGUNDER|UNDER|OVER)\b(.*)$",
                        re.DOTALL)


def header_levels(line):
    match = RCX_HEADER.match(line)
    if not match:
        return None
    return [int(match.group(1))] + [int(value) for value in re.findall(r"\d+", match.group(3))]


def renumber_header(line, level_map):
    match = RCX_HEADER.match(line)
    tail = re.sub(r"\d+", lambda number: str(level_map[int(number.group())]), match.group(3))
    return f"Metal {level_map[int(match.group(1))]} {match.group(2)}{tail}"


def derive_rcx(lines, original_layers, derived_layers):
    removed_levels = {level for level, name in enumerate(original_layers, start=1)
                      if name in REMOVED_LAYERS}
    level_map = {0: 0}
    for level, name in enumerate(original_layers, start=1):
        if name in derived_layers:
            level_map[level] = derived_layers.index(name) + 1

    kept = []
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["LayerCount"]:
            if int(words[1]) != len(original_layers):
                fail(f"rules LayerCount {words[1]} does not match "
                     f"{len(original_layers)} routing layers of the LEF")
            kept.append(line.replace(words[1], str(len(derived_layers)), 1))
            continue

        levels = header_levels(line)
        if levels is not None:
            skipping = bool(set(levels) & removed_levels)
            if not skipping:
                kept.append(renumber_header(line, level_map))
            continue

        # a section runs until the next header or the end of its model
        if words[:2] == ["END", "DensityModel"]:
            skipping = False
        if not skipping:
            kept.append(line)
    return kept


# ============================================================================
# Macro Liberty
# ============================================================================

def drop_internal_power(lines):
    """Remove every internal_power group and the cell leakage, braces counted line by line."""
    kept = []
    depth = 0
    for line in lines:
        if depth == 0 and line.strip().startswith("cell_leakage_power"):
            continue
        if depth == 0 and line.strip().startswith("internal_power"):
            depth = line.count("{") - line.count("}")
            if depth <= 0:
                fail("internal_power group opens and closes on one line")
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                fail("unbalanced braces in an internal_power group")
            continue
        kept.append(line)
    if depth != 0:
        fail("internal_power group not closed")
    return kept


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Build the seven-metal ASAP7 views from an installed kit.")
    parser.add_argument("--kit", required=True, type=Path,
                        help="ASAP7 platform folder of the kit, for example $FLOW_HOME/platforms/asap7")
    parser.add_argument("--out", required=True, type=Path,
                        help="folder for the derived views")
    arguments = parser.parse_args()

    platform = arguments.kit
    output = arguments.out
    if not platform.is_dir():
        fail(f"cannot read the kit: {platform} is not a folder")
    for name in (TECH_LEF, RCX_RULES, MACRO_LIB) + LINE_VIEWS + COPIED_VIEWS:
        if not (platform / name).is_file():
            fail(f"cannot read the kit: {platform / name} is missing")

    # the derived views never overwrite the kit they come from
    if output.resolve().is_relative_to(platform.resolve()):
        fail(f"{output} is inside the kit {platform}")

    written = []

    # technology LEF
    original_lef = read_lines(platform / TECH_LEF)
    derived_lef = derive_lef(original_lef)
    write_lines(output / TECH_LEF, derived_lef)
    written.append((TECH_LEF, len(original_lef), len(derived_lef)))

    original_layers = routing_layers(original_lef)
    derived_layers = routing_layers(derived_lef)
    missing = [f"M{level}" for level in range(1, 10) if f"M{level}" not in original_layers]
    if missing:
        fail(f"cannot read the kit: {platform / TECH_LEF} defines no routing layer "
             f"{' '.join(missing)}")
    if derived_layers[:7] != [f"M{level}" for level in range(1, 8)] or len(derived_layers) != 7:
        fail(f"derived routing layers are {' '.join(derived_layers)}, not M1 to M7")

    # routing views and KLayout technology
    for name in LINE_VIEWS:
        lines = read_lines(platform / name)
        kept = [line for line in lines
                if not LAYER_PATTERN.search(line) or KEPT_LINE.search(line)]
        write_lines(output / name, kept)
        written.append((name, len(lines), len(kept)))

    for name in COPIED_VIEWS:
        lines = read_lines(platform / name)
        write_lines(output / name, lines)
        written.append((name, len(lines), len(lines)))

    # extraction rules
    rules = read_lines(platform / RCX_RULES)
    derived_rules = derive_rcx(rules, original_layers, derived_layers)
    write_lines(output / RCX_RULES, derived_rules)
    written.append((RCX_RULES, len(rules), len(derived_rules)))

    # macro Liberty without its placeholder power
    liberty = read_lines(platform / MACRO_LIB)
    liberty_kept = drop_internal_power(liberty)
    write_lines(output / MACRO_LIB_NOPOWER, liberty_kept)
    written.append((MACRO_LIB_NOPOWER, len(liberty), len(liberty_kept)))

    print(f"Derived stack in {output}")
    print(f"  routing layers {' '.join(derived_layers)}")
    for name, before, after in written:
        print(f"  {name:42s} {before:6d} lines, {before - after:5d} removed")


if __name__ == "__main__":
    main()
