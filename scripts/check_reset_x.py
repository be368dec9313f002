#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    try:
        result = subprocess.run(["make", "--no-print-directory", "reset-x-check"], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"RESET X FAIL the simulation did not run: {error}")
        return 1
    output = result.stdout + result.stderr
    print(output, end="")
    if result.returncode != 0:
        print(f"RESET X FAIL the simulation ended with status {result.returncode}")
        return 1
    if "RESET X PASS" not in output.splitlines():
        print("RESET X FAIL the simulation printed no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
