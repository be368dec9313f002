#!/usr/bin/env python3
"""Compare the port lines that scripts/port_trace.sv printed in two runs of fbc_tb."""
import argparse
import sys

TAGS = ("CORE ", "DISP ", "FAB ")


def port_lines(path, start_ns):
    lines = []
    with open(path) as log:
        for line in log:
            if line.startswith(TAGS) and float(line.split()[1]) >= start_ns:
                lines.append(line.rstrip("\n"))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--from-ns", type=float, default=150.0, help="first time compared, after every reset")
    args = parser.parse_args()

    first = port_lines(args.first, args.from_ns)
    second = port_lines(args.second, args.from_ns)
    if not first or not second:
        print("PORTS FAIL no port lines in %s" % (args.first if not first else args.second))
        return 1
    for index, (one, other) in enumerate(zip(first, second)):
        if one != other:
            print("PORTS DIFFER at line %d\n  %s\n  %s" % (index, one[:200], other[:200]))
            return 1
    if len(first) != len(second):
        print("PORTS DIFFER in length: %d and %d lines, equal up to the shorter" % (len(first), len(second)))
        return 1
    print("PORTS EQUAL %d lines from %.1f ns to %s ns" % (len(first), args.from_ns, first[-1].split()[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
