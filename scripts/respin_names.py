#!/usr/bin/env python3
"""Respin register names"""

import argparse
import re
import sys

# New registers of revision 1 by their row in the respin report
TAP_ROW = re.compile(r"^lane (\d+) result pins to tap flop\s.*\s(spare_\d+_\d+)/D\s*$")
TAP_REGISTER = "result_miss[{}]$_DFF_P_"
STICKY_SECTION = "Sticky flop"
STICKY_REGISTER = "u_status.double_miss$_DFF_P_"
COPY_SECTION = "New paths into and out of each fragment copy"
COPY_SOURCE = "flags_stage[6][0]$_DFF_P_"

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^(SDF|DFF)")
OUTPUTS = ("Y", "QN", "Q", "GCLK")


def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as handle:
        text = handle.read()
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return cells, drivers


def read_report(path):
    taps = {}
    sticky = None
    copies = []
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text and not text.startswith(" "):
                section = text
            match = TAP_ROW.match(text)
            if match:
                taps[int(match.group(1))] = match.group(2)
                continue
            words = text.split()
            if section and section.startswith(STICKY_SECTION) and len(words) > 1 and FLOP.match(words[1]):
                sticky = words[0]
            elif section == COPY_SECTION and words and words[0].startswith("spare_"):
                copies.append(words[0])
    return taps, sticky, copies


def source_of(cells, drivers, net):
    """Follow a net back through buffers and inverters, counting inversions."""
    inverted = False
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if master.startswith("BUF"):
            net = pins["A"]
        elif master.startswith("INV"):
            net = pins["A"]
            inverted = not inverted
        elif FLOP.match(master) and pin == "QN":
            return name, not inverted
        else:
            return net, inverted
    return net, inverted


def copy_polarity(cells, drivers, copy, source):
    copy_root, copy_inverted = source_of(cells, drivers, cells[copy][1]["D"])
    source_root, source_inverted = source_of(cells, drivers, cells[source][1]["D"])
    if copy_root != source_root:
        sys.exit(f"respin names: {copy} loads {copy_root}, but {source} loads {source_root}")
    return "inverted" if copy_inverted != source_inverted else "same"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="respin stage report")
    parser.add_argument("netlist", help="respin logic netlist")
    parser.add_argument("output", help="name map, one flop a line")
    parser.add_argument("--prefix", default="respin_", help="name the respin gives a used spare")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    taps, sticky, copies = read_report(args.report)
    rows = []

    # Map the tap and sticky flops of the top
    for lane, spare in sorted(taps.items()):
        rows.append((args.prefix + spare, TAP_REGISTER.format(lane), "same"))
    if sticky:
        rows.append((args.prefix + sticky, STICKY_REGISTER, "same"))

    # Map the lane's flag copies, keeping the flag itself
    if copies:
        if COPY_SOURCE not in cells:
            sys.exit(f"respin names: {COPY_SOURCE} is missing from {args.netlist}")
        rows.append((COPY_SOURCE, COPY_SOURCE, "same"))
        for spare in copies:
            flop = args.prefix + spare
            rows.append((flop, COPY_SOURCE, copy_polarity(cells, drivers, flop, COPY_SOURCE)))

    # Check every flop against the netlist
    for flop, _, _ in rows:
        if flop not in cells or not FLOP.match(cells[flop][0]):
            sys.exit(f"respin names: no flop {flop} in {args.netlist}")
    spares = {name for name, (master, _) in cells.items() if name.startswith(args.prefix) and FLOP.match(master)}
    unmapped = spares - {flop for flop, _, _ in rows}
    if unmapped:
        sys.exit(f"respin names: no register for {', '.join(sorted(unmapped))}")

    with open(args.output, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"respin names: {len(rows)} flops mapped into {args.output}")


if __name__ == "__main__":
    main()
