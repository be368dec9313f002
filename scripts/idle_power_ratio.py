#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGET
LIMIT_PCT = 15.0
JUDGED_CORNER = "TT"
CORNERS = ("TT", "SS")

# WINDOWS
WINDOWS = {
    "busy": ("busy_start_ns", "busy_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")


class Failure(Exception):
    pass


def case_folder(base, window, corner):
    return os.path.join(base, f"{window}_{corner.lower()}")


# SCRATCH CONFIGURATIONS
# The name stays that of the configuration, so the lock and the project's pending list still
# apply to these runs.
def write_config(folder, config, window, corner):
    start, end = WINDOWS[window]
    name = os.path.splitext(os.path.basename(config))[0]
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{name}.toml")
    with open(path, "w") as toml:
        toml.write(f'include = "{config}"\n')
        toml.write(f'name = "{name}"\n\n')
        toml.write("[power]\n")
        toml.write(f'from_ns = "{start}"\n')
        toml.write(f'to_ns = "{end}"\n')
        toml.write(f'corner = "{corner}"\n')
    return path


def run_case(base, config, window, corner, jobs):
    folder = case_folder(base, window, corner)
    scratch = write_config(folder, config, window, corner)
    command = ["signoff", "run", scratch, "--only", "power", "-j", str(jobs),
               "--out", os.path.join(folder, "signoff")]
    with open(os.path.join(folder, "signoff.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    print(f"{window}/{corner}: signoff exit {status}", flush=True)


# REPORTS
def read_case(base, window, corner):
    path = os.path.join(case_folder(base, window, corner), "signoff", "report.json")
    if not os.path.isfile(path):
        raise Failure(f"{window}/{corner}: no report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"{window}/{corner}: unreadable report {path} ({error})")

    check = report.get("checks", {}).get("power")
    if not check:
        raise Failure(f"{window}/{corner}: the report has no power check")
    if check.get("status") != "pass":
        failed = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        raise Failure(f"{window}/{corner}: power check {check.get('status')}: {'; '.join(failed) or 'no item'}")

    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if not total:
        raise Failure(f"{window}/{corner}: the power check has no total item")
    if f"corner {corner}" not in total[0]:
        raise Failure(f"{window}/{corner}: power was computed elsewhere ({total[0]})")

    # A window that sign-off took shows as a note, and without it the whole run was counted.
    window_note = [re.search(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note)
                   for note in check.get("notes", [])]
    window_note = [match for match in window_note if match]
    if not window_note:
        raise Failure(f"{window}/{corner}: sign-off counted no window")

    values = {}
    for name in FIGURES:
        entry = check.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            raise Failure(f"{window}/{corner}: figure {name} missing")
        values[name] = float(value)
    if values["workload_ns"] <= 0:
        raise Failure(f"{window}/{corner}: empty window ({values['workload_ns']} ns)")

    # Standard cells are what is left of sign-off's total after its macro and pad groups.
    values["cells_mw"] = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    values["from_ns"] = float(window_note[0].group(1))
    values["to_ns"] = float(window_note[0].group(2))
    return values


def ratio_pct(idle, busy, key, corner):
    if busy[key] <= 0:
        raise Failure(f"busy/{corner}: {key} is {busy[key]:.3f} mW")
    return 100.0 * idle[key] / busy[key]


def main():
    parser = argparse.ArgumentParser(description="Idle-power ratio from sign-off's power check")
    parser.add_argument("--config", default="signoff/fbc.toml")
    parser.add_argument("--dir", default="build/power")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--judged", nargs="+", choices=CORNERS, default=[JUDGED_CORNER],
                        help="corners whose standard-cell ratio must stay within the limit")
    parser.add_argument("--jobs", type=int, default=3, help="cores for each sign-off run")
    parser.add_argument("--parallel", type=int, default=2, help="sign-off runs at once")
    parser.add_argument("--read", action="store_true", help="read the reports of an earlier run")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    cases = [(window, corner) for window in WINDOWS for corner in CORNERS]

    # POWER RUNS
    if not arguments.read:
        with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
            runs = [pool.submit(run_case, arguments.dir, arguments.config, window, corner, arguments.jobs)
                    for window, corner in cases]
            for run in runs:
                run.result()

    # FIGURES
    results = {}
    failures = []
    for window, corner in cases:
        try:
            results[(window, corner)] = read_case(arguments.dir, window, corner)
        except Failure as failure:
            failures.append(str(failure))

    print(f"{'window':8}{'corner':8}{'from ns':>10}{'to ns':>10}{'total mW':>10}{'macros mW':>11}{'cells mW':>10}")
    for (window, corner), values in results.items():
        print(f"{window:8}{corner:8}{values['from_ns']:10.1f}{values['to_ns']:10.1f}{values['power_mw']:10.3f}"
              f"{values['macro_power_mw']:11.3f}{values['cells_mw']:10.3f}")

    # RATIOS
    judged = {}
    for corner in CORNERS:
        idle = results.get(("idle", corner))
        busy = results.get(("busy", corner))
        if idle is None or busy is None:
            continue
        try:
            cells = ratio_pct(idle, busy, "cells_mw", corner)
            total = ratio_pct(idle, busy, "power_mw", corner)
        except Failure as failure:
            failures.append(str(failure))
            continue
        role = f"judged, limit {arguments.limit_pct:g}%" if corner in arguments.judged else "reported"
        print(f"{corner} standard cells: idle {idle['cells_mw']:.3f} mW over busy {busy['cells_mw']:.3f} mW"
              f" = {cells:.1f}% ({role})")
        print(f"{corner} with macros: idle {idle['power_mw']:.3f} mW over busy {busy['power_mw']:.3f} mW"
              f" = {total:.1f}% (reported)")
        if corner in arguments.judged:
            judged[corner] = cells

    # VERDICT
    if failures:
        print("IDLE POWER FAIL " + "; ".join(failures))
        return 1
    missing = [corner for corner in arguments.judged if corner not in judged]
    if missing:
        print(f"IDLE POWER FAIL no {', '.join(missing)} ratio")
        return 1
    over = [f"{corner} standard-cell ratio {judged[corner]:.1f}% above {arguments.limit_pct:g}%"
            for corner in arguments.judged if judged[corner] > arguments.limit_pct]
    if over:
        print("IDLE POWER FAIL " + "; ".join(over))
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
