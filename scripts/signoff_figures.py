#!/usr/bin/env python3
"""Sign-off figures table"""

import argparse
import csv
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    # Collect each level's figures from its sign-off report
    rows = []
    for path in args.reports:
        report = json.loads(Path(path).read_text())
        figures = report.get("figures")
        if not figures:
            sys.exit(f"signoff_figures: {path} has no figures")
        for figure, value in sorted(figures.items()):
            rows.append((report["name"], figure, value))
        print(f"signoff_figures: {report['name']} {report.get('verdict')}, {len(figures)} figures from {path}")

    # Write the table
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print(f"signoff_figures: wrote {len(rows)} rows to {args.out}")


if __name__ == "__main__":
    main()
