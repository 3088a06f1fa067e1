#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist."""

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tb", "scan", "scan_tb.sv")
MACROS = os.path.join(REPOSITORY, "rtl", "macros")
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
THRESHOLDS = ("R", "L", "SL")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+)$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# Shift 512 cycles past the longest chain. A delay other than the expected
# one is reported as seen only where at least 64 cycles of the pattern match.
MARGIN = 512
TAIL = 64

# Inputs that the bench drives. Both clocks carry the shift clock and the
# resets stay released, as in the shift mode.
CLOCKS = ("clk", "ring_clk")
HELD_HIGH = ("rst_n", "ring_rst_n", "scan_en")


def say(text):
    print(f"scan_flush: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def copy_input(path, folder):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    target = os.path.join(folder, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
    shutil.copyfile(path, target)
    return target


def read_modules(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*module\s+([\w$]+)", line)
            if match:
                current = match.group(1)
                modules[current] = {"ports": [], "instances": {}}
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            match = PORT_LINE.match(line)
            if match:
                kind, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                modules[current]["ports"].append((kind, name, width))
                continue
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts = modules[current]["instances"]
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if current is not None:
        fail(f"{path} ends inside module {current}")
    return modules


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: not a chain line: {line}")
            index = int(match.group(1))
            if index in chains:
                fail(f"{path}:{number}: chain {index} given twice")
            chains[index] = (match.group(2), int(match.group(3)))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def model_files(cells, folder):
    sources = sorted(name for name in os.listdir(cells) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if not sources:
        fail(f"no cell models in {cells}")
    written = []
    defined = set()

    # Write one copy of the kit's models for each threshold flavour
    for name in sources:
        with open(os.path.join(cells, name)) as handle:
            text = handle.read()
        for flavour in THRESHOLDS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = os.path.join(folder, name.replace("_RVT_", f"_{flavour}VT_"))
            with open(target, "w") as handle:
                handle.write(copy)
            written.append(target)
            defined.update(re.findall(r"^\s*module\s+([\w$]+)", copy, re.M))
    return written, defined


def write_stubs(names, folder):
    path = os.path.join(folder, "physical_cells.v")
    with open(path, "w") as handle:
        for name in sorted(names):
            handle.write(f"module {name};\nendmodule\n")
    return path


def write_dut(path, level, ports):
    connections = []
    for kind, name, width in ports:
        if kind != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name in CLOCKS:
            connections.append(f".{name}(shift_clk)")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{name}('0)")
    with open(path, "w") as handle:
        handle.write(f"{level} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def expected_lengths(level, top_chains, lane_chains, lanes, width):
    expected = {}
    for index in range(width):
        if index not in top_chains:
            fail(f"{level} has scan_out[{index}] but the chain file gives no length")
        clock, length = top_chains[index]
        if lanes and index in lane_chains:
            length += lanes * lane_chains[index][1]
        expected[index] = (clock, length)
    extra = sorted(set(top_chains) - set(range(width)))
    if extra:
        fail(f"chain file lists chains {extra} beyond the {width} scan outputs")
    return expected


def seen_delay(inputs, outputs):
    cycles = len(inputs)
    inverted = inputs.translate(str.maketrans("01", "10"))
    for delay in range(cycles - TAIL + 1):
        if outputs[delay:] == inputs[:cycles - delay]:
            return delay, False
        if outputs[delay:] == inverted[:cycles - delay]:
            return delay, True
    return None, False


def judge(inputs, outputs, length):
    cycles = len(inputs)
    unknown = [cycle for cycle in range(length, cycles) if outputs[cycle] not in "01"]
    delay, inverted = seen_delay(inputs, outputs)
    seen = "none" if delay is None else str(delay)
    if outputs[length:] == inputs[:cycles - length]:
        return seen, "PASS", ""
    if unknown:
        return seen, "FAIL", f"{outputs[unknown[0]]} from cycle {unknown[0]}, {len(unknown)} cycles unknown"
    if delay is not None and inverted:
        return seen, "FAIL", "inverted"
    if delay is not None:
        return seen, "FAIL", "wrong length"
    held = set(outputs[length:])
    if len(held) == 1:
        return seen, "FAIL", f"stuck at {held.pop()}"
    return seen, "FAIL", "pattern not found"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--lane-netlist", help="netlist of the lane, placed in every lane instance")
    parser.add_argument("--lane-chains", help="chain file of the lane")
    parser.add_argument("--simulator", required=True, help="command line, with {files} for the file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=CELLS)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if bool(args.lane_netlist) != bool(args.lane_chains):
        fail("--lane-netlist and --lane-chains go together")

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    inputs = os.path.join(out, "inputs")
    cells = os.path.join(out, "cells")
    os.makedirs(inputs)
    os.makedirs(cells)

    # Copy the inputs, since the layout rewrites them in place
    say(f"copying inputs into {out}")
    netlist = copy_input(args.netlist, inputs)
    top_chains = read_chains(copy_input(args.chains, inputs))
    lane_netlist = lane_chains = None
    if args.lane_netlist:
        lane_netlist = copy_input(args.lane_netlist, inputs)
        lane_chains = read_chains(copy_input(args.lane_chains, inputs))

    # Read the netlists
    say(f"reading {netlist}")
    modules = read_modules(netlist)
    if args.level not in modules:
        fail(f"{args.netlist} defines no module {args.level}")
    netlists = [netlist]
    lanes = 0
    if lane_netlist:
        say(f"reading {lane_netlist}")
        lane_modules = read_modules(lane_netlist)
        if len(lane_modules) != 1:
            fail(f"{args.lane_netlist} should define one module, not {len(lane_modules)}")
        lane_name = next(iter(lane_modules))
        lanes = modules[args.level]["instances"].get(lane_name, 0)
        if not lanes:
            fail(f"{args.level} holds no instance of {lane_name}")
        if lane_name in modules:
            fail(f"{args.netlist} defines {lane_name} itself")
        modules.update(lane_modules)
        netlists.append(lane_netlist)
        say(f"{lanes} instances of {lane_name}")

    ports = modules[args.level]["ports"]
    widths = {name: width for kind, name, width in ports}
    if "scan_in" not in widths or "scan_out" not in widths:
        fail(f"{args.level} has no scan_in or scan_out port")
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"scan_in has {widths['scan_in']} bits and scan_out {widths['scan_out']}")
    width = widths["scan_out"]
    expected = expected_lengths(args.level, top_chains, lane_chains or {}, lanes, width)

    # Find a model for every cell
    say(f"writing cell models from {args.cells}")
    models, defined = model_files(args.cells, cells)
    macros = sorted(os.path.join(MACROS, name) for name in os.listdir(MACROS) if name.endswith((".sv", ".v")))
    for path in macros:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+([\w$]+)", handle.read(), re.M))
    defined.update(modules)
    used = set()
    for module in modules.values():
        used.update(module["instances"])
    stubs = {name for name in used - defined if PHYSICAL_ONLY.match(name)}
    missing = sorted(used - defined - stubs)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    if stubs:
        models.append(write_stubs(stubs, cells))

    # Write the pattern, sizes, instance and file list
    longest = max(length for clock, length in expected.values())
    cycles = longest + MARGIN
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(width)]
    with open(os.path.join(out, "scan_pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(pattern[index][cycle] for index in reversed(range(width))) + "\n")
    with open(os.path.join(out, "scan_sizes.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {width};\nlocalparam int CYCLES = {cycles};\n")
    write_dut(os.path.join(out, "scan_dut.svh"), args.level, ports)
    files = os.path.join(out, "scan_files.f")
    with open(files, "w") as handle:
        handle.write(f"+incdir+{out}\n")
        for path in models + macros + netlists + [BENCH]:
            handle.write(path + "\n")
    say(f"{width} chains, longest expected {longest}, shifting {cycles} cycles")

    # Run the simulator in the output folder
    command = [word.replace("{files}", files) for word in shlex.split(args.simulator)]
    say("running " + " ".join(command))
    start = time.monotonic()
    with open(os.path.join(out, "sim.log"), "w") as log:
        try:
            process = subprocess.Popen(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"simulator did not start: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_tb:") or re.search(r"error|fatal", line, re.I):
                print(line, end="", flush=True)
        status = process.wait()
    say(f"simulation took {time.monotonic() - start:.0f} s, exit {status}")
    if status != 0:
        fail(f"simulator exited with {status}, see {out}/sim.log")

    # Read what came out
    stream = os.path.join(out, "scan_stream.txt")
    if not os.path.isfile(stream):
        fail("the bench wrote no output stream")
    with open(stream) as handle:
        lines = [line.strip().lower() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        fail(f"output stream has {len(lines)} lines of {cycles}, or lines of the wrong width")
    outputs = ["".join(line[width - 1 - index] for line in lines) for index in range(width)]

    # Compare every chain with its input delayed by the expected length
    failures = 0
    print(f"{'chain':>5} {'clock':<9} {'expected':>8} {'seen':>8}  result")
    for index in range(width):
        clock, length = expected[index]
        seen, result, note = judge(pattern[index], outputs[index], length)
        failures += result != "PASS"
        print(f"{index:>5} {clock:<9} {length:>8} {seen:>8}  {result}{'  ' + note if note else ''}", flush=True)
    if failures:
        fail(f"{failures} of {width} chains")
    say(f"PASS {width} chains")


if __name__ == "__main__":
    main()
