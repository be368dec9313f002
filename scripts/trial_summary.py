#!/usr/bin/env python3
"""Group the failing setup ends of a trial build by unit, register group, levels and wire share."""
import argparse
import collections
import csv
import re
import sys

ESTIMATES = ("placement", "tree", "global")
MARGIN_PS = 50.0
SUMMARY = re.compile(r"^(clk_\w+|scan_clk)\s+(-?[\d.]+|-)\s+(-?[\d.]+|-)\s+(\d+|-)\s*$")
NAMED = re.compile(r"^named: (\S+)\s+(?:none|(-?[\d.]+) ps\s+levels\s+(\d+)\s+data\s+(-?[\d.]+) ps\s+wire\s+(-?[\d.]+) ps\s+(\S+) -> (\S+))")


def register_group(name):
    """A register's name without bit and array indices."""
    return re.sub(r"\[\d+\]", "", name)


def read_log(path):
    clocks = collections.OrderedDict()
    named = collections.OrderedDict()
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("clock ") and "WNS" in line:
                section = line.split()[-1]
                continue
            match = SUMMARY.match(line)
            if match and section in ("max", "min"):
                clocks.setdefault(match.group(1), {})[section] = match.groups()[1:]
                continue
            match = NAMED.match(line)
            if match:
                named[match.group(1)] = match.groups()[1:]
    if not clocks:
        raise ValueError(f"{path}: no clock summary found")
    return clocks, named


def read_ends(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in ("slack_ps", "data_ps", "wire_ps"):
            row[key] = float(row[key])
        row["levels"] = int(row["levels"])
    return rows


def table(title, header, rows, out):
    out.append(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    out.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    out.append("")


def grouped(rows, key, limit):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    result = []
    for name, members in groups.items():
        worst = min(m["slack_ps"] for m in members)
        total = sum(min(0.0, m["slack_ps"]) for m in members)
        levels = sorted(m["levels"] for m in members)
        share = sum(m["wire_ps"] for m in members) / max(1e-9, sum(m["data_ps"] for m in members))
        result.append((name, len(members), f"{worst:.1f}", f"{total:.1f}", levels[len(levels) // 2],
                       f"{100 * share:.0f}%"))
    result.sort(key=lambda r: float(r[3]))
    return result[:limit]


def summarize(build, out):
    for estimate in ESTIMATES:
        clocks, named = read_log(f"{build}/trial/{estimate}/report.log")
        ends = read_ends(f"{build}/trial/{estimate}/ends.tsv")
        out.append(f"== {estimate} ==")
        table("Setup at SS and hold at FF per clock", ["clock", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"],
              [[clock] + list(v.get("max", ("-",) * 3)) + list(v.get("min", ("-",) * 3)) for clock, v in clocks.items()], out)
        table("Named paths (setup at SS)", ["path", "slack ps", "levels", "data ps", "wire ps", "start", "end"],
              [[name] + [value if value is not None else "-" for value in values] for name, values in named.items()], out)
        failing = [row for row in ends if row["slack_ps"] < 0]
        for label, rows in (("Failing ends", failing), (f"Ends under {MARGIN_PS:.0f} ps", ends)):
            out.append(f"-- {label}: {len(rows)} --")
            group_tables(rows, out)


def group_tables(rows, out):
    header = ["group", "ends", "worst ps", "TNS ps", "median levels", "wire share"]
    table("By end unit", header, grouped(rows, lambda r: r["end_unit"], 20), out)
    table("By start and end unit", header,
          grouped(rows, lambda r: f"{r['start_unit']} -> {r['end_unit']}", 20), out)
    table("By start and end register", header,
          grouped(rows, lambda r: f"{register_group(r['start'])} -> {register_group(r['end'])}", 30), out)
    bands = collections.Counter()
    for row in rows:
        bands[min(row["levels"] // 5 * 5, 40)] += 1
    table("By cell levels", ["levels", "ends"],
          [[f"{band}-{band + 4}" if band < 40 else "40+", count] for band, count in sorted(bands.items())], out)
    shares = collections.Counter()
    for row in rows:
        share = row["wire_ps"] / row["data_ps"] if row["data_ps"] > 0 else 0.0
        shares[min(int(share * 10), 9)] += 1
    table("By wire share of the data path", ["wire share", "ends"],
          [[f"{10 * band}-{10 * band + 10}%", count] for band, count in sorted(shares.items())], out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = [f"# Generated by scripts/trial_summary.py from {args.build}/trial", ""]
    try:
        summarize(args.build, out)
    except (OSError, ValueError, KeyError) as error:
        print(f"trial summary: FAIL, {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"trial summary: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
