import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
ENCODER_UNITS = ("u_tile_former", "u_block_encoder", "u_bit_packer")
DECODER_UNITS = ("u_block_decoder",)
REGIONS = ("encoder", "decoder", "always_on")
REGIONAL_GATES = {"u_encoder_clock_gate.u_cell": "encoder", "u_decoder_clock_gate.u_cell": "decoder"}
CLOCK_PORTS = ("clk_core", "clk_disp", "clk_fab")
TRUNK_CELL = re.compile(r"^clock_(root|trunk_\w+|tap_\w+)$")
TRUNK_NET = re.compile(r"^(clk_core|clock_trunk\w*)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MAX_FANOUT = 32

# Layers from the bottom up: fill, frame, frame width in pixels
STYLES = {
    "core": (0xf4f4f4, 0x909090, 1),
    "unlabelled": (0xb0b0b0, 0xb0b0b0, 1),
    "always_on": (0x8fd0b0, 0x8fd0b0, 1),
    "encoder": (0xf5c26b, 0xf5c26b, 1),
    "decoder": (0x8fc6ee, 0x8fc6ee, 1),
    "macro": (0x585858, 0x303030, 1),
    "tree_always_on": (0x1d7a50, 0x1d7a50, 1),
    "tree_encoder": (0xa65f00, 0xa65f00, 1),
    "tree_decoder": (0x1b5b94, 0x1b5b94, 1),
    "trunk": (0xd0102e, 0xd0102e, 1),
    "trunk_cell": (0xffd21f, 0x6a0015, 2),
    "local_gate": (0xb04bc8, 0x3c0a48, 2),
    "regional_gate": (0x111111, 0x111111, 1),
    "label_back": (0xffffff, 0xffffff, 1),
    "text": (0x202020, 0x202020, 1),
    "macro_text": (0xffffff, 0xffffff, 1),
}
LEGEND = [
    ("encoder", "encoder region, clocked through u_encoder_clock_gate"),
    ("decoder", "decoder region, clocked through u_decoder_clock_gate"),
    ("always_on", "always-on region (clk_core, clk_disp and clk_fab)"),
    ("macro", "SRAM and register-file macros"),
    ("trees", "local clock trees, in a darker tint of their region"),
    ("trunk", "clk_core trunk on M6 and M7 (drawn wider than routed)"),
    ("trunk_cell", "trunk root, repeaters and always-on taps"),
    ("regional_gate", "regional clock gates"),
    ("local_gate", "local clock gates of the always-on region"),
]


# LIBRARY VIEWS
def read_library(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pins[name][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return sizes, pins


# DEF READER
# Components and nets are read line by line. Wires are kept for clock nets only.
def read_points(words, start):
    points = []
    index = start
    previous = None
    while index < len(words):
        word = words[index]
        if word == "RECT":
            index += 6
            continue
        if word != "(":
            index += 1
            continue
        end = words.index(")", index)
        values = words[index + 1:end]
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        previous = (x, y)
        points.append(previous)
        index = end + 1
    return points


def read_wires(lines):
    wires = []
    for line in lines:
        words = line.split()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                wires.append(read_points(words, position + 2))
                break
    return wires


def read_def(path):
    design = {"components": {}, "nets": {}, "clock_wires": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["scale"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design["die"] = [int(word) for word in re.findall(r"-?\d+", line)][:4]
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s+- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    design["components"][name.replace("\\", "")] = (master, int(x), int(y), orientation)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue

            # Connections run over several lines, up to the first property
            text = "".join(statement)
            words = text.split()
            name = words[1].replace("\\", "")
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            is_clock = "+ USE CLOCK" in text
            design["nets"][name] = (connections, is_clock)
            if is_clock:
                design["clock_wires"][name] = read_wires(statement)
            statement = []
    for key in ("scale", "die"):
        if key not in design:
            raise ValueError("%s has no %s" % (path, key))
    return design


# REGIONS
def unit_region(name):
    match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", name)
    if not match:
        return None
    if match.group(1) in ENCODER_UNITS:
        return "encoder"
    if match.group(1) in DECODER_UNITS:
        return "decoder"
    return "always_on"


class Netlist:
    def __init__(self, design, pins):
        self.components = design["components"]
        self.nets = design["nets"]
        self.pins = pins
        self.cell_nets = defaultdict(list)
        self.driver = {}
        for net, (connections, _) in self.nets.items():
            for inst, pin in connections:
                self.cell_nets[inst].append((pin, net))
                if inst == "PIN":
                    if pin in CLOCK_PORTS:
                        self.driver[net] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def direction(self, inst, pin):
        return self.pins.get(self.components[inst][0], {}).get(pin, "")

    def pin_net(self, inst, pin):
        for name, net in self.cell_nets[inst]:
            if name == pin:
                return net
        return None

    # The region of a clock net: the regional gate or clock port it comes from,
    # followed up through buffers, inverters and local gates.
    def clock_region(self, net):
        for _ in range(64):
            if net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return "always_on"
            if inst in REGIONAL_GATES:
                return REGIONAL_GATES[inst]
            master = self.components[inst][0]
            if master.startswith("ICG"):
                net = self.pin_net(inst, "CLK")
            elif re.match(r"^(BUF|INV|HB)", master):
                net = self.pin_net(inst, "A")
            else:
                return None
        return None

    # A flop takes the region of its clock, a clock buffer that of the tree it
    # drives, a cell at a port the always-on region, and any other cell with a
    # module path that of its unit.
    def seed(self, inst, master):
        clock = self.pin_net(inst, "CLK")
        if clock and not master.startswith("ICG") and self.clock_region(clock):
            return self.clock_region(clock), unit_region(inst)
        for pin, net in self.cell_nets[inst]:
            if self.nets[net][1] and self.direction(inst, pin) == "OUTPUT" and self.clock_region(net):
                return self.clock_region(net), None
        for _, net in self.cell_nets[inst]:
            if any(other == "PIN" for other, _ in self.nets[net][0]):
                return "always_on", None
        return unit_region(inst), None

    def labels(self):
        labels = {}
        disagree = []
        for inst, (master, _, _, _) in self.components.items():
            if PHYSICAL.match(master):
                continue
            region, by_name = self.seed(inst, master)
            if region and by_name and region != by_name:
                disagree.append(inst)
            if region:
                labels[inst] = region
        seeds = len(labels)

        # Other cells take the label that most of their labelled neighbours
        # carry, one ring at a time, over nets below the fanout limit.
        frontier = list(labels)
        while frontier:
            votes = defaultdict(Counter)
            for inst in frontier:
                for _, net in self.cell_nets[inst]:
                    connections, is_clock = self.nets[net]
                    if is_clock or len(connections) > MAX_FANOUT:
                        continue
                    for other, _ in connections:
                        if other == "PIN" or other in labels or PHYSICAL.match(self.components[other][0]):
                            continue
                        votes[other][labels[inst]] += 1
            frontier = []
            for other, counts in votes.items():
                labels[other] = counts.most_common(1)[0][0]
                frontier.append(other)
        print("regions: %d cells labelled, %d of them by clock, port or name" % (len(labels), seeds))
        print("regions: %d flops clocked outside their unit's region%s" %
              (len(disagree), (": " + " ".join(disagree[:5])) if disagree else ""))
        return labels


# DRAWING
class Picture:
    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / scale
        self.top = self.layout.create_cell("fbc_regions")
        self.layers = {}

    def shapes(self, name):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(list(STYLES).index(name) + 1, 0)
        return self.top.shapes(self.layers[name])

    def box(self, name, x0, y0, x1, y1):
        self.shapes(name).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    def path(self, name, points, width):
        half = int(width) // 2
        self.shapes(name).insert(db.Path([db.Point(x, y) for x, y in points], 2 * half, half, half))

    def marker(self, name, x, y, radius, sides):
        start = math.pi / 4 if sides == 4 else math.pi / 2
        corners = [db.Point(int(x + radius * math.cos(start + 2 * math.pi * side / sides)),
                            int(y + radius * math.sin(start + 2 * math.pi * side / sides))) for side in range(sides)]
        self.shapes(name).insert(db.Polygon(corners))

    # Text as polygons, so that it scales with the picture. A label gets a
    # white box behind it where it crosses cells or wires.
    def text(self, name, string, x, y, height, centre=False, upright=False, back=False):
        generator = db.TextGenerator.default_generator()
        magnification = height / (generator.height() * generator.dbu() / self.layout.dbu)
        region = generator.text(string.upper(), self.layout.dbu, magnification)
        if upright:
            region = region.transformed(db.Trans(db.Trans.R90))
        box = region.bbox()
        dx = x - (box.left + box.right) // 2 if centre else x - box.left
        dy = y - (box.bottom + box.top) // 2 if centre else y - box.bottom
        region = region.moved(int(dx), int(dy))
        if back:
            self.shapes("label_back").insert(region.bbox().enlarged(int(height * 0.3), int(height * 0.25)))
        self.shapes(name).insert(region)

    def save(self, path, width, frame):
        view = lay.LayoutView()
        index = view.create_layout(True)
        cellview = view.cellview(index)
        cellview.layout().assign(self.layout)
        cellview.cell = cellview.layout().top_cell()
        view.clear_layers()
        for name in STYLES:
            if name not in self.layers:
                continue
            fill, edge, line = STYLES[name]
            node = lay.LayerPropertiesNode()
            node.source_layer = self.layout.get_info(self.layers[name]).layer
            node.source_datatype = 0
            node.fill_color = fill
            node.frame_color = edge
            node.width = line
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        height = int(round(width * frame.height() / frame.width()))
        view.save_image_with_options(path, width, height, 0, 2, 0, frame.to_dtype(self.layout.dbu), False)
        return height


def macro_label(inst):
    if inst.startswith("u_line_buffer"):
        match = re.search(r"u_strip(\d)_(upper|lower)", inst)
        return ["line buffer", "strip %s %s" % match.groups()]
    if inst.startswith("u_block_decoder"):
        return ["decoder", "header table"]
    if inst.startswith("u_bit_packer"):
        return ["encoder", "header table"]
    if inst.startswith("u_display_fifo"):
        return ["display FIFO"]
    return [inst.split(".")[0]]


def main():
    parser = argparse.ArgumentParser(description="Draw the routed block with its clock regions and trunk.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, macro + ".lef") for macro in MACROS]
    missing = [path for path in lefs + [arguments.def_file] if not os.path.isfile(path)]
    if missing:
        print("missing input: %s" % " ".join(missing))
        return 2

    # READ
    sizes, pins = read_library(lefs)
    design = read_def(arguments.def_file)
    unknown = sorted({master for master, _, _, _ in design["components"].values() if master not in sizes})
    if unknown:
        print("no LEF size for %s" % " ".join(unknown))
        return 2
    netlist = Netlist(design, pins)
    labels = netlist.labels()

    # CELLS BY REGION
    um = design["scale"]
    x0, y0, x1, y1 = design["die"]
    picture = Picture(um)
    picture.box("core", x0, y0, x1, y1)
    counts = Counter()
    macros = []
    gates = []
    taps = []
    for inst, (master, x, y, orientation) in design["components"].items():
        if PHYSICAL.match(master):
            continue
        width, height = (value * um for value in sizes[master])
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        if master in MACROS:
            macros.append((inst, x, y, x + width, y + height))
            picture.box("macro", x, y, x + width, y + height)
        elif inst in REGIONAL_GATES:
            gates.append((inst, centre))
            picture.marker("regional_gate", *centre, 2.6 * um, 4)
        elif master.startswith("ICG"):
            picture.marker("local_gate", *centre, 1.8 * um, 4)
        elif TRUNK_CELL.match(inst):
            picture.marker("trunk_cell", *centre, 1.9 * um, 3)
            if inst.startswith("clock_tap_"):
                taps.append((inst, centre))
        else:
            region = labels.get(inst, "unlabelled")
            counts[region] += 1
            picture.box(region, x, y, x + width, y + height)
    print("cells: " + ", ".join("%s %d" % item for item in sorted(counts.items())))
    if len(gates) != len(REGIONAL_GATES):
        print("found %d of the %d regional gates" % (len(gates), len(REGIONAL_GATES)))
        return 2

    # CLOCK ROUTING
    # Wires are drawn wider than routed, or they would vanish at this scale.
    # Each local tree takes the region of the gate or tap that heads it.
    trunk_wires = 0
    for net, wires in design["clock_wires"].items():
        if TRUNK_NET.match(net):
            name, width = "trunk", 1.1 * um
        else:
            name, width = "tree_" + (netlist.clock_region(net) or "always_on"), 0.16 * um
        for points in wires:
            if len(points) < 2:
                continue
            picture.path(name, points, width)
            if name == "trunk":
                trunk_wires += 1
    if trunk_wires == 0 or "clock_root" not in design["components"]:
        print("no routed clock trunk in %s" % arguments.def_file)
        return 2

    # LABELS
    label = 2.6 * um
    for inst, (gx, gy) in gates:
        picture.text("text", REGIONAL_GATES[inst] + " gate", gx + 3.6 * um, gy - label / 2, label, back=True)
    for inst, (tx, ty) in taps:
        text = inst[len("clock_tap_"):].replace("_", "-") + " tap"
        width = (len(text) * 0.75 * 2.2 + 1.0) * um
        left = tx + 2.4 * um + width > x1
        picture.text("text", text, tx - width if left else tx + 2.4 * um, ty + 1.6 * um, 2.2 * um, back=True)
    root = design["components"]["clock_root"]
    picture.text("text", "clk_core pin", root[1] + 3.0 * um, y0 + 0.6 * um, 2.2 * um, back=True)

    # Macro names stand in the upper part, clear of the trunk across the line buffer
    for inst, mx0, my0, mx1, my1 in macros:
        lines = macro_label(inst)
        size = min(label, 0.7 * (mx1 - mx0) / len(lines) / 1.4)
        for row, line in enumerate(lines):
            x = (mx0 + mx1) / 2 + (row - (len(lines) - 1) / 2) * size * 1.5
            picture.text("macro_text", line, x, my0 + 0.65 * (my1 - my0), size, centre=True, upright=True)

    # LEGEND
    rows = math.ceil(len(LEGEND) / 2)
    step = 4.4 * um
    top = y0 - 3.0 * um
    swatch = 2.4 * um
    for index, (name, text) in enumerate(LEGEND):
        lx = x0 + (index // rows) * (x1 - x0) / 2
        ly = top - (index % rows + 1) * step
        middle = ly + swatch / 2
        if name == "trunk":
            picture.path(name, [(lx, middle), (lx + 5 * um, middle)], 1.1 * um)
        elif name == "trees":
            for offset, region in enumerate(REGIONS):
                picture.path("tree_" + region, [(lx, ly + offset * 0.9 * um + 0.3 * um),
                                                (lx + 5 * um, ly + offset * 0.9 * um + 0.3 * um)], 0.4 * um)
        elif name in ("regional_gate", "local_gate"):
            picture.marker(name, lx + 2.5 * um, middle, 1.7 * um, 4)
        elif name == "trunk_cell":
            picture.marker(name, lx + 2.5 * um, middle, 1.9 * um, 3)
        else:
            picture.box(name, lx, ly, lx + 5 * um, ly + swatch)
        picture.text("text", text, lx + 7 * um, ly + 0.1 * um, 2.2 * um)
    frame = db.Box(x0 - 1.5 * um, top - (rows + 0.5) * step, x1 + 1.5 * um, y1 + 1.5 * um)

    # SAVE
    height = picture.save(arguments.out, arguments.width, frame)
    print("picture: %s, %d x %d" % (arguments.out, arguments.width, height))
    return 0 if os.path.isfile(arguments.out) else 1


if __name__ == "__main__":
    sys.exit(main())
