import argparse
import math
import os
import sys
from collections import Counter

import klayout.db as db

import region_picture as base

# Cells by threshold voltage, drawn on the macros and the core outline of the region picture
base.STYLES.update({
    "rvt": (0xd4d4d4, 0xd4d4d4, 1),
    "lvt": (0x3d8fd1, 0x3d8fd1, 1),
    "slvt": (0xd0102e, 0xd0102e, 1),
})
LEGEND = [
    ("slvt", "SLVT"),
    ("lvt", "LVT"),
    ("rvt", "RVT"),
    ("macro", "SRAM and register-file macros"),
]
VT_STYLE = {"SL": "slvt", "L": "lvt", "R": "rvt"}


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a layout by threshold voltage.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, macro + ".lef") for macro in base.MACROS]
    missing = [path for path in lefs + [arguments.def_file] if not os.path.isfile(path)]
    if missing:
        print("missing input: %s" % " ".join(missing))
        return 2

    # READ
    sizes, _ = base.read_library(lefs)
    design = base.read_def(arguments.def_file)
    unknown = sorted({master for master, _, _, _ in design["components"].values() if master not in sizes})
    if unknown:
        print("no LEF size for %s" % " ".join(unknown))
        return 2

    # CELLS
    # RVT goes first, so that the faster cells are drawn over it.
    um = design["scale"]
    x0, y0, x1, y1 = design["die"]
    picture = base.Picture(um)
    picture.box("core", x0, y0, x1, y1)
    counts = Counter()
    cells = []
    for inst, (master, x, y, orientation) in design["components"].items():
        if base.PHYSICAL.match(master):
            continue
        width, height = (value * um for value in sizes[master])
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        if master in base.MACROS:
            picture.box("macro", x, y, x + width, y + height)
            continue
        vt = master.rsplit("_", 1)[1]
        if vt not in VT_STYLE:
            print("no threshold voltage in %s" % master)
            return 2
        counts[vt] += 1
        cells.append((VT_STYLE[vt], x, y, x + width, y + height))
    for style in ("rvt", "lvt", "slvt"):
        for name, cx0, cy0, cx1, cy1 in cells:
            if name == style:
                picture.box(name, cx0, cy0, cx1, cy1)
    total = sum(counts.values())
    print("cells: " + ", ".join("%s %d" % (vt, counts[vt]) for vt in ("SL", "L", "R")))

    # LEGEND
    rows = math.ceil(len(LEGEND) / 2)
    step = 4.4 * um
    top = y0 - 3.0 * um
    swatch = 2.4 * um
    shares = {"slvt": "SL", "lvt": "L", "rvt": "R"}
    for index, (name, text) in enumerate(LEGEND):
        lx = x0 + (index // rows) * (x1 - x0) / 2
        ly = top - (index % rows + 1) * step
        picture.box(name, lx, ly, lx + 5 * um, ly + swatch)
        if name in shares:
            count = counts[shares[name]]
            text = "%s, %d cells (%.1f%%)" % (text, count, 100.0 * count / max(1, total))
        picture.text("text", text, lx + 7 * um, ly + 0.1 * um, 2.2 * um)
    frame = db.Box(x0 - 1.5 * um, top - (rows + 0.5) * step, x1 + 1.5 * um, y1 + 1.5 * um)

    # SAVE
    height = picture.save(arguments.out, arguments.width, frame)
    print("picture: %s, %d x %d" % (arguments.out, arguments.width, height))
    return 0 if os.path.isfile(arguments.out) else 1


if __name__ == "__main__":
    sys.exit(main())
