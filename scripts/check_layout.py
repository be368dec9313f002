#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
ASPECT_RATIO = 1.6
# Outline fixed at RTL freeze, from 53% of the frozen netlist's cells plus macros
FROZEN_CORE = (204.768, 129.600)
PLACED_UTILIZATION_MAX = 0.70
SLVT_SHARE_MAX = 0.28
MIN_ROW_LENGTH = 14.0
MIN_EAST_COLUMN = 20.0
MACRO_HALO = 2.16
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CORNER_REACH = 10.0
GATE_REACH = 120.0
GATE_TO_FENCE = 6.0
FLOP_TO_GATE = 6.0

ENCODER_UNITS = ("u_tile_former", "u_block_encoder", "u_bit_packer")
DECODER_UNITS = ("u_block_decoder",)

# DEF orientation names for the orientations that the flow uses
ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Failure(Exception):
    pass


# READERS
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "rects": []}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    masters[name]["pins"][pin]["rects"].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_statements(text, section):
    start = re.search(r"^%s\b.*?;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END %s" % section, start.end())
    body = text[start.end():end]
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [int(value) / scale for value in die.groups()]

    layout["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, count * step / scale))

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        status = location = orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                orientation = words[index + 5]
        components[name] = {"master": master, "status": status, "location": location,
                            "orientation": orientation}
    layout["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        name = words[1]
        pin = {"net": None, "use": "SIGNAL", "layers": [], "location": None, "rects": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[name] = pin
    layout["pins"] = pins

    blockages = []
    for words in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in words:
            continue
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        blockages.append({"soft": "SOFT" in words, "rect": numbers[-4:]})
    layout["blockages"] = blockages

    regions = {}
    for words in def_statements(text, "REGIONS"):
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        boxes = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
        kind = words[words.index("TYPE") + 1] if "TYPE" in words else ""
        regions[words[1]] = {"boxes": boxes, "type": kind}
    layout["regions"] = regions

    groups = {}
    for words in def_statements(text, "GROUPS"):
        members = []
        region = None
        for index, word in enumerate(words[2:], start=2):
            if word == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            members.append(word)
        groups[words[1]] = {"members": members, "region": region}
    layout["groups"] = groups

    nets = {}
    clock_nets = set()
    routed_layers = defaultdict(set)
    for words in def_statements(text, "NETS"):
        name = words[1]
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = connections
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            clock_nets.add(name)
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                routed_layers[name].add(words[position + 1])
    layout["nets"] = nets
    layout["clock_nets"] = clock_nets
    layout["routed_layers"] = routed_layers

    special = {}
    for words in def_statements(text, "SPECIALNETS"):
        layers = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                layers.add(words[position + 1])
        use = words[words.index("USE") + 1] if "USE" in words else ""
        special[words[1]] = {"layers": layers, "use": use}
    layout["special"] = special
    return layout


def read_settings(folder):
    settings = {}
    commands = []
    for name in ("setup.tcl", "floorplan.tcl"):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise Failure("flow settings %s are missing" % path)
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\\\n", " ", text)
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"set (\w+) (\S.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
            commands.append(line)
    return settings, commands


# GEOMETRY
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if ORIENTATIONS.get(component["orientation"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def inside(box, boxes):
    # A box lies in a union of boxes when every corner does and it crosses no gap.
    corners = [(box[0], box[1]), (box[2] - 1e-3, box[1]), (box[0], box[3] - 1e-3), (box[2] - 1e-3, box[3] - 1e-3)]
    return all(any(area[0] - 1e-6 <= x <= area[2] + 1e-6 and area[1] - 1e-6 <= y <= area[3] + 1e-6
                   for area in boxes) for x, y in corners)


def distance(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return dx + dy


def unit_of(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else None


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s  %-26s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_settings(report, settings, commands):
    outline = (float(settings.get("core_width", 0)), float(settings.get("core_height", 0)))
    report.check("setting outline", outline == FROZEN_CORE,
                 "core_width %s, core_height %s um, frozen at %.3f x %.3f"
                 % (settings.get("core_width"), settings.get("core_height"), *FROZEN_CORE))
    report.check("setting scan chains", settings.get("scan_chains") == str(SCAN_CHAINS),
                 "scan_chains %s, target %d" % (settings.get("scan_chains"), SCAN_CHAINS))
    report.check("setting east column", float(settings.get("east_column", 0)) >= MIN_EAST_COLUMN,
                 "east_column %s um, at least %.0f" % (settings.get("east_column"), MIN_EAST_COLUMN))

    def layer_span(value):
        low, _, high = (value or "").partition("-")
        return SIGNAL_LAYERS.index(low) if low in SIGNAL_LAYERS else -1, \
            SIGNAL_LAYERS.index(high) if high in SIGNAL_LAYERS else -1

    signal = layer_span(settings.get("signal_layers"))
    clock = layer_span(settings.get("clock_layers"))
    report.check("setting routing layers", min(signal + clock) >= 0,
                 "signals %s, clocks %s, within M1-M7" % (settings.get("signal_layers"), settings.get("clock_layers")))
    report.check("setting supply layers", (settings.get("supply_layers") or "").split() == SUPPLY_LAYERS,
                 "supply_layers %s" % settings.get("supply_layers"))
    stripes = sorted({re.search(r"-layer (\w+)", line).group(1) for line in commands
                      if line.startswith("add_pdn_stripe") and "-layer" in line})
    grid_pins = [line for line in commands if line.startswith("define_pdn_grid") and "-pins" in line]
    report.check("setting grid layers", all(layer in stripes for layer in SUPPLY_LAYERS) and
                 all("{M8 M9}" in line for line in grid_pins) and len(grid_pins) == 1,
                 "straps on %s, supply pins %s" % (" ".join(stripes), "on M8 and M9" if grid_pins else "none"))


def check_cell_mix(report, layout, masters):
    cells = slvt = 0
    for component in layout["components"].values():
        master = component["master"]
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or "WELLTAP" in kind or "SPACER" in kind or master.startswith(("TAPCELL", "FILLER")):
            continue
        cells += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    share = slvt / max(1, cells)
    report.check("SLVT share", cells > 0 and share <= SLVT_SHARE_MAX,
                 "%d of %d cells, %.1f%%, at most %.0f%%" % (slvt, cells, 100 * share, 100 * SLVT_SHARE_MAX))


def core_box(layout):
    rows = layout["rows"]
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 0.27]


def check_floorplan(report, layout, masters, settings):
    core = core_box(layout)
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("core aspect ratio", abs(width / height - ASPECT_RATIO) <= 0.02 * ASPECT_RATIO,
                 "core %.3f x %.3f um, ratio %.3f" % (width, height, width / height))
    report.check("core outline", abs(width - FROZEN_CORE[0]) < 0.001 and abs(height - FROZEN_CORE[1]) < 0.001,
                 "core %.3f x %.3f um, frozen at %.3f x %.3f" % (width, height, *FROZEN_CORE))

    cell_area = macro_area = tap_area = 0.0
    for component in layout["components"].values():
        size = masters[component["master"]]["size"]
        area = size[0] * size[1]
        kind = masters[component["master"]]["class"]
        # Fill of a finished layout takes no share of the core
        if "SPACER" in kind:
            continue
        if kind.startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" in kind:
            tap_area += area
        else:
            cell_area += area
    used = (cell_area + macro_area + tap_area) / (width * height)
    report.check("placed utilization", used <= PLACED_UTILIZATION_MAX,
                 "%.1f%% of the core (cells %.0f, taps %.0f, macros %.0f um2), at most %.0f%%"
                 % (100 * used, cell_area, tap_area, macro_area, 100 * PLACED_UTILIZATION_MAX))

    short = [row for row in layout["rows"] if row[2] < MIN_ROW_LENGTH - 1e-6]
    report.check("row length", not short,
                 "%d rows, %d under %.0f um" % (len(layout["rows"]), len(short), MIN_ROW_LENGTH))
    return core


def check_macros(report, layout, masters, settings, core):
    halo = float(settings.get("macro_halo", 0))
    macros = {name: component for name, component in layout["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    boxes = {name: box_of(component, masters) for name, component in macros.items()}
    report.check("macro count", len(macros) == 7, "%d macros, 7 expected" % len(macros))

    def find(pattern):
        return sorted(name for name in macros if re.match(pattern, name))

    strips = find(r"u_line_buffer[./]u_strip[01]_(upper|lower)[./]")
    decoder = find(r"u_block_decoder[./]u_header_table[./]")
    encoder = find(r"u_bit_packer[./]u_header_table[./]")
    fifo = find(r"u_display_fifo[./]u_storage[./]")
    if len(strips) != 4 or len(decoder) != 1 or len(encoder) != 1 or len(fifo) != 1:
        report.check("macro names", False, "line buffer %d, header tables %d and %d, FIFO %d"
                     % (len(strips), len(decoder), len(encoder), len(fifo)))
        return boxes
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2

    # The strips stand in two back-to-back pairs, west to east R0, MY, R0, MY, so that
    # every macro's pin edge (west in R0, east in MY) faces at least one row of
    # MIN_ROW_LENGTH between the halos.
    strip_boxes = [boxes[name] for name in strips]
    east_gap = core[2] - max(box[2] for box in strip_boxes)
    order = sorted(strips, key=lambda name: boxes[name][0])
    orientations = [macros[name]["orientation"] for name in order]
    rooms = []
    for name in order:
        box = boxes[name]
        facing_west = macros[name]["orientation"] == "N"
        edge = box[0] if facing_west else box[2]
        room = (edge - core[0]) if facing_west else (core[2] - edge)
        for other_name, other in boxes.items():
            if other_name == name or other[3] <= box[1] or other[1] >= box[3]:
                continue
            if facing_west and other[2] <= edge:
                room = min(room, edge - other[2])
            elif not facing_west and other[0] >= edge:
                room = min(room, other[0] - edge)
        rooms.append(room)
    report.check("line buffer place",
                 orientations == ["N", "FN", "N", "FN"] and
                 all(abs(box[3] - core[3]) < 1e-3 for box in strip_boxes) and
                 (min(box[0] for box in strip_boxes) + max(box[2] for box in strip_boxes)) / 2 > middle_x and
                 all(room >= MIN_ROW_LENGTH + 2 * MACRO_HALO for room in rooms) and
                 east_gap >= MIN_EAST_COLUMN,
                 "%s from west to east, pin edges facing %s um, top edges %.3f um below the core's, "
                 "%.2f um to the east edge"
                 % (" ".join(ORIENTATIONS.get(value, "?") for value in orientations),
                    " ".join("%.2f" % room for room in rooms),
                    max(core[3] - box[3] for box in strip_boxes), east_gap))

    box = boxes[decoder[0]]
    report.check("decoder table place",
                 macros[decoder[0]]["orientation"] == "N" and abs(box[3] - core[3]) < 1e-3 and
                 box[2] <= min(strip[0] for strip in strip_boxes),
                 "%s, flush north, west of the line buffer" % ORIENTATIONS.get(macros[decoder[0]]["orientation"]))

    box = boxes[encoder[0]]
    east_column_edge = core[2] - east_gap
    report.check("encoder table place",
                 macros[encoder[0]]["orientation"] == "N" and (box[1] + box[3]) / 2 < middle_y and
                 east_column_edge - box[2] <= 30.0,
                 "%s, south half, %.2f um west of the east column, pins west"
                 % (ORIENTATIONS.get(macros[encoder[0]]["orientation"]), east_column_edge - box[2]))

    box = boxes[fifo[0]]
    report.check("FIFO place",
                 macros[fifo[0]]["orientation"] == "FN" and abs(box[1] - core[1]) < 1e-3 and box[0] > middle_x,
                 "%s, flush south, east half, pins east" % ORIENTATIONS.get(macros[fifo[0]]["orientation"]))

    problems = []
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        if macros[name]["status"] not in ("FIXED", "FIRM"):
            problems.append("%s is not fixed" % name)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append("%s leaves the core" % name)
        for other in names[index + 1:]:
            if overlaps(box, boxes[other]):
                problems.append("%s overlaps %s" % (name, other))
    report.check("macro legality", not problems, "; ".join(problems) or "fixed, inside the core, no overlap")
    return boxes


def check_keepouts(report, layout, masters, settings, macro_boxes):
    halo = float(settings.get("macro_halo", 0))
    halos = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in macro_boxes.values()]
    hard = [blockage["rect"] for blockage in layout["blockages"] if not blockage["soft"]]
    soft = [blockage["rect"] for blockage in layout["blockages"] if blockage["soft"]]
    in_halo = []
    for name, component in layout["components"].items():
        kind = masters[component["master"]]["class"]
        if kind.startswith("BLOCK") or component["location"] is None:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, area) for area in halos + hard):
            in_halo.append(name)
    report.check("macro halos", halo > 0 and not in_halo,
                 "halo %.2f um, %d cells inside halos or hard blockages%s"
                 % (halo, len(in_halo), (" such as " + in_halo[0]) if in_halo else ""))
    rows_in_halo = [row for row in layout["rows"]
                    if any(overlaps([row[0], row[1], row[0] + row[2], row[1] + 0.27], area) for area in halos)]
    report.check("rows clear of halos", not rows_in_halo, "%d rows reach into a halo" % len(rows_in_halo))
    report.check("soft blockages", len(soft) >= 1, "%d soft blockages in macro channels" % len(soft))


def pin_edge(location, die):
    # A pin's origin lies half its shape inside the die edge that it sits on.
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.5 else "inside"


def check_pins(report, layout):
    die = layout["die"]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    interfaces = [
        ("pixel", r"pix_", lambda edge, x, y: edge == "south" and x < middle_x),
        ("AXI write", r"axi_(aw|w|b)", lambda edge, x, y: edge == "east" and y < middle_y),
        ("AXI read", r"axi_(ar|r)", lambda edge, x, y: edge == "east" and y > middle_y),
        ("display", r"(disp_|clk_disp$|rst_disp_n$)", lambda edge, x, y: edge == "south" and x > middle_x),
        ("AHB", r"(ahb_|irq$|clk_fab$|rst_fab_n$)", lambda edge, x, y: edge == "west"),
        ("scan", r"scan_", lambda edge, x, y: edge == "north" and x < middle_x),
        ("core clock", r"(clk_core|rst_core_n)$",
         lambda edge, x, y: edge in ("south", "west") and x - die[0] + y - die[1] <= CORNER_REACH),
    ]
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for label, pattern, rule in interfaces:
        names = [name for name in signal_pins if re.match(pattern, name) and name not in claimed]
        claimed.update(names)
        wrong = []
        positions = []
        for name in names:
            pin = signal_pins[name]
            if pin["location"] is None:
                wrong.append(name)
                continue
            edge = pin_edge(pin["location"], die)
            if not rule(edge, *pin["location"]):
                wrong.append(name)
            positions.append(pin["location"][1] if edge in ("east", "west") else pin["location"][0])
        positions.sort()
        gaps = [second - first for first, second in zip(positions, positions[1:])]
        even = not gaps or max(gaps) <= 2.5 * (sum(gaps) / len(gaps)) + 0.1
        report.check("pins " + label, names and not wrong and even,
                     "%d pins, %d on a wrong side%s, gaps %.2f to %.2f um"
                     % (len(names), len(wrong), (" such as " + wrong[0]) if wrong else "",
                        min(gaps) if gaps else 0, max(gaps) if gaps else 0))
    unclaimed = sorted(set(signal_pins) - claimed)
    report.check("pins all assigned", not unclaimed,
                 "%d ports outside every interface%s" % (len(unclaimed), (" such as " + unclaimed[0]) if unclaimed else ""))
    bad_layers = sorted(name for name, pin in signal_pins.items()
                        if not pin["layers"] or any(layer not in SIGNAL_LAYERS for layer in pin["layers"]))
    report.check("pin layers", not bad_layers,
                 "%d signal pins on layers other than M1-M7" % len(bad_layers))


def check_routing_layers(report, layout):
    upper = [name for name, layers in layout["routed_layers"].items() if layers - set(SIGNAL_LAYERS) - {"*"}]
    report.check("signal routing layers", not upper,
                 "%d routed signal nets, %d above M7" % (len(layout["routed_layers"]), len(upper)))
    supply = {name: net for name, net in layout["special"].items()}
    top_owners = sorted(name for name, net in supply.items() if net["layers"] & set(SUPPLY_LAYERS))
    not_supply = [name for name in top_owners if supply[name]["use"] not in ("POWER", "GROUND")]
    covered = all(set(SUPPLY_LAYERS) <= supply.get(net, {"layers": set()})["layers"] for net in ("VDD", "VSS"))
    supply_pins = [pin for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    pins_on_top = supply_pins and all(set(pin["layers"]) <= set(SUPPLY_LAYERS) for pin in supply_pins)
    report.check("supply layers", covered and not not_supply and pins_on_top,
                 "M8 and M9 carry %s, supply pins on %s"
                 % (", ".join(top_owners) or "nothing",
                    " ".join(sorted({layer for pin in supply_pins for layer in pin["layers"]})) or "nothing"))


def check_regions(report, layout, masters):
    regions = layout["regions"]
    groups = layout["groups"]
    components = layout["components"]

    # The clock stage places its buffers and gates by the trunk and the macros, after placement.
    # Inside a fence they are named but not counted, since the clock report judges them.
    clock_cells = {instance for net in layout.get("clock_nets", ()) for instance, _ in layout["nets"][net]
                   if instance in components and not re.match(r"(SDF|DFF|DLL|DHL)", components[instance]["master"])
                   and not masters[components[instance]["master"]]["class"].startswith("BLOCK")}
    for fence, units in (("encoder", ENCODER_UNITS), ("decoder", DECODER_UNITS)):
        region = regions.get(fence)
        group = groups.get(fence)
        if region is None or group is None or group["region"] != fence:
            report.check("region " + fence, False, "no %s region with its group" % fence)
            continue
        members = set(group["members"])
        expected = {name for name, component in components.items()
                    if unit_of(name) in units and re.match(r"(SDF|DFF|DLL|DHL)", component["master"])}
        missing = sorted(expected - members)
        strangers = sorted(name for name in members if unit_of(name) and unit_of(name) not in units)
        outside = sorted(name for name in members
                         if components[name]["location"] is None or
                         not inside(box_of(components[name], masters), region["boxes"]))
        within = sorted(name for name, component in components.items()
                        if name not in members and component["location"] is not None and
                        "WELLTAP" not in masters[component["master"]]["class"] and
                        "SPACER" not in masters[component["master"]]["class"] and
                        not masters[component["master"]]["class"].startswith("BLOCK") and
                        any(overlaps(box_of(component, masters), box) for box in region["boxes"]))
        clock_inside = [name for name in within if name in clock_cells]
        intruders = [name for name in within if name not in clock_cells]
        report.check("region " + fence,
                     region["type"] == "FENCE" and not missing and not strangers and not outside and not intruders,
                     "%s, %d cells, %d unit registers missing, %d of other units, %d outside, %d others inside%s%s"
                     % (region["type"], len(members), len(missing), len(strangers), len(outside), len(intruders),
                        (" such as " + (missing + strangers + outside + intruders)[0])
                        if missing or strangers or outside or intruders else "",
                        "; clock cells inside: " + " ".join(clock_inside) if clock_inside else ""))


class Netlist:
    OUTPUTS = {"OUTPUT", "INOUT"}

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.connections = layout["nets"]
        for net, connections in layout["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.layout["components"][instance]["master"]

    def direction(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for instance, pin in self.connections.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            if self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def is_repeater(self, instance):
        return re.match(r"(BUF|INV|CKINV|HB)", self.master(instance)) is not None

    def clock_port(self, instance, pin="CLK"):
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            cell = self.master(driver[0])
            if cell.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            elif self.is_repeater(driver[0]):
                net = self.net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def scan_loads(self, net):
        # Loads of a scan hop, followed through buffers and inverters.
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.connections.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                cell = self.master(instance)
                if cell.startswith("SDFH") and pin == "SI":
                    found.append((instance, pin))
                elif cell.startswith("DLL") and pin == "D":
                    found.append((instance, pin))
                elif self.is_repeater(instance) and pin == "A":
                    next_net = self.net_of.get((instance, "Y"))
                    if next_net:
                        pending.append(next_net)
        return found


def check_scan(report, layout, masters):
    netlist = Netlist(layout, masters)
    components = layout["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    chains = []
    problems = []
    visited = set()
    latches = []
    for index in range(SCAN_CHAINS):
        port = "scan_in[%d]" % index
        net = netlist.net_of.get(("PIN", port))
        chain = []
        sequence = []
        for _ in range(len(scan_flops) + 64):
            loads = netlist.scan_loads(net) if net else []
            if len(loads) != 1:
                problems.append("chain %d has %d scan loads after %s" % (index, len(loads), sequence[-1] if sequence else port))
                break
            instance, pin = loads[0]
            if instance == "PIN":
                if pin != "scan_out[%d]" % index:
                    problems.append("chain %d ends on %s" % (index, pin))
                break
            if instance in visited:
                problems.append("%s is in two chains or a loop" % instance)
                break
            visited.add(instance)
            sequence.append(instance)
            if components[instance]["master"].startswith("DLL"):
                latches.append(instance)
                net = netlist.net_of.get((instance, "Q"))
            else:
                chain.append(instance)
                net = netlist.net_of.get((instance, "QN"))
        chains.append((chain, sequence))

    lengths = [len(chain) for chain, _ in chains]
    report.check("scan chain count", len(chains) == SCAN_CHAINS and all(lengths) and not problems,
                 "%d chains traced from scan_in to scan_out%s"
                 % (sum(1 for length in lengths if length), ("; " + problems[0]) if problems else ""))
    report.check("scan balance", lengths and max(lengths) - min(lengths) <= 1,
                 "%d to %d flops a chain" % (min(lengths), max(lengths)))
    unchained = sorted(scan_flops - visited)
    report.check("scan coverage", not unchained,
                 "%d of %d scan flops in chains%s" % (len(scan_flops & visited), len(scan_flops),
                                                     (", missing " + unchained[0]) if unchained else ""))

    crossings = []
    missing = []
    for chain, sequence in chains:
        previous = None
        between = []
        for instance in sequence:
            if instance in latches:
                between.append(instance)
                continue
            if previous is not None:
                launch = netlist.clock_port(previous)
                capture = netlist.clock_port(instance)
                if launch != capture:
                    crossings.append((previous, instance))
                    good = [latch for latch in between if netlist.clock_port(latch) == launch]
                    if not good:
                        missing.append("%s to %s" % (previous, instance))
            previous = instance
            between = []
    unclocked = sorted(name for name in scan_flops if netlist.clock_port(name) is None)
    report.check("scan lockup latches", not missing and not unclocked,
                 "%d clock crossings in chains, %d without a latch on the launching clock, %d flops without a clock port"
                 % (len(crossings), len(missing), len(unclocked)))

    bad_ends = [chain[-1] for chain, _ in chains if chain and re.search(r"stage1", chain[-1])]
    report.check("scan chain ends", not bad_ends,
                 "%d chains end on a synchronizer first stage%s" % (len(bad_ends), (", such as " + bad_ends[0]) if bad_ends else ""))

    not_enabled = []
    for name in scan_flops:
        net = netlist.net_of.get((name, "SE"))
        for _ in range(64):
            driver = netlist.driver(net) if net else None
            if driver is None or driver[0] == "PIN" or not netlist.is_repeater(driver[0]):
                break
            net = netlist.net_of.get((driver[0], "A"))
        if not (driver and driver == ("PIN", "scan_en")):
            not_enabled.append(name)
    report.check("scan enable", not not_enabled,
                 "%d scan flops whose SE is not driven from scan_en through buffers" % len(not_enabled))


def check_gates(report, layout, masters):
    components = layout["components"]
    netlist = Netlist(layout, masters)
    clock_pin = layout["pins"].get("clk_core", {}).get("location")
    for gate_pattern, fence in ((r"u_encoder_clock_gate[./]", "encoder"), (r"u_decoder_clock_gate[./]", "decoder")):
        gates = [name for name in components if re.match(gate_pattern, name)]
        region = layout["regions"].get(fence)
        if len(gates) != 1 or region is None or clock_pin is None:
            report.check("gate " + fence, False, "%d gates, region %s, clock pin %s" % (len(gates), fence, clock_pin))
            continue
        gate = gates[0]
        box = box_of(components[gate], masters)
        reach = abs(box[0] - clock_pin[0]) + abs(box[1] - clock_pin[1])
        to_fence = min(distance(box, area) for area in region["boxes"])
        enable = netlist.net_of.get((gate, "ENA"))
        flop = None
        for _ in range(8):
            driver = netlist.driver(enable) if enable else None
            if driver is None or driver[0] == "PIN":
                break
            if masters[netlist.master(driver[0])]["pins"].get("CLK"):
                flop = driver[0]
                break
            enable = netlist.net_of.get((driver[0], "A"))
        flop_gap = distance(box, box_of(components[flop], masters)) if flop else float("inf")
        report.check("gate " + fence,
                     components[gate]["status"] in ("FIXED", "FIRM") and reach <= GATE_REACH and
                     to_fence <= GATE_TO_FENCE and flop_gap <= FLOP_TO_GATE,
                     "%s at %.1f um from clk_core, %.1f um from its fence, enable flop %.1f um away"
                     % (components[gate]["status"], reach, to_fence, flop_gap))


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF and the layout flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--flow", required=True, help="folder of the design's flow settings")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.def_file):
            raise Failure("placed DEF %s is missing" % arguments.def_file)
        lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) +
                      glob.glob(os.path.join(arguments.lef_dir, "fake*.lef")))
        if not lefs:
            raise Failure("no LEF files in %s" % arguments.lef_dir)
        settings, commands = read_settings(arguments.flow)
        masters = read_lef_masters(lefs)
        layout = read_def(arguments.def_file)
        unknown = sorted({component["master"] for component in layout["components"].values()} - set(masters))
        if unknown:
            raise Failure("masters without a LEF view: %s" % " ".join(unknown))
        if not layout["rows"] or not layout["components"]:
            raise Failure("the DEF has no rows or no components")
    except (Failure, OSError, ValueError, AttributeError, IndexError) as error:
        print("ERROR  %s" % error)
        return 2

    report = Report()
    check_settings(report, settings, commands)
    core = check_floorplan(report, layout, masters, settings)
    check_cell_mix(report, layout, masters)
    macro_boxes = check_macros(report, layout, masters, settings, core)
    check_keepouts(report, layout, masters, settings, macro_boxes)
    check_pins(report, layout)
    check_routing_layers(report, layout)
    check_regions(report, layout, masters)
    check_gates(report, layout, masters)
    check_scan(report, layout, masters)
    print("layout: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
