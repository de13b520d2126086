#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_mask_cases.py
# Writes tiny GDS pairs for the mask list
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from mask_list import KIT_KLAYOUT, read_layer_names  # noqa: E402

names = read_layer_names(f"{KIT_KLAYOUT}/asap7.lyt", f"{KIT_KLAYOUT}/asap7.lyp")
numbers = {name: key for key, name in names.items()}


def build(cell_box=(0.0, 0.0, 0.216, 0.27), moved=0.0, wire_end=2.0, extra_via=False, label_x=0.1,
          skip=(), unnamed=False):
    """A top cell placing one small cell twice, with wires and a pin label on top."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("mask_test")
    cell = layout.create_cell("CELL_TEST")

    def layer(name):
        return layout.layer(*numbers[name])

    # cell layers, among them V0 and M1
    for name in ("Active", "GATE", "fin", "LISD", "V0", "M1"):
        if name not in skip:
            cell.shapes(layer(name)).insert(db.DBox(*cell_box))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(1.08 + moved, 0.0)))

    # routing, a via and a pin label
    top.shapes(layer("M2")).insert(db.DBox(0.0, 0.1, wire_end, 0.118))
    top.shapes(layer("V1")).insert(db.DBox(0.1, 0.1, 0.118, 0.118))
    if extra_via:
        top.shapes(layer("V1")).insert(db.DBox(1.9, 0.1, 1.918, 0.118))
    top.shapes(layer("M2.PIN")).insert(db.DText("out", db.DTrans(label_x, 0.109)))
    if unnamed:
        top.shapes(layout.layer(5, 0)).insert(db.DBox(0.0, 0.0, 0.1, 0.1))
    return layout


output = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("/tmp")
output.mkdir(parents=True, exist_ok=True)
cases = {
    "base": build(),
    "metal_only": build(wire_end=2.5, extra_via=True, label_x=0.2),
    "cell_moved": build(moved=0.054),
    "cell_edited": build(cell_box=(0.0, 0.0, 0.216, 0.216)),
    "layer_missing": build(skip=("fin",)),
    "unnamed_layer": build(unnamed=True),
}
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
for case, layout in cases.items():
    layout.write(str(output / f"{case}.gds"), options)
(output / "not_gds.gds").write_text("not a layout\n")
print(f"make_mask_cases: {len(cases) + 1} cases written to {output}")
