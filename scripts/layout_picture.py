import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")

# Cell outlines in blue, M4 and M5 pins (port pins and the macros' pin stripes) in red.
COLOURS = {"OUTLINE": 0x6f8fbf, "M4.PIN": 0xe04040, "M5.PIN": 0xe04040}


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a small picture.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(lef_dir, macro + ".lef") for macro in MACROS]
    missing = [path for path in lefs + [arguments.def_file] if not os.path.isfile(path)]
    if missing:
        print("missing input: %s" % " ".join(missing))
        return 2

    # READ
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_pins = True
    config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(arguments.def_file, options, True)
    layout = view.cellview(0).layout()

    # DRAW
    view.clear_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in COLOURS:
            continue
        layer = lay.LayerPropertiesNode()
        layer.source_layer = info.layer
        layer.source_datatype = info.datatype
        layer.fill_color = COLOURS[info.name]
        layer.frame_color = COLOURS[info.name]
        layer.dither_pattern = 1 if info.name == "OUTLINE" else 0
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
