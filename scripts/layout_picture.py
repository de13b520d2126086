# ----------------------------------------------------------------------------
# layout_picture.py
# Small PNG of the placed units, macros and top straps
# ----------------------------------------------------------------------------

# Usage: layout_picture.py BOXES OUT.png (BOXES from layout_boxes.tcl)

import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "core": 0x000000,
    "macro": 0x606060,
    "lane0": 0x3070d0,
    "lane1": 0x30a050,
    "input": 0xd08020,
    "tap": 0xa040c0,
    "regs": 0xc03030,
    "clock": 0xe0e000,
    "hold": 0x20c0c0,
    "other": 0xa0a0a0,
    "strap": 0xff0000,
    "spare": 0x2060ff,
    "eco_wire": 0xff00ff,
    "eco": 0x000000,
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py BOXES OUT.png")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}

    count = 0
    with open(sys.argv[1]) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            box = db.DBox(*(float(value) for value in corners))
            if kind == "core":
                top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom),
                                                          box.p2, db.DPoint(box.left, box.top),
                                                          box.p1], 0.4))
            else:
                top.shapes(layers[kind]).insert(box)
            count += 1
    if count < 2:
        sys.exit(f"no shapes in {sys.argv[1]}")

    # The view loads layouts from files, so the shapes pass through a scratch GDS
    scratch = sys.argv[2] + ".gds"
    layout.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(scratch, False)
    view.clear_layers()
    for kind, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], 1400, 320)
    os.remove(scratch)
    print(f"layout picture {sys.argv[2]} from {count} shapes")


if __name__ == "__main__":
    main()
