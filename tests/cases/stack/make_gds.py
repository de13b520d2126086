#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_gds.py
# Writes tiny GDS inputs for the layer check
# ----------------------------------------------------------------------------

import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_gds_layers import read_layer_map  # noqa: E402

TECH = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                    "platforms", "asap7", "KLayout", "asap7.lyt")


def write_gds(path, layer_names):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stack_test")
    for step, name in enumerate(layer_names):
        layer, datatype = layer_map[name]
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.DBox(step, 0.0, step + 0.5, 2.0))
    layout.write(str(path))
    print(f"wrote {path} with boxes on {' '.join(layer_names)}")


output = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("/tmp")
output.mkdir(parents=True, exist_ok=True)
layer_map = read_layer_map(TECH)

# M1 to M7 only, then the same with one M8 box
write_gds(output / "stack_good.gds", ["M1", "V1", "M2", "M6", "V6", "M7"])
write_gds(output / "stack_m8.gds", ["M1", "V1", "M2", "M6", "V6", "M7", "M8"])
