#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# Release 1.0's own figures are read from its build, which make signoff makes
# first. The figures of that release's sign-off build stand beside each target.
LEAKAGE_SHARE = 0.5          # release 1.0: 0.780 mW idle, SS
IDLE_SS_LIMIT_PCT = 13.0     # release 1.0: 14.9%
CLOCK_TOLERANCE_PS = 1.0
WINDOWS = ("busy", "idle")
CORNERS = ("tt", "ss")


class Failure(Exception):
    pass


# POWER RUNS
def read_case(base, window, corner):
    folder = os.path.join(base, f"{window}_{corner}", "signoff")
    report_path = os.path.join(folder, "report.json")
    instances_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, instances_path):
        if not os.path.isfile(path):
            raise Failure(f"{window}/{corner}: no {path}")
    with open(report_path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise Failure(f"{window}/{corner}: power check {check.get('status')} in {report_path}")
    figures = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        entry = check.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            raise Failure(f"{window}/{corner}: figure {name} missing in {report_path}")
        figures[name] = float(value)

    # Leakage of the standard cells: every instance but the macros
    leakage = 0.0
    cells = 0
    with open(instances_path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "leakage_w"} <= set(rows.fieldnames):
            raise Failure(f"{window}/{corner}: unexpected columns in {instances_path}")
        for row in rows:
            try:
                value = float(row["leakage_w"])
            except (TypeError, ValueError):
                raise Failure(f"{window}/{corner}: unreadable line in {instances_path}: {row}")
            if row["cell"].startswith("fake"):
                continue
            leakage += value
            cells += 1
    if cells == 0:
        raise Failure(f"{window}/{corner}: no standard cell in {instances_path}")
    figures["cells_mw"] = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    figures["leakage_mw"] = 1000.0 * leakage
    return figures


def read_power(base):
    return {(window, corner): read_case(base, window, corner) for window in WINDOWS for corner in CORNERS}


# CLOCK REPORTS
# Every number of the rows that give arrivals: insertion and skew by clock,
# corner and region, the macro clock pins, and the gates' arrivals. The gates'
# enable slack is left out, because the swap may slow an enable path.
def read_clocks(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no clock report {path}")
    rows = {}
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("clock", "macro", "gate", "local"):
                section = fields[0]
                continue
            if section == "clock" and len(fields) >= 8 and fields[0].startswith("clk_"):
                rows[("clock",) + tuple(fields[0:3])] = [float(value) for value in fields[3:8]]
            elif section == "macro" and len(fields) == 3:
                rows[("macro", fields[0], fields[1])] = [float(fields[2])]
            elif section in ("gate", "local") and len(fields) >= 3 and fields[1] in ("ss", "tt", "ff"):
                rows[(section, fields[0], fields[1])] = [float(fields[2])]
    if not rows:
        raise Failure(f"no arrival rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Targets of the threshold-voltage swap against release 1.0")
    parser.add_argument("--release-power", default="build/power")
    parser.add_argument("--power", default="build/power_vt_swap")
    parser.add_argument("--release-clocks", default="build/fbc/finish/clock_report.txt")
    parser.add_argument("--clocks", default="build/fbc/vt_swap/clock_report.txt")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    failures = []
    lines = []

    def judge(name, release, swapped, passed, bound):
        verdict = "pass" if passed else "FAIL"
        lines.append(f"{name:44}{release:>12}{swapped:>12}  {bound:28}{verdict}")
        if not passed:
            failures.append(name)

    # POWER
    try:
        before = read_power(arguments.release_power)
        after = read_power(arguments.power)
        for window in WINDOWS:
            old = before[(window, "ss")]["leakage_mw"]
            new = after[(window, "ss")]["leakage_mw"]
            judge(f"standard-cell leakage, {window} SS (mW)", f"{old:.3f}", f"{new:.3f}",
                  new <= LEAKAGE_SHARE * old, f"at most {LEAKAGE_SHARE * old:.3f}")
        ratios = {}
        for name, figures in (("release", before), ("swap", after)):
            for corner in CORNERS:
                ratios[(name, corner)] = 100.0 * figures[("idle", corner)]["cells_mw"] \
                    / figures[("busy", corner)]["cells_mw"]
        judge("standard-cell idle ratio, SS (%)", f"{ratios[('release', 'ss')]:.2f}",
              f"{ratios[('swap', 'ss')]:.2f}", ratios[("swap", "ss")] <= IDLE_SS_LIMIT_PCT,
              f"at most {IDLE_SS_LIMIT_PCT:g}")
        judge("standard-cell idle ratio, TT (%)", f"{ratios[('release', 'tt')]:.2f}",
              f"{ratios[('swap', 'tt')]:.2f}", ratios[("swap", "tt")] <= ratios[("release", "tt")],
              f"at most {ratios[('release', 'tt')]:.2f}")
        old = before[("busy", "tt")]["cells_mw"]
        new = after[("busy", "tt")]["cells_mw"]
        judge("standard-cell busy power, TT (mW)", f"{old:.3f}", f"{new:.3f}", new <= old,
              f"at most {old:.3f}")
    except Failure as failure:
        failures.append(str(failure))
        lines.append(f"power: {failure}")

    # CLOCKS
    try:
        old_rows = read_clocks(arguments.release_clocks)
        new_rows = read_clocks(arguments.clocks)
        if set(old_rows) != set(new_rows):
            raise Failure(f"the clock reports differ in their rows: {sorted(set(old_rows) ^ set(new_rows))[:4]}")
        worst = 0.0
        worst_row = None
        for key, old in old_rows.items():
            new = new_rows[key]
            for old_value, new_value in zip(old, new):
                if abs(new_value - old_value) > worst:
                    worst = abs(new_value - old_value)
                    worst_row = key
        judge(f"clock report, {len(old_rows)} rows (ps)", "-", f"{worst:.1f}", worst <= CLOCK_TOLERANCE_PS,
              f"each within {CLOCK_TOLERANCE_PS:g} ps")
        if worst_row is not None:
            lines.append(f"  largest difference at {' '.join(worst_row)}")
    except Failure as failure:
        failures.append(str(failure))
        lines.append(f"clocks: {failure}")

    print(f"{'target':44}{'release 1.0':>12}{'swap':>12}  {'bound':28}verdict")
    for line in lines:
        print(line)
    if failures:
        print("VT SWAP TARGETS FAIL " + "; ".join(failures))
        return 1
    print("VT SWAP TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
