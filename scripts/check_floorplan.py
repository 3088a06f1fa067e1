#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

EXPECTED_TOP_LAYER = {"cls_lane": "M6", "cls_top": "M7"}
UTILIZATION_TOLERANCE = 3.0
PIN_EDGE_TOLERANCE = 0.5
PIN_ALIGN_TOLERANCE = 0.05


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "layers": set()}
    section = None
    with open(path) as handle:
        text = handle.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["units"] for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, rows, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, columns, rows, step_x, step_y))
    for statement in re.split(r";\s*\n", text):
        lines = statement.strip().split("\n")
        while lines and not lines[0].strip().startswith("-"):
            words = lines.pop(0).split()
            if len(words) >= 2 and words[0] == "END":
                section = None
            elif words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
        statement = "\n".join(lines).strip()
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match and place:
                design["components"][match.group(1)] = {
                    "master": match.group(2),
                    "x": int(place.group(2)) / design["units"],
                    "y": int(place.group(3)) / design["units"],
                    "orient": place.group(4),
                }
        elif section == "PINS":
            name = re.match(r"- (\S+)", statement).group(1)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            if place:
                design["pins"][name] = {
                    "x": int(place.group(2)) / design["units"],
                    "y": int(place.group(3)) / design["units"],
                    "layer": layer.group(1) if layer else "",
                    "net": net.group(1) if net else name,
                }
        elif section in ("NETS", "SPECIALNETS"):
            name = re.match(r"- (\S+)", statement).group(1)
            design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD \S+) (M\d+)", statement))
            if section == "NETS":
                head = statement.split("+", 1)[0]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


def oriented_width(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def check_utilization(design, sizes, settings, failures):
    units = design["units"]
    core = 0.0
    for x, y, columns, rows, step_x, step_y in design["rows"]:
        core += columns * step_x / units * 0.27
    if not core:
        failures.append("utilization: no rows")
        return
    used = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            failures.append(f"utilization: no size for {component['master']}")
            return
        width, height = sizes[component["master"]]
        used += width * height
    blocked = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if height > 0.27 * 2:
            blocked += width * height
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core_box = (min(r[0] for r in design["rows"]) / units, min(r[1] for r in design["rows"]) / units,
                max(r[0] + r[2] * r[4] for r in design["rows"]) / units,
                max(r[1] for r in design["rows"]) / units + 0.27)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    utilization = 100.0 * used / core_area
    target = float(settings["target_utilization"])
    print(f"check: utilization {utilization:.1f}% of the core, target {target:.0f}%")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization: {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {target:.0f}%")


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        width, height = sizes.get(component["master"], (0, 0))
        if height > 0.27 * 2:
            width, height = oriented_width((width, height), component["orient"])
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def check_keepouts(design, sizes, settings, failures):
    halo = float(settings["macro_halo"]) - 0.01
    boxes = macro_boxes(design, sizes)
    intruders = 0
    for name, component in design["components"].items():
        if name in boxes:
            continue
        width, height = sizes.get(component["master"], (0, 0))
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + width, y0 + height
        for box in boxes.values():
            if x0 < box[2] + halo and box[0] - halo < x1 and y0 < box[3] + halo and box[1] - halo < y1:
                intruders += 1
                if intruders <= 5:
                    print(f"check: {name} lies inside a macro's keep-out")
                break
    print(f"check: {len(boxes)} macros, {intruders} cells inside their keep-outs")
    if intruders:
        failures.append(f"keep-outs: {intruders} cells inside the {halo + 0.01} um halo of a macro")


def check_orientation(level, design, failures):
    turned = 0
    for name, component in design["components"].items():
        master, orient = component["master"], component["orient"]
        expected = None
        bank = re.search(r"g_bank\\?\[(\d+)", name)
        field = re.search(r"g_field\\?\[(\d+)", name)
        if master == "fakeram7_64x256" and field:
            expected = "FN" if int(field.group(1)) % 2 == 0 else "N"
        elif master == "fakeram_256x128" and bank:
            expected = "FN" if int(bank.group(1)) % 2 == 0 else "N"
        elif master == "fakeram_256x64" and bank:
            expected = "N" if int(bank.group(1)) % 2 == 0 else "FN"
        elif master == "cls_lane":
            expected = "N"
        if expected and orient != expected:
            turned += 1
            print(f"check: macro {name} ({master}) is {orient}, wants {expected}")
    if turned:
        failures.append(f"orientation: {turned} macros turned the wrong way")
    if level == "cls_lane":
        memories = {int(re.search(r"g_field\\?\[(\d+)", name).group(1)): component
                    for name, component in design["components"].items()
                    if component["master"] == "fakeram7_64x256"}
        for first in range(0, 8, 2):
            if first in memories and first + 1 in memories and memories[first]["x"] >= memories[first + 1]["x"]:
                failures.append(f"orientation: node memories {first} and {first + 1} do not face each other")
    if level == "cls_top":
        lanes = sorted((component["x"], name) for name, component in design["components"].items()
                       if component["master"] == "cls_lane")
        order = [re.search(r"u_lane(\d)", name).group(1) for x, name in lanes]
        if order != sorted(order):
            failures.append(f"orientation: lanes stand in the order {order} from the west")


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    if abs(pin["y"] - y0) <= PIN_EDGE_TOLERANCE:
        return "south"
    if abs(pin["y"] - y1) <= PIN_EDGE_TOLERANCE:
        return "north"
    if abs(pin["x"] - x0) <= PIN_EDGE_TOLERANCE:
        return "west"
    if abs(pin["x"] - x1) <= PIN_EDGE_TOLERANCE:
        return "east"
    return "inside"


def check_pins(level, design, lef_pins, failures):
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        edge = pin_edge(pin, design["die"])
        if level == "cls_lane":
            if re.match(r"(hdr|res)_", name):
                wanted = "south"
            else:
                wanted = "north"
        else:
            wanted = "south" if re.match(r"(hdr|res)\d_", name) or name == "clk" else "west"
        if edge != wanted:
            misplaced.append(f"{name} on the {edge} edge, wants {wanted}")
    if level == "cls_lane" and "clk" in design["pins"]:
        middle = (design["die"][0] + design["die"][2]) / 2
        if abs(design["pins"]["clk"]["x"] - middle) > 2.0:
            misplaced.append("clk is not at the middle of the north edge")
    if level == "cls_top" and "clk" in design["pins"]:
        lanes = sorted((part["x"], name) for name, part in design["components"].items()
                       if re.match(r"u_lane\d$", name))
        lane_pin = lef_pins.get("cls_lane", {}).get("clk")
        if len(lanes) == 4 and lane_pin:
            middle = (lanes[1][0] + lanes[2][0]) / 2 + lane_pin[0]
            if abs(design["pins"]["clk"]["x"] - middle) > 2.0:
                misplaced.append("clk is not midway between the middle lanes' clock pins")
    if level == "cls_top":
        for name, pin in design["pins"].items():
            match = re.match(r"(hdr|res)(\d)_(.*)$", name)
            if not match:
                continue
            lane = design["components"].get(f"u_lane{match.group(2)}")
            lane_pin = lef_pins.get("cls_lane", {}).get(f"{match.group(1)}_{match.group(3)}")
            if not lane or not lane_pin:
                misplaced.append(f"{name} has no lane pin to line up with")
                continue
            if abs(lane["x"] + lane_pin[0] - pin["x"]) > PIN_ALIGN_TOLERANCE:
                misplaced.append(f"{name} is not under u_lane{match.group(2)}'s own pin")
    for line in misplaced[:10]:
        print(f"check: pin {line}")
    print(f"check: {len(design['pins'])} pins, {len(misplaced)} off their side")
    if misplaced:
        failures.append(f"pins: {len(misplaced)} pins off their side or place")


def check_layers(level, design, settings, failures):
    expected = EXPECTED_TOP_LAYER[level]
    if settings.get("top_layer") != expected:
        failures.append(f"layers: the settings route up to {settings.get('top_layer')}, not {expected}")
    if not settings.get("signal_layers", "").endswith(expected):
        failures.append(f"layers: signal layers {settings.get('signal_layers')} do not end at {expected}")
    above = sorted(layer for layer in design["layers"] | {pin["layer"] for pin in design["pins"].values()}
                   if layer_number(layer) > layer_number(expected))
    print(f"check: layers in use {sorted(design['layers'], key=layer_number)}, top {expected}")
    if above:
        failures.append(f"layers: wires or pins on {above}, above {expected}")


def check_scan(design, failures):
    driver = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
    for name, pin in design["pins"].items():
        pin_net[("PIN", name)] = pin["net"]
    for (component, pin), net in pin_net.items():
        if component == "PIN":
            continue
        master = design["components"].get(component, {}).get("master", "")
        if pin in ("Y", "GCLK", "QN", "Q", "L", "H") and master:
            driver[net] = component

    def reaches_scan_enable(net, inverted=False, depth=0):
        if depth > 400 or net is None:
            return False
        if pin_net.get(("PIN", "scan_en")) == net:
            return not inverted
        source = driver.get(net)
        if not source:
            return False
        master = design["components"][source]["master"]
        if master.startswith(("INV", "CKINV")):
            inverted = not inverted
        elif not master.startswith("BUF"):
            return False
        return reaches_scan_enable(pin_net.get((source, "A")), inverted, depth + 1)

    plain = []
    open_enable = []
    flops = 0
    for name, component in design["components"].items():
        master = component["master"]
        if re.match(r"(DFF|DHL|DLL)", master):
            plain.append(name)
        elif master.startswith("SDF") or master.startswith("ICG"):
            flops += master.startswith("SDF")
            if not reaches_scan_enable(pin_net.get((name, "SE"))):
                open_enable.append(name)
    print(f"check: {flops} scan flops, {len(plain)} plain flops, {len(open_enable)} test enables off scan_en")
    for name in (plain + open_enable)[:5]:
        print(f"check: {name} is not a scan flop with SE on scan_en")
    if plain:
        failures.append(f"scan: {len(plain)} flops without scan")
    if open_enable:
        failures.append(f"scan: {len(open_enable)} scan flops or clock gates with SE off scan_en")


def main():
    sys.setrecursionlimit(10000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(EXPECTED_TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(platform, "fakeram*.lef"))
    if args.level == "cls_top":
        lefs.append("build/cls_lane/cls_lane.lef")
    for path in lefs:
        if not os.path.exists(path):
            print(f"check: missing {path}")
            return 1

    print(f"check: {args.level} from {args.def_file}")
    settings = read_settings(args.settings)
    sizes, lef_pins = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    failures = []
    check_utilization(design, sizes, settings, failures)
    check_keepouts(design, sizes, settings, failures)
    check_orientation(args.level, design, failures)
    check_pins(args.level, design, lef_pins, failures)
    check_layers(args.level, design, settings, failures)
    check_scan(design, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check: {args.level} {'fails' if failures else 'passes'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
