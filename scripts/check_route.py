#!/usr/bin/env python3
"""Routed layout check for continuous integration."""

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_figures(path, pattern, names):
    text = Path(path).read_text()
    figures = {}
    for name in names:
        match = re.search(pattern.format(name=re.escape(name)), text, re.MULTILINE)
        if not match:
            raise ValueError(f"{path} has no line for {name}")
        figures[name] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", help="folder of the level's layout results (default build/LEVEL)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--slack", default="eco_wns.txt", help="report of the last routed stage's slack (default eco_wns.txt)")
    arguments = parser.parse_args()
    results = Path(arguments.results or f"build/{arguments.level}")
    failures = 0

    # Read the router's counts and the slack after the last routed stage
    try:
        counts = read_figures(results / "route_check.txt", r"^{name} (\d+)$", ["violations", "unrouted"])
        slacks = read_figures(results / arguments.slack, r"^worst slack {name} (-?[0-9.]+)$", ["max", "min"])
        pending = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    # Violations and unrouted nets pass only while signoff/pending lists them
    for name, count in counts.items():
        key = f"routed_{name}_{arguments.level}"
        if count == 0:
            print(f"PASS {name}: 0")
        elif key in pending:
            print(f"PASS {name}: {int(count)}, listed as {key} in {arguments.pending}")
        else:
            print(f"FAIL {name}: {int(count)}, and {key} is not in {arguments.pending}")
            failures += 1

    # A negative slack passes only while signoff/pending lists it
    for check, name in (("setup", "max"), ("hold", "min")):
        key = f"routed_{check}_{arguments.level}"
        slack = slacks[name]
        if slack >= 0:
            print(f"PASS {check}: worst slack {slack:.2f} ps")
        elif key in pending:
            print(f"PASS {check}: worst slack {slack:.2f} ps, listed as {key} in {arguments.pending}")
        else:
            print(f"FAIL {check}: worst slack {slack:.2f} ps, and {key} is not in {arguments.pending}")
            failures += 1

    print(f"check_route: {arguments.level} {'fails' if failures else 'passes'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
