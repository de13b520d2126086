#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_gds.py
# Merges the final DEF with the cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

STRAY_PIN_DATATYPE = 16


def fail(message):
    print(f"stream_gds: {message}")
    print("GDS STREAM FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF and the cell GDS files into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", nargs="*", default=[],
                        help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def load_options(lyt, lefs):
    for path in [lyt] + lefs:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # LEFs by absolute path, never the .lyt's own paths, which count from the
    # DEF's folder and silently lose every via when they miss
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True

    # Blockages and regions have no GDS layer in the map, so the writer would
    # give them a free layer number
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    # Drawn and pin datatypes of each metal layer number, from the layer map
    datatypes = {}
    for entry in lefdef.layer_map.to_string().splitlines():
        found = re.match(r"^\s*(M\d+)(\.PIN)?\s*:\s*(\d+)/(\d+)\s*$", entry)
        if found:
            name, purpose, layer, datatype = found.groups()
            datatypes.setdefault(int(layer), {"name": name})["pin" if purpose else "drawn"] = int(datatype)
    pin_layers = {layer: entry for layer, entry in datatypes.items() if {"pin", "drawn"} <= entry.keys()}
    via_prefix = lefdef.via_cellname_prefix

    # The setter takes a copy, after which lefdef is gone
    options.lefdef_config = lefdef
    return options, via_prefix, pin_layers


def main():
    arguments = parse_arguments()
    options, via_prefix, pin_layers = load_options(arguments.lyt, arguments.lef)

    # ========================================================================
    # Routed design from the DEF
    # ========================================================================

    if not os.path.isfile(arguments.def_file):
        fail(f"no DEF at {arguments.def_file}")
    merged = db.Layout()
    merged.read(arguments.def_file, options)
    if not merged.has_cell(arguments.top):
        fail(f"{arguments.def_file} holds no cell {arguments.top}")
    top_index = merged.cell(arguments.top).cell_index()
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith(via_prefix))
    print(f"DEF: {merged.cells()} cells, {vias} via cells")

    # The LEF masters hold only outlines, so they are emptied for the layouts
    for cell in merged.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith(via_prefix):
            cell.clear()

    # ========================================================================
    # Cell layouts
    # ========================================================================

    # A cell that two files hold would be merged from both
    source_of = {}
    for path in arguments.gds:
        if not os.path.isfile(path):
            fail(f"no GDS at {path}")
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in source_of:
                fail(f"{cell.name} is in both {source_of[cell.name]} and {path}")
            if cell.name.startswith(via_prefix) and merged.has_cell(cell.name):
                fail(f"{cell.name} in {path} has the name of a DEF via")
            source_of[cell.name] = path
        merged.read(path)
        print(f"GDS: read {path}, {library.cells()} cells")

    # The top and what it places, without the unused library cells
    layout = db.Layout()
    layout.dbu = merged.dbu
    top = layout.create_cell(arguments.top)
    top.copy_tree(merged.cell(arguments.top))

    # ========================================================================
    # Pin shapes
    # ========================================================================

    # Pin shapes that arrive on datatype 16 of a metal layer are copied to the
    # pin datatype of the layer map, which the layout checks read
    stray = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == STRAY_PIN_DATATYPE and info.layer in pin_layers:
            shapes = top.shapes(index)
            top.shapes(layout.layer(info.layer, pin_layers[info.layer]["pin"])).insert(shapes)
            stray += shapes.size()
    print(f"Pin shapes: {stray} found on datatype {STRAY_PIN_DATATYPE} and copied to the pin datatype")

    # Port shapes are drawn metal as well. The router can end a wire short of
    # the die edge, and a shape on the pin datatype alone is not on any mask.
    drawn = 0
    for layer, entry in sorted(pin_layers.items()):
        pins = top.shapes(layout.layer(layer, entry["pin"]))
        top.shapes(layout.layer(layer, entry["drawn"])).insert(pins)
        drawn += pins.size()
    print(f"Pin shapes: {drawn} port shapes drawn on their metal layers")

    # ========================================================================
    # Empty and orphan cells
    # ========================================================================

    errors = 0
    allowed = set(arguments.allow_empty)
    for cell in layout.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty():
            if cell.name in allowed:
                print(f"GDS: {cell.name} has no layout and stays empty")
            else:
                print(f"stream_gds: {cell.name} is in no GDS file and would be empty")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream_gds: {cell.name} is an orphan cell")
            errors += 1
    if errors:
        fail(f"{errors} cells without layout or orphaned")

    # ========================================================================
    # Output
    # ========================================================================

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)

    placed = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith(via_prefix))
    size = os.path.getsize(arguments.out) / 1e6
    print(f"GDS: {arguments.out}, {placed} cells placed in {arguments.top}, {layout.cells()} cell layouts, {size:.1f} MB")
    print("GDS STREAM PASS")


if __name__ == "__main__":
    main()
