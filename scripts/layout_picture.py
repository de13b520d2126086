# ----------------------------------------------------------------------------
# layout_picture.py
# Small PNG picture of a placed or routed layout
# ----------------------------------------------------------------------------
#
# Usage: python layout_picture.py DEF_OR_GDS OUT.png LEF [LEF ...]

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py DEF_OR_GDS OUT.png [LEF ...]")
    source, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    options.lefdef_config = lefdef

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(source, options, True)
    view.max_hier()

    # Cell outlines and the top straps only, so that macros, rows and channels stay readable
    shown = {"OUTLINE": "#4060c0", "M7": "#c03030"}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        name = node.source_name or ""
        layer_name = node.name if node.name else name
        key = next((k for k in shown if layer_name.startswith(k) or name.startswith(k)), None)
        node.visible = key is not None
        if key is not None:
            node.fill_color = int(shown[key][1:], 16)
            node.frame_color = int(shown[key][1:], 16)
            node.dither_pattern = 2 if key == "M7" else 5
        view.set_layer_properties(layers, node)
        layers.next()
    view.zoom_fit()
    view.save_image(picture, 1600, 400)
    print(f"layout picture {picture}")


if __name__ == "__main__":
    main()
