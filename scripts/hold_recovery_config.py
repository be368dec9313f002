#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = re.compile(r"^(hold\d+|eco_hold_\d+) (route|eco)$")
COUNTS = ("cells_removed", "cells_added", "nets_rerouted")
NET = re.compile(r"^- (\S+)")


class Failure(Exception):
    pass


def read_stage(folder):
    removed = []
    path = os.path.join(folder, "removed.txt")
    if not os.path.isfile(path):
        raise Failure(f"no list of removed buffers {path}")
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = NAME.match(line.strip())
            if not match:
                raise Failure(f"unreadable line in {path}: {line.strip()}")
            removed.append(match.group(1))
    counts = {}
    path = os.path.join(folder, "counts.txt")
    if not os.path.isfile(path):
        raise Failure(f"no counts {path}")
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise Failure(f"unreadable line in {path}: {line.strip()}")
            counts[fields[0]] = fields[1]
    for key in COUNTS:
        if not counts.get(key, "").isdigit():
            raise Failure(f"no count {key} in {path}")
    if int(counts["cells_removed"]) != len(removed):
        raise Failure(f"{path} counts {counts['cells_removed']} removed buffers, the list holds {len(removed)}")
    return removed, counts


# Nets of a DEF with the text of their routing, one entry per net
def def_nets(path):
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    nets = {}
    name = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            match = NET.match(text)
            if match:
                name = match.group(1)
                nets[name] = []
            elif name is not None:
                nets[name].append(text)
    if not nets:
        raise Failure(f"no nets in {path}")
    return nets


# The stage routes the joined nets again, and the router may move wires of
# other nets to make way. Every net whose wires differ from the start's, or
# that went with a removed buffer, counts as routed again.
def changed_nets(start, final):
    before = def_nets(start)
    after = def_nets(final)
    changed = sum(1 for name, text in before.items() if after.get(name) != text)
    changed += sum(1 for name in after if name not in before)
    return changed


def render(removed, counts):
    lines = [
        "# Written by scripts/hold_recovery_config.py from the hold-buffer recovery",
        "# stage's lists (make hold-recovery-config). Regenerate, do not edit.",
        "",
        "# The removed hold buffers are the only start cells that may be missing.",
        "[frozen]",
        "except = [",
    ]
    lines += [f'  "{name}",' for name in sorted(removed, key=natural)]
    lines += [
        "]",
        "",
        "# At most what the stage changed: the removed buffers, the fillers in the",
        "# freed sites, and the nets whose wires differ from the start's DEF (the",
        "# joined nets, the nets that went with the removed buffers and those whose",
        "# wires the router moved to make way)",
    ]
    for key in COUNTS:
        lines += ["[[goal]]", f'figure = "{key}"', f"max = {counts[key]}", ""]
    return "\n".join(lines).rstrip() + "\n"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Stage part of the hold-buffer recovery's sign-off configuration")
    parser.add_argument("--stage", default="build/fbc/hold_recovery")
    parser.add_argument("--start", default="build/fbc/vt_swap/fbc.def")
    parser.add_argument("--config", default="signoff/fbc_hold_recovery_stage.toml")
    parser.add_argument("--write", action="store_true", help="write the file instead of comparing")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    try:
        removed, counts = read_stage(arguments.stage)
        counts["nets_rerouted"] = str(changed_nets(arguments.start, os.path.join(arguments.stage, "fbc.def")))
        text = render(removed, counts)
    except Failure as failure:
        print(f"HOLD RECOVERY CONFIG FAIL {failure}")
        return 1
    if arguments.write:
        with open(arguments.config, "w") as stream:
            stream.write(text)
        print(f"HOLD RECOVERY CONFIG written to {arguments.config}")
        return 0
    if not os.path.isfile(arguments.config):
        print(f"HOLD RECOVERY CONFIG FAIL no {arguments.config}")
        return 1
    with open(arguments.config) as stream:
        committed = stream.read()
    if committed != text:
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.config, "stage", lineterm=""))
        print("\n".join(diff[:40]))
        print(f"HOLD RECOVERY CONFIG FAIL {arguments.config} differs from the stage's lists")
        return 1
    print(f"HOLD RECOVERY CONFIG PASS {arguments.config} matches the stage's lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
