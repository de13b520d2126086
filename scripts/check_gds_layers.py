#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds_layers.py
# Fails on any GDS shape above M7
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9")


def fail(message):
    print(f"check_gds_layers: {message}")
    print("GDS LAYER CHECK FAIL")
    sys.exit(1)


def read_layer_map(tech_path):
    """GDS layer and datatype of every name in the KLayout LEF/DEF layer map."""
    try:
        root = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read layer map {tech_path}: {error}")

    entries = {}
    for element in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'",
                                                element.text or ""):
            entries[name] = (int(layer), int(datatype))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Check a GDS for shapes on M8, M9, V7, V8, V9.")
    parser.add_argument("gds")
    parser.add_argument("--tech",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7", "KLayout", "asap7.lyt"),
                        help="KLayout technology holding the kit's GDS layer map")
    arguments = parser.parse_args()

    # removed layers by GDS number, from the kit's own map
    layer_map = read_layer_map(arguments.tech)
    names_by_number = {}
    for name, (layer, datatype) in layer_map.items():
        names_by_number.setdefault((layer, datatype), name)
    removed_numbers = {}
    for name in REMOVED_LAYERS:
        if name not in layer_map:
            fail(f"layer map in {arguments.tech} has no entry for {name}")
        removed_numbers[layer_map[name][0]] = name

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if layout.cells() == 0:
        fail(f"{arguments.gds} holds no cells")

    # shape counts per GDS layer over every cell
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if total:
            counts[(info.layer, info.datatype)] = total

    # every datatype of a removed layer number counts (pins, labels, blockages)
    found = 0
    print(f"{'layer':>10s}  {'name':12s} {'shapes':>10s}")
    for (layer, datatype), total in sorted(counts.items()):
        name = names_by_number.get((layer, datatype), "")
        flag = ""
        if layer in removed_numbers:
            name = name or removed_numbers[layer]
            flag = "  removed layer"
            found += total
        print(f"{layer:>6d}/{datatype:<3d}  {name:12s} {total:10d}{flag}")

    tops = [cell.name for cell in layout.top_cells()]
    shown = ", ".join(tops) if len(tops) <= 3 else f"{len(tops)} top cells"
    print(f"top {shown}, {layout.cells()} cells")
    if found:
        print(f"{found} shapes on {', '.join(REMOVED_LAYERS)}")
        print("GDS LAYER CHECK FAIL")
        sys.exit(1)
    print("GDS LAYER CHECK PASS")


if __name__ == "__main__":
    main()
