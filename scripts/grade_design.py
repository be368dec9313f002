#!/usr/bin/env python3
"""Write the 1.1 GHz grade's design file from the 1.0 GHz one."""
import argparse
import json
import sys

GRADE_PERIOD_NS = 0.909


def grade_design(design):
    grade = json.loads(json.dumps(design))
    clock = grade["clocks"][0]
    if clock["port"] != "clk_core":
        raise ValueError(f"the first clock is {clock['port']}, not clk_core")
    # The bench takes +period_ns from the first clock
    clock["period_ns"] = GRADE_PERIOD_NS
    clock["target_ns"] = GRADE_PERIOD_NS
    return grade


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", default="design.json")
    parser.add_argument("--output", default="design_1100.json")
    parser.add_argument("--check", action="store_true", help="compare with the committed file")
    args = parser.parse_args()

    with open(args.input) as handle:
        text = json.dumps(grade_design(json.load(handle)), indent=2) + "\n"
    if args.check:
        try:
            with open(args.output) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"grade design: FAIL, {error}")
            return 1
        if committed != text:
            print(f"grade design: FAIL, {args.output} differs from what {args.input} gives")
            return 1
        print(f"grade design: {args.output} matches {args.input}")
        return 0
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"grade design: {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
