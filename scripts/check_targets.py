#!/usr/bin/env python3
"""Layout targets outside the sign-off run."""

import argparse
import glob
import os
import re
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

# Utilization is cells and memories over the core, as the plan sizes the lane.
# The plan gives no tolerance. Its repair allowance, about 10% of 9,300 um2,
# is 2.7 points of the core, so either way by up to the floorplan check's 3.
UTILIZATION_TARGET = 63.0
UTILIZATION_TOLERANCE = floorplan.UTILIZATION_TOLERANCE

# Aspects as the plan gives them, to two decimals
ASPECT_TARGET = {"cls_lane": 1.15, "cls_top": 2.87}

CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 35.0
SPARE_SHARE = 2.0

# Reach of the spare clusters. Spares at 2% of the plan's cell area, in
# clusters of 1.283 um2, tile the free core on an even grid of this pitch
# (145 clusters on 17,900 um2 in the lane, 335 on 58,600 um2 at the top,
# whose cells take 21,500 um2 at the plan's 77%). A perfect grid reaches
# every point within 0.71 pitch, and the bound allows the whole pitch.
SPARE_REACH = {"cls_lane": 11.0, "cls_top": 13.0}
SAMPLE_STEP = 1.0

PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
BANK_MEMORIES = ("fakeram_256x128", "fakeram_256x64")
NORTH_PINS = r"(req|rsp|crd)_"
WEST_PINS = r"(ring_clk|rst_n|ring_rst_n|ring_.*|scan_.*)$"
BAND_LOGIC = r"g_bank\[|g_lane\[\d\]\.(u_merge|u_req_|g_parity)"
BAND_REGIONS = r"(merge|copy|west|east|bank)\d"
REPEATERS = r"(BUF|INV|CKINV|HB)"

results = []
pending = set()
PENDING_KEYS = {
    "utilization": "partition_utilization",
    "partition aspect": "partition_aspect",
    "top aspect": "top_aspect",
    "channels": "channel_widths",
    "pin sides": "pin_sides",
    "lane order": "lane_order",
    "SLVT share": "slvt_share",
    "spare share": "spare_share",
    "spare spread": "spare_spread",
    "routing layers": "routing_layers",
}


def plural(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def read_pending(path):
    keys = set()
    with open(path) as lines:
        for line in lines:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def report(name, passed, text, runs=True):
    key = PENDING_KEYS[name]
    if passed:
        print(f"PASS {name}: {text}")
    elif runs and key in pending:
        print(f"OPEN {name}: {text} (listed as {key} in signoff/pending)")
        passed = True
    else:
        print(f"FAIL {name}: {text}")
    results.append(passed)


def cannot_run(name, reason):
    report(name, False, f"cannot run, {reason}", runs=False)


def read_via_layers(tech_lefs):
    layers = {}
    for path in tech_lefs:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    layers[via] = set()
                elif via and words[:1] == ["LAYER"] and re.fullmatch(r"M\d+", words[1]):
                    layers[via].add(words[1])
                elif via and words == ["END", via]:
                    via = None
    return layers


def read_routed_def(path, via_layers):
    wires = set()
    routed = 0
    section = None
    net_layers = set()
    net_use = "SIGNAL"

    # Strip the nets before the floorplan check reads the rest whole, because
    # a routed top can take hundreds of MB.
    with open(path) as handle, tempfile.NamedTemporaryFile("w", suffix=".def") as placement:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("VIAS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "VIAS" and words[0] == "-":
                via_layers[words[1]] = set(re.findall(r"\b(M\d+)\b", line))
            if section == "NETS":
                if words[0] == "-":
                    net_layers, net_use = set(), "SIGNAL"
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                        net_layers.add(words[index + 1])
                    elif word == "USE":
                        net_use = words[index + 1]
                net_layers.update(layer for word in words for layer in via_layers.get(word, ()))
                if line.rstrip().endswith(";") and net_layers and net_use not in ("POWER", "GROUND"):
                    wires |= net_layers
                    routed += 1
                    net_layers = set()
            elif section is None:
                placement.write(line)
        placement.flush()
        design = floorplan.read_def(placement.name)
    return design, wires, routed


def core_box(design):
    units = design["units"]
    rows = design["rows"]
    return (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[0] + row[2] * row[4] for row in rows) / units, max(row[1] for row in rows) / units + 0.27)


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union_area(boxes, clip):
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    ys = sorted({y for b in boxes for y in (b[1], b[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def check_utilization(cells, tap_area, macros, core, halo):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    cell_area = sum(cell["area"] for cell in cells.values()) + tap_area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    free = core_area - union_area([grown(b, halo) for b in macros.values()], core)
    report("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core in cells, taps and memories, target {UTILIZATION_TARGET:.0f}% "
           f"within {UTILIZATION_TOLERANCE:.0f} points either way "
           f"(cells fill {100.0 * cell_area / free:.1f}% of the {free:.0f} um2 free of memories and halos)")


def check_aspect(name, target, width, height):
    aspect = width / height
    report(name, round(aspect, 2) == target, f"{width:.3f} x {height:.3f} um, aspect {aspect:.3f}, plan {target:.2f}")


def check_channels(design, macros, regions):
    """Widest channel between the lanes, and from the lanes to the band's lowest logic cell. The band's logic is
    every cell whose name places it in a merge, a branch stage or a bank, and where the layout run listed its
    placement regions, every cell that those regions held (the regions' combinational cells have no names of
    their own). Buffers and inverters are repeaters, which the plan allows in the channel: they are counted,
    not measured."""
    lanes = sorted(macros[name] for name, part in design["components"].items() if part["master"] == "cls_lane")
    held = {name for group, name in regions if re.match(BAND_REGIONS, group)}
    band = [(part["y"], part["master"]) for name, part in design["components"].items()
            if (re.match(BAND_LOGIC, name.replace("\\", "")) or name.replace("\\", "") in held)
            and part["master"] not in BANK_MEMORIES]
    logic = [y for y, master in band if not re.match(REPEATERS, master)]
    if len(lanes) != 4 or not logic:
        cannot_run("channels", f"{len(lanes)} lanes and {len(logic)} logic cells of the band placed")
        return
    between = [right[0] - left[2] for left, right in zip(lanes, lanes[1:])]
    lanes_top = max(box[3] for box in lanes)
    below_band = min(logic) - lanes_top
    repeaters = sum(1 for y, master in band if re.match(REPEATERS, master) and y < min(logic))
    widest = max(between + [below_band])
    report("channels", widest <= CHANNEL_LIMIT,
           f"between lanes {', '.join(f'{gap:.3f}' for gap in between)} um, lanes to the band's lowest logic cell "
           f"{below_band:.3f} um ({plural(repeaters, 'repeater')} of the band below it), at most {CHANNEL_LIMIT:.0f} um")


def read_regions(path):
    """Pairs of region and cell name from a layout run's list, names without escapes"""
    pairs = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: not a region and a cell name: {line.strip()}")
            pairs.append((words[0], words[1].replace("\\", "")))
    return pairs


def check_pin_sides(level, design):
    misplaced = []
    checked = 0
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        edge = floorplan.pin_edge(pin, design["die"])
        wanted = None
        if level == "cls_lane" and re.match(r"(hdr|res)_", name):
            wanted = "south"
        elif level == "cls_lane" and re.match(NORTH_PINS, name):
            wanted = "north"
        elif level == "cls_top" and (re.match(r"(hdr|res)\d_", name) or name == "clk"):
            wanted = "south"
        elif level == "cls_top" and re.match(WEST_PINS, name):
            wanted = "west"
        checked += wanted is not None
        if wanted and edge != wanted:
            misplaced.append(f"{name} {edge}")
    sides = "header and result south, banks north" if level == "cls_lane" else "links and clk south, ring, ring clock, resets and scan west"
    report("pin sides", not misplaced,
           f"{len(misplaced)} of {checked} pins off their edge ({sides})"
           + (f", first {misplaced[0]}" if misplaced else ""))


def check_lane_order(design, lef_pins):
    lane_pins = lef_pins.get("cls_lane", {})
    links = {lane: [] for lane in range(4)}
    astray = []
    for name, pin in design["pins"].items():
        match = re.match(r"(hdr|res)(\d)_(.*)$", name)
        if not match:
            continue
        lane = int(match.group(2))
        part = design["components"].get(f"u_lane{lane}")
        own = lane_pins.get(f"{match.group(1)}_{match.group(3)}")
        links.setdefault(lane, []).append(pin["x"])
        if not part or not own or part["orient"] != "N" or \
                abs(part["x"] + own[0] - pin["x"]) > floorplan.PIN_ALIGN_TOLERANCE:
            astray.append(name)
    if not all(links.get(lane) for lane in range(4)):
        cannot_run("lane order", "a lane has no link pins")
        return
    lanes = sorted((part["x"], name) for name, part in design["components"].items() if part["master"] == "cls_lane")
    order = [name.removeprefix("u_lane") for x, name in lanes]
    ordered = order == ["0", "1", "2", "3"] and all(max(links[lane]) < min(links[lane + 1]) for lane in range(3))
    report("lane order", ordered and not astray,
           f"lanes {' '.join(order)} and their link pins {'in' if ordered else 'out of'} order from the west, "
           f"{plural(len(astray), 'link pin')} off their lane's own pin"
           + (f", first {astray[0]}" if astray else ""))


def check_slvt(cells):
    if not cells:
        cannot_run("SLVT share", "no standard cells")
        return
    slvt = [cell for cell in cells.values() if cell["vt"] == "SL"]
    share = 100.0 * len(slvt) / len(cells)
    by_area = 100.0 * sum(cell["area"] for cell in slvt) / sum(cell["area"] for cell in cells.values())
    report("SLVT share", share <= SLVT_LIMIT,
           f"{share:.1f}% of {plural(len(cells), 'cell')} ({by_area:.1f}% of their area), at most {SLVT_LIMIT:.0f}%")


def check_spares(level, cells, macros, core, halo):
    total = sum(cell["area"] for cell in cells.values())
    clusters = {}
    for name, cell in cells.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append(cell)
    spare = sum(cell["area"] for members in clusters.values() for cell in members)
    share = 100.0 * spare / total if total else 0.0
    report("spare share", share >= SPARE_SHARE,
           f"{share:.2f}% of {total:.1f} um2 of cells in {plural(len(clusters), 'cluster')}, at least {SPARE_SHARE:.0f}%")

    # Sample the core outside the memories, lanes and their halos
    if not clusters:
        cannot_run("spare spread", "no spare clusters")
        return
    xs = numpy.arange(core[0] + SAMPLE_STEP / 2, core[2], SAMPLE_STEP)
    ys = numpy.arange(core[1] + SAMPLE_STEP / 2, core[3], SAMPLE_STEP)
    grid_x, grid_y = (axis.ravel() for axis in numpy.meshgrid(xs, ys))
    free = numpy.ones(grid_x.shape, bool)
    for box in macros.values():
        x0, y0, x1, y1 = grown(box, halo)
        free &= ~((grid_x > x0) & (grid_x < x1) & (grid_y > y0) & (grid_y < y1))
    points = numpy.column_stack((grid_x[free], grid_y[free]))
    if not len(points):
        cannot_run("spare spread", "no free core")
        return

    # Find each sample's nearest cluster centre
    centres = numpy.array([(sum(c["cx"] for c in members) / len(members), sum(c["cy"] for c in members) / len(members))
                           for members in clusters.values()])
    nearest = numpy.concatenate([numpy.sqrt(((chunk[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
                                 for chunk in numpy.array_split(points, max(1, len(points) // 4096))])
    reach = SPARE_REACH[level]
    far = nearest > reach
    worst = points[nearest.argmax()]
    report("spare spread", not far.any(),
           f"farthest point ({worst[0]:.0f}, {worst[1]:.0f}) is {nearest.max():.1f} um from a cluster, "
           f"{100.0 * far.mean():.1f}% of the free core beyond {reach:.0f} um")


def check_layers(level, wires, routed):
    top = floorplan.EXPECTED_TOP_LAYER[level]
    if not routed:
        cannot_run("routing layers", "the DEF has no signal wires")
        return
    used = sorted(wires, key=floorplan.layer_number)
    above = [layer for layer in used if floorplan.layer_number(layer) > floorplan.layer_number(top)]
    report("routing layers", not above,
           f"{' '.join(used)} used by {plural(routed, 'routed net')}, only M1 to {top} allowed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(floorplan.EXPECTED_TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "."), "platforms", "asap7", "lef"))
    parser.add_argument("--lane-lef", default="build/cls_lane/cls_lane.lef")
    parser.add_argument("--settings", help="flow settings of the level, flow/LEVEL.tcl by default")
    parser.add_argument("--regions", help="the layout run's list of placement regions and their cells (top)")
    parser.add_argument("--pending", default="signoff/pending",
                        help="list of open items; a miss listed there by its key is reported as open")
    args = parser.parse_args()
    try:
        pending.update(read_pending(args.pending))
    except OSError as error:
        print(f"FAIL inputs: {error}")
        return 1

    # Find the kit's views and the level's settings
    lefs = glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(args.lef_dir, "fakeram*.lef"))
    tech = glob.glob(os.path.join(args.lef_dir, "asap7_tech_*.lef"))
    if args.level == "cls_top":
        lefs.append(args.lane_lef)
    settings_path = args.settings or f"flow/{args.level}.tcl"
    missing = [path for path in lefs + tech + [args.def_file, settings_path] if not os.path.exists(path)]
    if not tech or not lefs or missing:
        print(f"FAIL inputs: cannot read {' '.join(missing) or args.lef_dir}")
        return 1

    print(f"targets: {args.level} from {args.def_file}")
    sizes, lef_pins = floorplan.read_lef_sizes(lefs)
    design, wires, routed = read_routed_def(args.def_file, read_via_layers(tech))
    halo = float(floorplan.read_settings(settings_path)["macro_halo"])
    if not design["rows"]:
        print("FAIL inputs: the DEF has no rows")
        return 1
    print(f"targets: {len(design['components'])} instances, {len(design['pins'])} pins, {routed} routed nets")

    # Sort the instances into macros and standard cells
    unknown = sorted({part["master"] for part in design["components"].values() if part["master"] not in sizes})
    if unknown:
        print(f"FAIL inputs: no LEF size for {' '.join(unknown[:5])}")
        return 1
    macros = floorplan.macro_boxes(design, sizes)
    cells = {}
    tap_area = 0.0
    for name, part in design["components"].items():
        vt = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", part["master"])
        width, height = floorplan.oriented_width(sizes[part["master"]], part["orient"])
        if part["master"].startswith("TAPCELL"):
            tap_area += width * height
        if name in macros or not vt or part["master"].startswith(PHYSICAL_CELLS):
            continue
        cells[name] = {"vt": vt.group(1), "area": width * height,
                       "cx": part["x"] + width / 2, "cy": part["y"] + height / 2}
    core = core_box(design)
    die = design["die"]

    # Check the targets of the level
    if args.level == "cls_lane":
        check_utilization(cells, tap_area, macros, core, halo)
        check_aspect("partition aspect", ASPECT_TARGET["cls_lane"], die[2] - die[0], die[3] - die[1])
        check_pin_sides(args.level, design)
    else:
        check_aspect("top aspect", ASPECT_TARGET["cls_top"], die[2] - die[0], die[3] - die[1])
        try:
            regions = read_regions(args.regions) if args.regions else []
        except (OSError, ValueError) as error:
            print(f"FAIL inputs: {error}")
            return 1
        check_channels(design, macros, regions)
        check_pin_sides(args.level, design)
        check_lane_order(design, lef_pins)
    check_slvt(cells)
    check_spares(args.level, cells, macros, core, halo)
    check_layers(args.level, wires, routed)

    failed = results.count(False)
    print(f"targets: {args.level} {failed} of {len(results)} checks fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
