import argparse
import statistics
import sys


class ReadingError(Exception):
    pass


def read_ends(path):
    ends = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadingError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ReadingError(f"{path}:{number}: expected 'name clock slack wire', got {line.strip()!r}")
            name, clock, slack, wire = fields
            try:
                slack = float(slack)
                wire = float(wire)
            except ValueError:
                raise ReadingError(f"{path}:{number}: slack or wire delay is not a number: {line.strip()!r}")
            if name in ends:
                raise ReadingError(f"{path}:{number}: {name} is listed twice")
            ends[name] = (clock, slack, wire)
    if not ends:
        raise ReadingError(f"{path}: no ends")
    return ends


def worst_ends(ends, count):
    by_clock = {}
    for name, (clock, slack, _) in ends.items():
        by_clock.setdefault(clock, []).append((slack, name))
    return {clock: [name for _, name in sorted(rows)[:count]] for clock, rows in by_clock.items()}


def check_pairs(flow, signoff, count):
    problems = []
    for reading, other, label in ((flow, signoff, "sign-off"), (signoff, flow, "flow")):
        for clock, names in worst_ends(reading, count).items():
            for name in names:
                if name not in other:
                    problems.append(f"{name} ({clock}) is missing from the {label} reading")
    for name in sorted(set(flow) & set(signoff)):
        if flow[name][0] != signoff[name][0]:
            problems.append(f"{name} ends on {flow[name][0]} in the flow's reading and on "
                            f"{signoff[name][0]} in sign-off's")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Slack of the worst ends of each clock, on the flow's parasitics against sign-off's.")
    parser.add_argument("flow", help="ends read with the flow's SPEF")
    parser.add_argument("signoff", help="ends read with sign-off's SPEF")
    parser.add_argument("--count", type=int, default=100, help="ends per clock (100)")
    parser.add_argument("--summary", action="store_true", help="print the offsets per clock only")
    options = parser.parse_args()
    if options.count < 1:
        parser.error("--count must be 1 or more")

    try:
        flow = read_ends(options.flow)
        signoff = read_ends(options.signoff)
    except ReadingError as error:
        print(f"correlation_table: {error}", file=sys.stderr)
        return 1
    problems = check_pairs(flow, signoff, options.count)
    if problems:
        for problem in problems:
            print(f"correlation_table: {problem}", file=sys.stderr)
        return 1

    # ENDS
    # Ranked by sign-off's slack; the offset is the flow's slack less sign-off's,
    # so a negative offset is a flow that reads pessimistic.
    worst = worst_ends(signoff, options.count)
    summary = []
    if not options.summary:
        print(f"{'end':60s} {'clock':9s} {'sign-off':>9s} {'flow':>9s} {'offset':>8s} "
              f"{'wire s/o':>9s} {'wire flow':>9s}")
    for clock in sorted(worst):
        offsets = []
        for name in worst[clock]:
            _, signoff_slack, signoff_wire = signoff[name]
            _, flow_slack, flow_wire = flow[name]
            offset = flow_slack - signoff_slack
            offsets.append(offset)
            if not options.summary:
                print(f"{name:60s} {clock:9s} {signoff_slack:9.2f} {flow_slack:9.2f} {offset:8.2f} "
                      f"{signoff_wire:9.2f} {flow_wire:9.2f}")
        summary.append((clock, len(offsets), statistics.mean(offsets), max(offsets, key=abs),
                        min(offsets), max(offsets)))

    # OFFSETS PER CLOCK
    if not options.summary:
        print()
    print(f"{'clock':9s} {'ends':>5s} {'mean':>8s} {'worst':>8s} {'lowest':>8s} {'highest':>8s}")
    for clock, ends, mean, worst_offset, lowest, highest in summary:
        print(f"{clock:9s} {ends:5d} {mean:8.2f} {worst_offset:8.2f} {lowest:8.2f} {highest:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
