import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Signal layers from M2 up, lower layers lighter. M8 and M9 carry only the supply
# and would hide the rest.
COLOURS = {
    (20, 0): 0xc8d8f0,
    (30, 0): 0x9ab8e0,
    (40, 0): 0x5f8fd0,
    (50, 0): 0xe0a040,
    (60, 0): 0xd06060,
    (70, 0): 0x8a4fa0,
}


def main():
    parser = argparse.ArgumentParser(description="Draw a routed GDS as a small picture.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.gds):
        print("missing input: %s" % arguments.gds)
        return 2

    # READ
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    layout = view.cellview(0).layout()

    # DRAW
    view.clear_layers()
    for (number, datatype), colour in COLOURS.items():
        layer = lay.LayerPropertiesNode()
        layer.source_layer = number
        layer.source_datatype = datatype
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        view.insert_layer(view.end_layers(), layer)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = int(arguments.width * box.height() / max(1, box.width()))
    view.save_image(arguments.out, arguments.width, height)
    return 0 if os.path.isfile(arguments.out) else 1


if __name__ == "__main__":
    sys.exit(main())
