#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_stack.py
# Shows the seven-metal views differ from the kit by removals only
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
LAYER_PATTERN = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"

# derived file, kit file, kind, and the kept lines that may still name a
# removed layer (the GDS layer map and the display names)
VIEWS = (
    (TECH_LEF,                            TECH_LEF,                           "lef",     None),
    ("openRoad/make_tracks.tcl",          "openRoad/make_tracks.tcl",         "lines",   None),
    ("setRC.tcl",                         "setRC.tcl",                        "lines",   None),
    ("fastroute.tcl",                     "fastroute.tcl",                    "lines",   None),
    ("rcx_patterns.rules",                "rcx_patterns.rules",               "rcx",     None),
    ("KLayout/asap7.lyt",                 "KLayout/asap7.lyt",                "lines",   r"<layer-map>"),
    ("KLayout/asap7.lyp",                 "KLayout/asap7.lyp",                "lines",   r"<name>"),
    ("lib/fakeregfile_64x64_nopower.lib", "lib/NLDM/fakeregfile_64x64.lib",   "liberty", None),
)

LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "UNITS",
              "PROPERTYDEFINITIONS", "NONDEFAULTRULE")

RCX_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|DIAGUNDER|UNDER|OVER)\b(.*)$",
                        re.DOTALL)


class Unit:
    """A group of lines that is kept or removed as a whole."""

    def __init__(self, first_line, lines, key=None, label=None):
        self.first_line = first_line
        self.lines = lines
        self.key = key if key is not None else "".join(lines)
        self.label = label


def read_lines(path):
    """Lines of a file, or None when it cannot be read."""
    try:
        with open(path, newline="") as handle:
            return handle.read().splitlines(keepends=True)
    except (OSError, UnicodeDecodeError) as error:
        print(f"  FAIL  cannot read {path}: {error}")
        return None


def named_layers(text):
    return sorted(set(LAYER_PATTERN.findall(text)), key=REMOVED_LAYERS.index)


def layer_label(text):
    """The highest removed layer a unit names, or None."""
    names = named_layers(text)
    return names[-1] if names else None


# ============================================================================
# Splitting into units
# ============================================================================

def lef_blocks(lines):
    blocks = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in LEF_BLOCKS and not lines[index].rstrip().endswith(";"):
            name = words[0] if len(words) == 1 else words[1]
            end = index + 1
            while end < len(lines) and lines[end].split() != ["END", name]:
                end += 1
            blocks.append((index, words[0], name, lines[index:end + 1]))
            index = end + 1
        else:
            blocks.append((index, None, None, lines[index:index + 1]))
            index += 1
    return blocks


def lef_units(lines):
    return [Unit(start + 1, block, label=layer_label("".join(block)))
            for start, _, _, block in lef_blocks(lines)]


def line_units(lines):
    return [Unit(number, [line], label=layer_label(line))
            for number, line in enumerate(lines, start=1)]


def liberty_units(lines):
    units = []
    index = 0
    while index < len(lines):
        if lines[index].strip().startswith("internal_power"):
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth <= 0 or end == len(lines) - 1:
                    break
                end += 1
            units.append(Unit(index + 1, lines[index:end + 1], label="internal_power"))
            index = end + 1
        elif lines[index].strip().startswith("cell_leakage_power"):
            units.append(Unit(index + 1, lines[index:index + 1], label="cell_leakage_power"))
            index += 1
        else:
            units.append(Unit(index + 1, lines[index:index + 1]))
            index += 1
    return units


def routing_layers(lef_lines):
    return [name for _, kind, name, block in lef_blocks(lef_lines)
            if kind == "LAYER" and any(line.split()[:2] == ["TYPE", "ROUTING"]
                                       for line in block)]


def rcx_units(lines, layers):
    """Sections of OpenRCX rules, with level numbers replaced by layer names.

    The rules name a layer by its routing level in the LEF, so the levels are
    read through the LEF that goes with the file before anything is compared.
    """
    def name(level):
        level = int(level)
        if level == 0:
            return "substrate"
        if level > len(layers):
            return f"level{level}"
        return layers[level - 1]

    units = []
    in_section = False
    for number, line in enumerate(lines, start=1):
        words = line.split()
        match = RCX_HEADER.match(line)
        if match:
            tail = re.sub(r"\d+", lambda value: name(value.group()), match.group(3))
            key = f"Metal {name(match.group(1))} {match.group(2)}{tail}"
            units.append(Unit(number, [line], key, layer_label(key)))
            in_section = True
            continue

        if words[:1] == ["LayerCount"]:
            # the count must equal the routing layers of its own LEF
            count = int(words[1])
            stack = "of the LEF" if count == len(layers) else f"{count}, LEF has {len(layers)}"
            units.append(Unit(number, [line], f"LayerCount {stack}\n"))
            continue

        # a section runs to the next header or the end of its model
        if words[:2] == ["END", "DensityModel"]:
            in_section = False
        if in_section:
            units[-1].lines.append(line)
            units[-1].key += line
        else:
            units.append(Unit(number, [line]))
    return units


# ============================================================================
# Comparison
# ============================================================================

def compare_units(original, derived, allowed):
    """Match derived units in order against the original ones."""
    problems = []
    removed = []
    renumbered = 0
    position = 0
    for unit in original:
        if position < len(derived) and derived[position].key == unit.key:
            renumbered += derived[position].lines != unit.lines
            position += 1
        else:
            removed.append(unit)

    if position < len(derived):
        unit = derived[position]
        problems.append(f"line {unit.first_line} is not in the kit file in this order: "
                        f"{unit.lines[0].strip()[:80]}")

        # point at the edited line when the kit has a block with the same header
        for kit_unit in original:
            if kit_unit.lines[0] == unit.lines[0]:
                for offset, (kit_line, line) in enumerate(zip(kit_unit.lines, unit.lines)):
                    if kit_line != line:
                        problems.append(f"line {unit.first_line + offset} reads "
                                        f"'{line.strip()}', kit line "
                                        f"{kit_unit.first_line + offset} reads '{kit_line.strip()}'")
                        break
                break

    for unit in removed:
        if unit.label is None:
            problems.append(f"kit line {unit.first_line} removed but names no removed layer: "
                            f"{unit.lines[0].strip()[:80]}")

    for unit in derived:
        if unit.label is not None and not (allowed and re.search(allowed, unit.key)):
            problems.append(f"line {unit.first_line} still holds {unit.label}: "
                            f"{unit.lines[0].strip()[:80]}")
    return removed, renumbered, problems


def via_stack(lef_lines):
    """Routing layers that vias connect to M1, and the cut layers used."""
    layers = {"M1"}
    cuts = set()
    vias = [block for _, kind, _, block in lef_blocks(lef_lines) if kind in ("VIA", "VIARULE")]
    changed = True
    while changed:
        changed = False
        for block in vias:
            names = [line.split()[1] for line in block[1:] if line.split()[:1] == ["LAYER"]]
            if layers & set(names) and not set(names) <= layers | cuts:
                layers |= {name for name in names if name.startswith("M")}
                cuts |= {name for name in names if name.startswith("V")}
                changed = True
    return layers, cuts


def main():
    parser = argparse.ArgumentParser(description="Compare the derived stack with the kit.")
    parser.add_argument("--kit", required=True, type=Path,
                        help="ASAP7 platform folder of the kit, for example $FLOW_HOME/platforms/asap7")
    parser.add_argument("--derived", required=True, type=Path,
                        help="folder that setup_stack.py wrote")
    arguments = parser.parse_args()

    kit = arguments.kit
    derived = arguments.derived
    for label, folder in (("kit", kit), ("derived stack", derived)):
        if not folder.is_dir():
            print(f"cannot read the {label}: {folder} is not a folder")
            print("STACK COMPARE FAIL")
            sys.exit(1)
    failed = False

    # every derived file must be one of the compared views; the build's own
    # log and content stamp sit beside them
    expected = {name for name, _, _, _ in VIEWS} | {"platform.log", "stamp"}
    for path in sorted(derived.rglob("*")):
        name = path.relative_to(derived).as_posix()
        if path.is_file() and name not in expected:
            print(f"{name}\n  FAIL  not a known view of the stack")
            failed = True

    # LEFs first: the extraction rules are read through them
    lefs = {}
    for side, folder in (("kit", kit), ("derived", derived)):
        path = folder / TECH_LEF
        lefs[side] = read_lines(path) if path.is_file() else None

    for name, kit_name, kind, allowed in VIEWS:
        print(name)
        derived_path = derived / name
        kit_path = kit / kit_name
        missing = [str(path) for path in (derived_path, kit_path) if not path.is_file()]
        if missing:
            print(f"  FAIL  missing {', '.join(missing)}")
            failed = True
            continue

        original_lines = read_lines(kit_path)
        derived_lines = read_lines(derived_path)
        if original_lines is None or derived_lines is None:
            failed = True
            continue
        if kind == "lef":
            original, result = lef_units(original_lines), lef_units(derived_lines)
        elif kind == "rcx":
            if lefs["kit"] is None or lefs["derived"] is None:
                print("  FAIL  technology LEF missing, rules cannot be read")
                failed = True
                continue
            original = rcx_units(original_lines, routing_layers(lefs["kit"]))
            result = rcx_units(derived_lines, routing_layers(lefs["derived"]))
        elif kind == "liberty":
            original, result = liberty_units(original_lines), liberty_units(derived_lines)
        else:
            original, result = line_units(original_lines), line_units(derived_lines)

        removed, renumbered, problems = compare_units(original, result, allowed)

        # removed lines by layer
        by_label = {}
        for unit in removed:
            by_label[unit.label] = by_label.get(unit.label, 0) + len(unit.lines)
        breakdown = "  ".join(f"{label or 'other'} {count}" for label, count in
                              sorted(by_label.items(), key=lambda item: str(item[0])))
        print(f"  lines kept    {len(derived_lines):6d}")
        print(f"  lines removed {len(original_lines) - len(derived_lines):6d}"
              f"{'   ' + breakdown if breakdown else ''}")
        if kind == "rcx":
            print(f"  lines renumbered to derived LEF levels {renumbered:4d}")
        for problem in problems[:10]:
            print(f"  FAIL  {problem}")
        if len(problems) > 10:
            print(f"  FAIL  and {len(problems) - 10} more")
        failed |= bool(problems)

    # routing stack of the derived LEF
    if lefs["derived"] is not None:
        layers = routing_layers(lefs["derived"])
        connected, cuts = via_stack(lefs["derived"])
        stack = [name for name in layers if name in connected]
        isolated = [name for name in layers if name not in connected]
        print("Routing stack")
        print(f"  connected by vias {' '.join(stack)}   cuts {' '.join(sorted(cuts))}")
        if isolated:
            print(f"  not reachable     {' '.join(isolated)}")
        if stack != [f"M{level}" for level in range(1, 8)] \
                or sorted(cuts) != [f"V{level}" for level in range(1, 7)]:
            print("  FAIL  routing stack is not M1 to M7 with V1 to V6")
            failed = True

    print("STACK COMPARE " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
