#!/usr/bin/env python3
"""Revision 1 design description"""

import argparse
import json
import sys

RUN_LIMIT = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base design description")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--revision", type=int, default=1)
    parser.add_argument("--test", default="respin", help="directed run of the revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)

    # Point every RTL file at the patched copy
    rtl = args.rtl.rstrip("/")

    def patched(path):
        return rtl + path[len("rtl"):] if path.startswith("rtl/") else path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    moved = sum(path.startswith(rtl + "/") for path in design["files"] + design["bench"]["files"])

    # Add the directed run, then the revision to every run
    runs = list(design["bench"]["plusargs"])
    directed = "+test=" + args.test
    if not any(directed in run.split() for run in runs):
        runs.append(directed)
    for run in runs:
        if any(word.startswith("+revision=") for word in run.split()):
            sys.exit(f"respin-design: {args.base} already names a revision in '{run}'")
    design["bench"]["plusargs"] = [f"{run} +revision={args.revision}" for run in runs]
    if len(runs) > RUN_LIMIT:
        sys.exit(f"respin-design: {len(runs)} bench runs, more than {RUN_LIMIT}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"respin-design: {args.out} with {moved} files from {rtl} and {len(runs)} runs at revision {args.revision}")


if __name__ == "__main__":
    main()
