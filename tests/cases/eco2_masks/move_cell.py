#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_cell.py
# Copy of a GDS with one cell instance moved
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Move one instance of a master in the top cell of a GDS.")
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--master", default="SDFHx1_ASAP7_75t_R")
parser.add_argument("--dx", type=float, default=0.054, help="shift in um, one placement site by default")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

# The instance nearest the lower left corner, so the choice is repeatable
candidates = [instance for instance in top.each_inst()
              if instance.cell.name == arguments.master and not instance.is_regular_array()]
if not candidates:
    print(f"move_cell: no instance of {arguments.master} in {top.name}")
    sys.exit(1)
instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(arguments.dx, 0.0))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
print(f"move_cell: {arguments.master} at ({before.x:.3f}, {before.y:.3f}) um moved by {arguments.dx} um "
      f"in x, written to {arguments.out}")
