#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# Release 1.1's own figures are read from its build, which make signoff makes
# before the recovery. Each bound is release 1.1's figure unless given here.
AWREADY_SETUP_NS = 0.100
AWREADY_END = re.compile(r"^u_axi_master\.u_write_address\.out_(data\[\d+\]|valid)\$\S*/D$")
AWREADY_END_COUNT = 53       # 52 address and control bits and out_valid
CLOCK_TOLERANCE_PS = 1.0
WINDOWS = ("busy", "idle")
CORNERS = ("tt", "ss")
RAILS = ("VDD", "VSS")
PENDING = "signoff/pending"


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


# PENDING ROWS
# A target that is not met yet may stand in signoff/pending under its own key
# (hold_recovery_NAME) with its figure and reason. It is still judged and
# printed, and a row whose target passes is an error.
def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            if key.startswith("hold_recovery_"):
                rows[key] = reason.strip()
    return rows


# SIGN-OFF REPORTS
def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"no sign-off report {path}")
    with open(path) as stream:
        return json.load(stream)


# Drop per rail from the IR check's items
def read_rails(folder):
    report = read_report(folder)
    check = report.get("checks", {}).get("ir", {})
    if check.get("status") != "pass":
        raise Failure(f"IR check {check.get('status')} in {folder}")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Failure(f"no IR drop for {', '.join(missing)} in {folder}")
    return drops


# Setup slack at SS in function mode of the AW slice's ends, which axi_awready
# reaches, from the sign-off timer's own table of endpoint slacks
def read_awready(folder):
    path = os.path.join(folder, "timing", "func", "SS", "sta.tsv")
    if not os.path.isfile(path):
        raise Failure(f"no timing table {path}")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] != "max" or fields[2] != "setup":
                continue
            if AWREADY_END.match(fields[5]):
                try:
                    slacks[fields[5]] = float(fields[4])
                except ValueError:
                    raise Failure(f"unreadable line in {path}: {line.strip()}")
    if len(slacks) != AWREADY_END_COUNT:
        raise Failure(f"{len(slacks)} AW slice ends in {path}, {AWREADY_END_COUNT} expected")
    return slacks


# Removed and kept hold buffers by origin, from the stage's lists
def read_stage(folder):
    counts = {}
    for name, column in (("removed.txt", None), ("kept.txt", 2)):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise Failure(f"no stage list {path}")
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) < 2:
                    raise Failure(f"unreadable line in {path}: {line.strip()}")
                key = (fields[1], "removed" if column is None else f"kept, {fields[column]}")
                counts[key] = counts.get(key, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Targets of the hold-buffer recovery against release 1.1")
    parser.add_argument("--release-power", default="build/power_vt_swap")
    parser.add_argument("--power", default="build/power_hold_recovery")
    parser.add_argument("--release-clocks", default="build/fbc/vt_swap/clock_report.txt")
    parser.add_argument("--clocks", default="build/fbc/hold_recovery/clock_report.txt")
    parser.add_argument("--release-signoff", default="build/signoff/fbc_vt_swap")
    parser.add_argument("--signoff", default="build/signoff/fbc_hold_recovery")
    parser.add_argument("--stage", default="build/fbc/hold_recovery")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    failures = []
    lines = []
    pending = read_pending(PENDING)
    judged = set()
    open_items = []

    def judge(key, name, release, recovered, passed, bound):
        key = f"hold_recovery_{key}"
        judged.add(key)
        verdict = "pass" if passed else "FAIL"
        if key in pending:
            if passed:
                failures.append(f"{key} is pending but passes")
            else:
                verdict = "OPEN"
                open_items.append(key)
        lines.append(f"{name:46}{release:>12}{recovered:>12}  {bound:28}{verdict}")
        if not passed and key not in pending:
            failures.append(name)

    # AXI_AWREADY ENDS
    try:
        before = read_awready(arguments.release_signoff)
        after = read_awready(arguments.signoff)
        worst = min(after, key=after.get)
        judge("awready_setup", f"setup of the {len(after)} AW slice ends, SS (ps)", f"{1000 * min(before.values()):.1f}",
              f"{1000 * after[worst]:.1f}", after[worst] >= AWREADY_SETUP_NS,
              f"at least {1000 * AWREADY_SETUP_NS:.0f}")
        lines.append(f"  worst at {worst}")
    except Failure as failure:
        failures.append(str(failure))
        lines.append(f"axi_awready: {failure}")

    # POWER
    try:
        before = read_power(arguments.release_power)
        after = read_power(arguments.power)
        for window in WINDOWS:
            old = before[(window, "ss")]["leakage_mw"]
            new = after[(window, "ss")]["leakage_mw"]
            judge(f"leakage_{window}_ss", f"standard-cell leakage, {window} SS (mW)", f"{old:.3f}", f"{new:.3f}", new <= old,
                  f"at most {old:.3f}")
        ratios = {}
        for name, figures in (("release", before), ("recovery", after)):
            for corner in CORNERS:
                ratios[(name, corner)] = 100.0 * figures[("idle", corner)]["cells_mw"] \
                    / figures[("busy", corner)]["cells_mw"]
        for corner in CORNERS:
            old = ratios[("release", corner)]
            new = ratios[("recovery", corner)]
            judge(f"idle_ratio_{corner}", f"standard-cell idle ratio, {corner.upper()} (%)", f"{old:.2f}", f"{new:.2f}", new <= old,
                  f"at most {old:.2f}")
        old = before[("busy", "tt")]["cells_mw"]
        new = after[("busy", "tt")]["cells_mw"]
        judge("busy_power_tt", "standard-cell busy power, TT (mW)", f"{old:.3f}", f"{new:.3f}", new <= old,
              f"at most {old:.3f}")
    except Failure as failure:
        failures.append(str(failure))
        lines.append(f"power: {failure}")

    # IR DROP
    try:
        before = read_rails(arguments.release_signoff)
        after = read_rails(arguments.signoff)
        for rail in RAILS:
            judge(f"ir_drop_{rail.lower()}", f"static IR drop, {rail} (%)", f"{before[rail]:.4f}", f"{after[rail]:.4f}",
                  after[rail] <= before[rail], f"at most {before[rail]:.4f}")
    except Failure as failure:
        failures.append(str(failure))
        lines.append(f"IR drop: {failure}")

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
        judge("clock_report", f"clock report, {len(old_rows)} rows (ps)", "-", f"{worst:.1f}", worst <= CLOCK_TOLERANCE_PS,
              f"each within {CLOCK_TOLERANCE_PS:g} ps")
        if worst_row is not None:
            lines.append(f"  largest difference at {' '.join(worst_row)}")
    except Failure as failure:
        failures.append(str(failure))
        lines.append(f"clocks: {failure}")

    # HOLD BUFFERS BY ORIGIN
    try:
        counts = read_stage(arguments.stage)
        for key in sorted(counts):
            lines.append(f"hold buffers, {key[0]} stage, {key[1]}: {counts[key]}")
    except Failure as failure:
        failures.append(str(failure))
        lines.append(f"stage: {failure}")

    for key in sorted(set(pending) - judged):
        failures.append(f"{key} in {PENDING} names no target that was judged")

    print(f"{'target':46}{'release 1.1':>12}{'recovery':>12}  {'bound':28}verdict")
    for line in lines:
        print(line)
    for key in open_items:
        print(f"open: {key} {pending[key]}")
    if failures:
        print("HOLD RECOVERY TARGETS FAIL " + "; ".join(failures))
        return 1
    if open_items:
        print(f"HOLD RECOVERY TARGETS OPEN {len(open_items)} pending: " + ", ".join(open_items))
        return 0
    print("HOLD RECOVERY TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
