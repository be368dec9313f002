#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
SCAN_IN = "scan_in[%d]"
SCAN_OUT = "scan_out[%d]"
SCAN_ENABLE = "scan_en"
FIRST_STAGE = "stage1"
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
OUTPUT_DELAY_NS = 0.1

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


class Failure(Exception):
    pass


# NETLIST READER
# Reads the flat netlist that the layout writes: one module, declarations,
# assigns and cell instances with named connections.
def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"netlist line {line} cannot be read: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            found.append((kind, value, match.start(), match.end()))
        position = match.end()
    return found


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.ports = {}                # bit name: input or output
        self.instances = {}            # name: (cell, {pin: [bits]})
        self.assigns = []              # (left bits, right bits)
        self.spans = {}                # instance name: (start, {pin: (start, end)})
        self.first_instance = None
        self.vectors = {}
        self.parse(tokens(self.text))

    def parse(self, items):
        index = 0

        def peek(offset=0):
            return items[index + offset] if index + offset < len(items) else ("end", "", 0, 0)

        def expect(value):
            nonlocal index
            if peek()[1] != value:
                raise Failure(f"netlist: expected {value!r} near {self.where(peek()[2])}")
            index += 1

        def word():
            nonlocal index
            kind, value, _, _ = peek()
            if kind not in ("name", "escaped"):
                raise Failure(f"netlist: expected a name near {self.where(peek()[2])}")
            index += 1
            return value

        def constant_range():
            nonlocal index
            expect("[")
            high = int(peek()[1])
            index += 1
            expect(":")
            low = int(peek()[1])
            index += 1
            expect("]")
            return high, low

        def expression():
            nonlocal index
            kind, value, _, _ = peek()
            if value == "{":
                index += 1
                bits = []
                while True:
                    bits.extend(expression())
                    if peek()[1] == ",":
                        index += 1
                        continue
                    expect("}")
                    return bits
            if kind == "number":
                index += 1
                return constant_bits(value)
            name = word()
            if peek()[1] == "[":
                index += 1
                high = int(peek()[1])
                index += 1
                low = high
                if peek()[1] == ":":
                    index += 1
                    low = int(peek()[1])
                    index += 1
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        expect("module")
        word()
        while peek()[1] != ";":
            index += 1
        expect(";")

        while True:
            kind, value, start, _ = peek()
            if kind == "end":
                raise Failure("netlist: no endmodule")
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                index += 1
                bounds = constant_range() if peek()[1] == "[" else None
                while True:
                    name = word()
                    if bounds:
                        self.vectors[name] = bounds
                    if value != "wire":
                        high, low = bounds or (None, None)
                        if bounds:
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                self.ports[f"{name}[{bit}]"] = value
                        else:
                            self.ports[name] = value
                    if peek()[1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise Failure(f"netlist: assign of unequal widths near {self.where(start)}")
                self.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                cell = word()
                name = word()
                expect("(")
                pins = {}
                pin_spans = {}
                while peek()[1] != ")":
                    expect(".")
                    pin = word()
                    expect("(")
                    if peek()[1] == ")":
                        pins[pin] = []
                    else:
                        first = peek()[2]
                        pins[pin] = expression()
                        pin_spans[pin] = (first, items[index - 1][3])
                    expect(")")
                    if peek()[1] == ",":
                        index += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise Failure(f"netlist: instance {name} appears twice")
                self.instances[name] = (cell, pins)
                self.spans[name] = (start, pin_spans)
                if self.first_instance is None:
                    self.first_instance = start
            else:
                raise Failure(f"netlist: unexpected {value!r} near {self.where(start)}")

    def where(self, offset):
        return f"line {self.text.count(chr(10), 0, offset) + 1}"


def constant_bits(value):
    width, _, literal = value.partition("'")
    if not literal:
        width, literal = "32", "d" + value
    literal = literal.lstrip("sS").lower().replace("_", "")
    base, digits = literal[0], literal[1:]
    if base == "b":
        bits = digits
    elif set(digits) <= set("0123456789abcdef"):
        bits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    else:
        bits = "x"
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "x" if bits[0] in "xz?" else "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


# CELL MODELS
def cell_kind(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


def read_cell_pins(model_dir):
    outputs = {}
    for file_name in CELL_FILES:
        path = Path(model_dir) / file_name
        if not path.is_file():
            raise Failure(f"cell model {path} is missing")
        module = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(",", " ").replace(";", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = cell_kind(words[1].split("(")[0].rstrip(";"))
                outputs.setdefault(module, set())
            elif words[0] == "output" and module:
                outputs[module].update(word for word in words[1:] if word != "reg")
            elif words[0] == "endmodule":
                module = None
    return outputs


def read_macro_pins(lef_dir):
    macros = {}
    for macro in MACROS:
        path = Path(lef_dir) / f"{macro}.lef"
        if not path.is_file():
            raise Failure(f"macro view {path} is missing")
        pins = {}
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
                pins[pin] = words[1].lower()
        buses = {}
        for pin, direction in pins.items():
            if pin.upper() in ("VDD", "VSS"):
                continue
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            entry = buses.setdefault(base, [direction, -1])
            if bit is not None:
                entry[1] = max(entry[1], bit)
        macros[macro] = buses
    return macros


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cell_outputs, macros):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.unknown_cells = set()
        for name, (cell, pins) in netlist.instances.items():
            kind = cell_kind(cell)
            if cell in macros:
                outputs = {pin for pin, (direction, _) in macros[cell].items() if direction == "output"}
            elif kind in cell_outputs:
                outputs = cell_outputs[kind]
            else:
                self.unknown_cells.add(cell)
                continue
            for pin, bits in pins.items():
                if pin in outputs:
                    for bit in bits:
                        self.drivers[bit].append((name, pin))
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.drivers[target].append(("assign", source))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) > 1:
            raise Failure(f"net {net} has {len(found)} drivers")
        return found[0] if found else None

    def pin(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(self, net, through_gates):
        # Follows a clock or enable net back to its port through buffers,
        # inverters and, for clocks, clock gates. An inverted port is named
        # with a leading ~.
        gates = []
        inverted = False
        for _ in range(256):
            if self.netlist.ports.get(net) == "input":
                return ("~" if inverted else "") + net, gates
            found = self.driver(net)
            if found is None:
                return None, gates
            instance, pin = found
            if instance == "assign":
                net = pin
                continue
            kind = cell_kind(self.netlist.instances[instance][0])
            if re.match(r"^(INV|CKINV)", kind):
                inverted = not inverted
                net = self.pin(instance, "A")
            elif re.match(r"^(BUF|HB)", kind):
                net = self.pin(instance, "A")
            elif through_gates and kind.startswith("ICG"):
                gates.append(instance)
                net = self.pin(instance, "CLK")
            else:
                return None, gates
        return None, gates

    def domain(self, instance):
        port, gates = self.source(self.pin(instance, "CLK"), True)
        if port is None:
            return None
        return port + "".join(f" via {gate.split('.')[0]}" for gate in gates)


# CHAIN TRACING
# Each chain is followed backwards from its scan output, where every net has
# exactly one driver, to its scan input.
def trace_chain(design, chain):
    net = SCAN_OUT % chain
    flops = []
    latches = []
    inverters = 0
    visited = set()
    while True:
        if net is None:
            raise Failure(f"chain {chain} is broken at an unconnected pin after {describe(flops)}")
        if net.startswith("1'b"):
            raise Failure(f"chain {chain} is broken: {describe(flops)} takes the constant {net}")
        if net in visited:
            raise Failure(f"chain {chain} loops at net {net}")
        visited.add(net)
        if design.netlist.ports.get(net) == "input":
            if net != SCAN_IN % chain:
                raise Failure(f"chain {chain} starts at {net}, not at {SCAN_IN % chain}")
            break
        found = design.driver(net)
        if found is None:
            raise Failure(f"chain {chain} is broken: net {net} has no driver")
        instance, pin = found
        if instance == "assign":
            net = pin
            continue
        kind = cell_kind(design.netlist.instances[instance][0])
        if kind.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            inverters += 1
            net = design.pin(instance, "SI")
        elif kind.startswith("DLL") and pin == "Q":
            latches.append((instance, flops[-1] if flops else None))
            net = design.pin(instance, "D")
        elif re.match(r"^(BUF|HB)", kind):
            net = design.pin(instance, "A")
        elif re.match(r"^(INV|CKINV)", kind):
            inverters += 1
            net = design.pin(instance, "A")
        else:
            raise Failure(f"chain {chain} is broken: it passes through {kind} {instance} pin {pin}")
    flops.reverse()
    latches.reverse()
    return flops, latches, inverters % 2


def describe(flops):
    return f"flop {flops[-1]}" if flops else "the scan output"


def check_chain(design, chain, flops, latches):
    problems = []
    if FIRST_STAGE in flops[-1]:
        problems.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")

    clocks = [design.domain(flop) or "none" for flop in flops]
    for flop, clock in zip(flops, clocks):
        if clock == "none":
            problems.append(f"chain {chain}: flop {flop} has no clock from a port")
            break
        if clock.startswith("~"):
            problems.append(f"chain {chain}: flop {flop} takes the falling edge of {clock[1:]}")
            break
    domains = []
    for clock in clocks:
        if domains and domains[-1][0] == clock:
            domains[-1][1] += 1
        else:
            domains.append([clock, 1])

    # A crossing between clock ports needs a lockup latch on the launching clock.
    ports = [clock.split()[0] for clock in clocks]
    latch_before = {capturer: latch for latch, capturer in latches}
    for position in range(1, len(flops)):
        launch_port = ports[position - 1]
        latch = latch_before.get(flops[position])
        if latch is None and launch_port != ports[position]:
            problems.append(f"chain {chain} passes from {flops[position - 1]} to {flops[position]} "
                            "without a lockup latch")
        if latch is not None:
            latch_port, _ = design.source(design.pin(latch, "CLK"), True)
            if latch_port != launch_port:
                problems.append(f"chain {chain}: lockup latch {latch} is clocked by {latch_port}, "
                                f"the flop before it by {launch_port}")

    for flop in flops:
        enable, _ = design.source(design.pin(flop, "SE"), False)
        if enable != SCAN_ENABLE:
            problems.append(f"chain {chain}: flop {flop} SE is not driven from {SCAN_ENABLE}")
            break
    return problems, domains


def trace(design):
    chains = []
    problems = []
    for chain in range(CHAINS):
        try:
            flops, latches, invert = trace_chain(design, chain)
        except Failure as error:
            problems.append(str(error))
            continue
        if not flops:
            problems.append(f"chain {chain} holds no flop")
            continue
        chain_problems, domains = check_chain(design, chain, flops, latches)
        problems.extend(chain_problems)
        chains.append({"chain": chain, "length": len(flops), "invert": invert,
                       "latches": [latch for latch, _ in latches], "domains": domains,
                       "first": flops[0], "last": flops[-1], "flops": flops})

    scan_flops = {name for name, (cell, _) in design.netlist.instances.items()
                  if cell_kind(cell).startswith("SDFH")}
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    if len(on_chains) != len(set(on_chains)):
        problems.append("a scan flop lies on two chains")
    if not problems:
        missing = sorted(scan_flops - set(on_chains))
        if missing:
            problems.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
        lengths = [chain["length"] for chain in chains]
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chain lengths range from {min(lengths)} to {max(lengths)}")
    return chains, problems, len(scan_flops)


# SIMULATION INPUTS
# The simulation copy maps every threshold voltage to the RVT model, which is
# the only one the kit ships, and delays the outputs of sequential cells.
def write_simulation_netlist(netlist, path):
    text = netlist.text
    edits = []
    delays = []
    for name, (cell, _) in netlist.instances.items():
        start, pin_spans = netlist.spans[name]
        match = CELL_NAME.match(cell)
        if match and match.group(2) != "R":
            edits.append((start, start + len(cell), f"{match.group(1)}_ASAP7_75t_R"))
        kind = cell_kind(cell)
        # Sequential outputs change 100 ps after the clock, so that flops on a
        # deeper zero-delay clock branch do not take their neighbour's new value.
        if re.match(r"^(SDF|DFF|DLL|DHL)", kind):
            for pin in ("QN", "Q"):
                if pin in pin_spans:
                    first, last = pin_spans[pin]
                    delayed = f"scan_shift_delay_{len(delays)}"
                    delays.append((text[first:last], delayed))
                    edits.append((first, last, delayed))
    declarations = "".join(f"  wire {delayed};\n  assign #{OUTPUT_DELAY_NS} {original} = {delayed};\n"
                           for original, delayed in delays)
    edits.append((netlist.first_instance, netlist.first_instance, declarations))
    pieces = []
    position = 0
    for first, last, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        pieces.append(text[position:first])
        pieces.append(replacement)
        position = last
    pieces.append(text[position:])
    Path(path).write_text("`timescale 1ns/1ps\n" + "".join(pieces))


def write_macro_stubs(macros, path):
    lines = []
    for macro, buses in macros.items():
        lines.append(f"module {macro} ({', '.join(buses)});")
        for pin, (direction, high) in buses.items():
            width = f" [{high}:0]" if high >= 0 else ""
            lines.append(f"  {direction}{width} {pin};")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


# REPORT
def domain_summary(runs):
    ports = {}
    for name, count in runs:
        port, *gates = name.split(" via ")
        entry = ports.setdefault(port, [0, defaultdict(int)])
        entry[0] += count
        for gate in gates:
            entry[1][gate] += count
    parts = []
    for port, (count, gates) in ports.items():
        gated = ", ".join(f"{gate} {number}" for gate, number in gates.items())
        parts.append(f"{port} {count}" + (f" ({gated})" if gated else ""))
    return "; ".join(parts)


def report(chains, total):
    lines = [f"{'chain':>5} {'length':>6} {'invert':>6} {'latches':>7}  flops by clock port, "
             "in chain order (behind a clock gate)"]
    for chain in chains:
        lines.append(f"{chain['chain']:>5} {chain['length']:>6} {chain['invert']:>6} "
                     f"{len(chain['latches']):>7}  {domain_summary(chain['domains'])}")
    lines.append(f"{sum(chain['length'] for chain in chains)} of {total} scan flops on "
                 f"{len(chains)} chains")
    return "\n".join(lines)


def run_trace(arguments):
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    for name in ("chains.txt", "chains.json", "fbc_shift.v", "macros.v", "shift.f"):
        (output / name).unlink(missing_ok=True)

    source = Path(arguments.netlist)
    if not source.is_file():
        raise Failure(f"netlist {source} is missing")
    database = source.with_suffix(".odb")
    if database.is_file() and database.stat().st_mtime > source.stat().st_mtime:
        raise Failure(f"netlist {source} is older than {database}")
    netlist = Netlist(source)
    cell_outputs = read_cell_pins(arguments.cells)
    macros = read_macro_pins(arguments.lef)
    design = Design(netlist, cell_outputs, macros)
    unknown = sorted(design.unknown_cells)
    if unknown:
        raise Failure(f"no simulation model for {', '.join(unknown[:5])}")

    chains, problems, total = trace(design)
    text = report(chains, total)
    (output / "chains.txt").write_text(text + "\n" + "".join(f"{problem}\n" for problem in problems))
    print(text)
    for problem in problems:
        print(problem)
    if problems:
        raise Failure(problems[0])

    summary = [{key: value for key, value in chain.items() if key != "flops"} for chain in chains]
    (output / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    write_simulation_netlist(netlist, output / "fbc_shift.v")
    write_macro_stubs(macros, output / "macros.v")
    with open(output / "shift.f", "w") as listing:
        for file_name in CELL_FILES:
            listing.write(f"{Path(arguments.cells) / file_name}\n")
        listing.write(f"{output / 'macros.v'}\n{output / 'fbc_shift.v'}\n{arguments.bench}\n")
        for chain in chains:
            listing.write(f"+length{chain['chain']}={chain['length']}\n")
            listing.write(f"+invert{chain['chain']}={chain['invert']}\n")
    return 0


# VERDICT
# The bench prints one line a chain with the shift count at which its output
# first became known, and its mismatches. The simulator's status and every
# chain's line must be present.
def run_verdict(arguments):
    summary_path = Path(arguments.chains)
    log_path = Path(arguments.log)
    if not summary_path.is_file():
        raise Failure(f"{summary_path} is missing")
    if not log_path.is_file():
        raise Failure(f"{log_path} is missing")
    chains = json.loads(summary_path.read_text())
    if len(chains) != CHAINS:
        raise Failure(f"{summary_path} describes {len(chains)} chains")
    log = log_path.read_text(errors="replace")
    if arguments.status != 0:
        print("\n".join(log.splitlines()[-20:]))
        raise Failure(f"the simulator ended with status {arguments.status}")
    results = {}
    for match in re.finditer(r"^chain (\d+) latency (\S+) mismatches (\d+) of (\d+)$", log, re.M):
        results[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if "shift done" not in log.splitlines():
        raise Failure("the bench did not finish")
    failures = []
    for chain in chains:
        number = chain["chain"]
        if number not in results:
            failures.append(f"chain {number} has no result")
            continue
        latency, mismatches, compared = results[number]
        if latency != str(chain["length"]):
            failures.append(f"chain {number} returned the pattern after {latency} shifts, "
                            f"its length is {chain['length']}")
        if mismatches or not compared:
            failures.append(f"chain {number} gave {mismatches} wrong bits of {compared}")
    for failure in failures:
        print(failure)
    if failures:
        raise Failure(failures[0])
    lengths = [chain["length"] for chain in chains]
    print(f"{len(chains)} chains returned every pattern after their lengths "
          f"({min(lengths)} to {max(lengths)} flops)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    trace_step = steps.add_parser("trace")
    trace_step.add_argument("--netlist", required=True)
    trace_step.add_argument("--cells", required=True)
    trace_step.add_argument("--lef", required=True)
    trace_step.add_argument("--bench", required=True)
    trace_step.add_argument("--out", required=True)
    verdict_step = steps.add_parser("verdict")
    verdict_step.add_argument("--chains", required=True)
    verdict_step.add_argument("--log", required=True)
    verdict_step.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "trace":
            return run_trace(arguments)
        status = run_verdict(arguments)
        print("SCAN SHIFT PASS")
        return status
    except Failure as error:
        print(f"SCAN SHIFT FAIL {error}")
        return 1
    except Exception as error:
        print(f"SCAN SHIFT FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
