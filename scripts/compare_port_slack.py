#!/usr/bin/env python3
import argparse
import math
import sys


def read_slacks(path):
    """Port slacks as {port: (direction, setup, hold)}; every line must parse."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            port, direction, setup, hold = fields
            try:
                values = tuple(math.inf if value == "INF" else float(value) for value in (setup, hold))
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed slack: {line}") from None
            if port in slacks:
                raise ValueError(f"{path}:{number}: port {port} listed twice")
            slacks[port] = (direction, *values)
    if not slacks:
        raise ValueError(f"{path}: no port slacks")
    return slacks


def difference(project, handoff):
    if math.isinf(project) or math.isinf(handoff):
        return 0.0 if project == handoff else math.inf
    return handoff - project


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of two constraint sets.")
    parser.add_argument("--project", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference allowed, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        project = read_slacks(args.project)
        handoff = read_slacks(args.handoff)
    except (OSError, ValueError) as error:
        print(f"port slack {args.label}: FAIL, {error}")
        return 1

    failures = []
    if set(project) != set(handoff):
        missing = sorted(set(project) - set(handoff))
        extra = sorted(set(handoff) - set(project))
        failures.append(f"ports differ: {len(missing)} missing, {len(extra)} extra "
                        f"({' '.join((missing + extra)[:5])})")

    rows = []
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    compared = 0
    for port in sorted(set(project) & set(handoff)):
        project_direction, *project_values = project[port]
        handoff_direction, *handoff_values = handoff[port]
        if project_direction != handoff_direction:
            failures.append(f"{port} is {project_direction} in one and {handoff_direction} in the other")
        for check, old, new in zip(("setup", "hold"), project_values, handoff_values):
            delta = difference(old, new)
            compared += 1
            if abs(delta) > abs(worst[check][0]):
                worst[check] = (delta, port)
            if abs(delta) > args.limit:
                rows.append(f"  {port:<24} {check:<6} {old:>12.3f} {new:>12.3f} {delta:>+10.3f}")

    lines = [f"port slack {args.label}: {len(project)} ports, {compared} slacks compared, "
             f"limit {args.limit:.3f} ps"]
    for check, (delta, port) in worst.items():
        where = f"at {port}" if port != "-" else "(every port equal)"
        lines.append(f"port slack {args.label}: worst {check} difference {delta:+.3f} ps {where}")
    if rows:
        failures.append(f"{len(rows)} slacks differ by more than {args.limit:.3f} ps")
        lines.append(f"  {'port':<24} {'check':<6} {'project':>12} {'hand-off':>12} {'difference':>10}")
        lines.extend(rows)
    for failure in failures:
        lines.append(f"port slack {args.label}: FAIL, {failure}")
    if not failures:
        lines.append(f"port slack {args.label}: pass")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    verdicts = [line for line in lines if line.endswith(": pass") or ": FAIL, " in line]
    print("\n".join(lines[:3] + rows[:10] + verdicts))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
