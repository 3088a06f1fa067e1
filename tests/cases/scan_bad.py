#!/usr/bin/env python3
"""Broken scan chains made from a stitched netlist."""

import argparse
import os
import re
import sys

BLOCK = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) ?\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")


def say(text):
    print(f"scan_bad: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def trace(text, chain):
    """Return the flops of a chain in shift order, each with its SI span."""
    loads = {}
    blocks = []
    for match in BLOCK.finditer(text):
        pins = {}
        for where in PIN.finditer(match.group(3)):
            offset = match.start(3)
            pins[where.group(1)] = (where.group(2).strip(), offset + where.start(2), offset + where.end(2))
        blocks.append((match.group(1), match.group(2).strip(), pins))
        for pin, (net, start, end) in pins.items():
            if net:
                loads.setdefault(net, []).append((len(blocks) - 1, pin))
    outputs = {net.strip(): port for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", text, re.M)}

    # Follow each QN through buffers and inverters to the next SI. Repair can
    # leave a scan link at the end of a deep buffer tree (13 levels seen).
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        ahead = [net]
        found = []
        for _ in range(32):
            following = []
            for current in ahead:
                if current == f"scan_out[{chain}]" or outputs.get(current) == f"scan_out[{chain}]":
                    return flops
                for index, pin in loads.get(current, []):
                    kind, name, pins = blocks[index]
                    if kind.startswith("SDFH") and pin == "SI":
                        found.append(index)
                    elif PASSING.match(kind) and pin == "A" and "Y" in pins:
                        following.append(pins["Y"][0])
            if found or not following:
                break
            ahead = following
        if len(found) != 1:
            fail(f"chain {chain} splits or ends after {len(flops)} flops at net {net}")
        kind, name, pins = blocks[found[0]]
        flops.append((name, pins["SI"]))
        net = pins["QN"][0]
        if len(flops) > len(blocks):
            fail(f"chain {chain} loops")


def write_case(folder, name, text, chains):
    os.makedirs(os.path.join(folder, name))
    with open(os.path.join(folder, name, "6_placed.v"), "w") as handle:
        handle.write(text)
    with open(os.path.join(folder, name, "scan_chains.txt"), "w") as handle:
        handle.write(chains)
    say(f"wrote {os.path.join(folder, name)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read each input once, since the layout rewrites them in place
    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.chains) as handle:
        chains = handle.read()
    lengths = {int(index): int(length) for index, length in re.findall(r"^chain (\d+) clock \S+ length (\d+)$", chains, re.M)}

    # Trace the chain and check its length against the chain file
    say(f"tracing chain {args.chain} of {args.netlist}")
    flops = trace(text, args.chain)
    if len(flops) != lengths.get(args.chain):
        fail(f"chain {args.chain} has {len(flops)} flops, the chain file says {lengths.get(args.chain)}")
    name, (net, start, end) = flops[len(flops) // 2]
    say(f"chain {args.chain} has {len(flops)} flops, the middle one is {name} with SI on {net}")

    write_case(args.out, "good", text, chains)

    # Cut the middle flop's SI
    write_case(args.out, "cut", text[:start] + text[end:], chains)

    # Put an inverter in front of the middle flop's SI
    inverter = " wire scan_bad_inverted;\n INVx1_ASAP7_75t_R scan_bad_inverter (.A(%s),\n    .Y(scan_bad_inverted));\n" % net
    body = text[:start] + "scan_bad_inverted" + text[end:]
    first = BLOCK.search(body).start()
    write_case(args.out, "inverted", body[:first] + inverter + body[first:], chains)

    # Give the chain file one flop more than the chain holds
    longer = re.sub(rf"^(chain {args.chain} clock \S+ length )(\d+)$", lambda match: match.group(1) + str(int(match.group(2)) + 1), chains, flags=re.M)
    write_case(args.out, "length", text, longer)


if __name__ == "__main__":
    main()
