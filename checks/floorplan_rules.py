#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from readers import (SCAN_FLOP, CheckError, Layout, macros, natural_key, read_lef, report,
                     standard_cells, trace_chains)
from utilization import PLANNED, utilization

PARTITIONS = ("grs_lane", "grs_tile_fetch")
TOP_LAYER = {"grs_lane": 5, "grs_tile_fetch": 5, "grs_top": 7}
LONGEST_CHAIN = 2500
TOLERANCE = 0.001
# the placer puts a macro's pins on the router's tracks, which moves it by
# less than one track pitch from the floorplan's place
TRACK_SNAP = 0.054
SHOWN = 8


class Findings:
    def __init__(self, level):
        self.level = level
        self.passed = True

    def item(self, name, faults, figure=None, limit="0"):
        for fault in faults[:SHOWN]:
            print(f"floorplan_rules: {self.level}: {fault}")
        if len(faults) > SHOWN:
            print(f"floorplan_rules: {self.level}: {len(faults) - SHOWN} more")
        passed = not faults
        self.passed &= report(f"floorplan_rules.{self.level}.{name}", passed,
                              len(faults) if figure is None else figure, limit)


def flow_settings(path):
    settings = {}
    with open(path) as makefile:
        for line in makefile:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def near(a, b):
    return abs(a - b) <= TOLERANCE


# a macro stands flush with an edge when its pins' track snapping is all that
# lies between them; macros_inside keeps it from crossing the edge
def flush(a, b):
    return abs(a - b) <= TRACK_SNAP


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def check_settings(level, settings, layout):
    faults = []
    if level in PLANNED:
        key = {"grs_lane": "LANE_UTILIZATION", "grs_tile_fetch": "FETCH_UTILIZATION"}[level]
        value = settings.get(key)
        if value is None or float(value) != PLANNED[level]:
            faults.append(f"{key} is {value}, the plan gives {PLANNED[level]:g}")
    top = layer_number(settings.get("MAX_ROUTING_LAYER"))
    if top is None or top > TOP_LAYER[level]:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, limit M{TOP_LAYER[level]}")
    ports = sorted(int(index) for index in re.findall(r"^scan_in\[(\d+)\]$", "\n".join(layout.pins), re.M))
    listed = []
    for entry in settings.get("SCAN_CHAINS", "").split():
        clock, _, indices = entry.partition(":")
        listed += [int(index) for index in indices.split(",") if index]
        if clock not in layout.pins:
            faults.append(f"SCAN_CHAINS names clock {clock}, which is no port")
    if level == "grs_top":
        listed += range(16 + 4)
    if sorted(listed) != ports:
        faults.append(f"SCAN_CHAINS and the partitions serve chains {sorted(listed)}, the ports are {ports}")
    return faults


def check_macros_inside(layout, masters, core):
    faults = []
    blocks = sorted(macros(layout, masters), key=natural_key)
    boxes = {}
    for name in blocks:
        entry = layout.components[name]
        if entry["status"] not in ("FIXED", "PLACED", "COVER"):
            faults.append(f"{name} is {entry['status']}")
            continue
        box = layout.footprint(name, masters)
        boxes[name] = box
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or \
                box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            faults.append(f"{name} at {box} is not inside the core {tuple(core)}")
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            if first in boxes and second in boxes and overlaps(boxes[first], boxes[second]):
                faults.append(f"{first} overlaps {second}")
    return faults, boxes


def lane_macro_rules(layout, masters, core, boxes):
    faults = []
    stores = sorted((name for name in boxes if layout.components[name]["master"] == "fakeregfile_128x64"),
                    key=natural_key)
    if len(stores) != 2:
        return [f"{len(stores)} fakeregfile_128x64 placed, the floorplan has two"]
    site = layout.rows[0]["step"]
    middle = int((core[0] + core[2]) / 2 / site) * site
    for name, orient in zip(stores, ("R0", "MY")):
        if layout.components[name]["orient"] != orient:
            faults.append(f"{name} is {layout.components[name]['orient']}, the floorplan has {orient}")
        if not flush(boxes[name][3], core[3]):
            faults.append(f"{name} top at {boxes[name][3]:.3f} is not flush with the north core edge {core[3]:.3f}")
    if not (near(boxes[stores[0]][2], boxes[stores[1]][0]) and abs(boxes[stores[0]][2] - middle) <= site):
        faults.append(f"the row stores do not meet back to back at the core middle {middle:.3f}")
    return faults


def tile_fetch_macro_rules(layout, masters, core, boxes):
    faults = []
    memories = sorted((name for name in boxes if layout.components[name]["master"] == "fakeram_256x64"),
                      key=natural_key)
    tables = [name for name in memories if "table" in name]
    banks = [name for name in memories if name not in tables]
    if len(tables) != 1 or len(banks) != 8:
        return [f"{len(tables)} copy tables and {len(banks)} staging banks placed, the floorplan has 1 and 8"]
    table = tables[0]
    if layout.components[table]["orient"] != "MY":
        faults.append(f"{table} is {layout.components[table]['orient']}, the floorplan has MY")
    if not (flush(boxes[table][0], core[0]) and flush(boxes[table][3], core[3])):
        faults.append(f"{table} is not in the north-west corner of the core")
    for index, name in enumerate(banks):
        column = index % 4
        orient = "MY" if column % 2 else "R0"
        if layout.components[name]["orient"] != orient:
            faults.append(f"{name} is {layout.components[name]['orient']}, the floorplan has {orient}")
        if index < 4 and not flush(boxes[name][3], core[3]):
            faults.append(f"{name} is not flush with the north core edge")
        if index >= 4:
            above = banks[column]
            if not flush(boxes[name][1], core[1]):
                faults.append(f"{name} is not flush with the south core edge")
            if not near(boxes[name][0], boxes[above][0]):
                faults.append(f"{name} does not stand in the column of {above}")

    # columns 2 and 3, and 4 and 5, back to back
    for left, right in ((banks[0], banks[1]), (banks[2], banks[3])):
        if not near(boxes[left][2], boxes[right][0]):
            faults.append(f"{left} and {right} do not stand back to back")
    if not (boxes[table][2] < boxes[banks[0]][0] and boxes[banks[1]][2] < boxes[banks[2]][0]):
        faults.append("the columns are not in the floorplan's order from west to east")
    return faults


def top_macro_rules(layout, masters, core, boxes, outline):
    faults = []
    expected = {}
    for name, (x, y) in outline["blocks"].items():
        master = "grs_tile_fetch" if name == "u_tile_fetch" else "grs_lane"
        expected[name] = (master, x, y, "R0")
    memories = sorted((name for name in boxes if layout.components[name]["master"] == "fakeram_256x128"),
                      key=natural_key)
    if len(memories) != 2:
        faults.append(f"{len(memories)} error row SRAMs placed, the floorplan has two")
    for name, x, orient in zip(memories, outline["sram_x"], ("MY", "R0")):
        expected[name] = ("fakeram_256x128", x, outline["sram_y"], orient)
    for name, (master, x, y, orient) in expected.items():
        entry = layout.components.get(name)
        if entry is None or entry["master"] != master:
            faults.append(f"no {master} {name}")
            continue
        if not (abs(entry["x"] - x) <= TRACK_SNAP and abs(entry["y"] - y) <= TRACK_SNAP):
            faults.append(f"{name} at ({entry['x']:.3f}, {entry['y']:.3f}), the outline has ({x:.3f}, {y:.3f})")
        if entry["orient"] != orient:
            faults.append(f"{name} is {entry['orient']}, the floorplan has {orient}")
    lanes = [name for name in boxes if layout.components[name]["master"] == "grs_lane"]
    faults += [f"{name} is not flush with the north core edge" for name in lanes if not flush(boxes[name][3], core[3])]
    if memories and not flush(boxes[memories[0]][0], core[0]):
        faults.append(f"{memories[0]} is not flush with the west core edge")
    return faults


# the channel between the band and the lanes holds the clock tree's buffers,
# the repeaters of the lane links and the taps of its rows, and no logic
CHANNEL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|BUF|INV|HB)")


def check_keepouts(layout, masters, boxes, band_top, channel_top):
    faults = []
    for name in standard_cells(layout, masters, physical=True):
        if layout.components[name]["x"] is None:
            continue
        box = layout.footprint(name, masters)
        for block, block_box in boxes.items():
            if overlaps(box, block_box):
                faults.append(f"{name} lies on {block}")
        if band_top is None or box[3] <= band_top + TOLERANCE:
            continue
        master = layout.components[name]["master"]
        if box[3] > channel_top + TOLERANCE:
            faults.append(f"{name} lies between the lanes ({box[3]:.3f} > {channel_top:.3f})")
        elif not CHANNEL_CELL.match(master):
            faults.append(f"{name} ({master}) is logic in the channel above the band ({box[3]:.3f} > {band_top:.3f})")
    return faults


def expected_edge(level, port):
    if level == "grs_lane":
        if port.startswith("err_in_"):
            return "W"
        return "E" if port.startswith("err_out_") else "S"
    if level == "grs_tile_fetch":
        if port == "clk":
            return "N"
        if port.startswith("link"):
            return "N"
        return "S" if port.startswith("src_") else "W"
    return None


# tile fetch link pins on the north edge over the north row of macros, each
# lane's pins together, lane 0 westmost, and under its lane where the lane
# stands over the tile fetch
def check_link_pins(layout, boxes, core, lanes_x):
    north = [box for name, box in boxes.items()
             if layout.components[name]["master"] == "fakeram_256x64" and box[1] > (core[1] + core[3]) / 2]
    if not north:
        return ["no macros in the north row"]
    faults = []
    links = {}
    for port, entry in layout.pins.items():
        match = re.match(r"link(\d)_", port)
        if not match:
            continue
        links.setdefault(int(match.group(1)), []).append(entry["x"])
        if entry["layer"] != "M5":
            faults.append(f"pin {port} is on {entry['layer']}, the plan has M5")
        if not any(box[0] - TOLERANCE <= entry["x"] <= box[2] + TOLERANCE for box in north):
            faults.append(f"pin {port} at x {entry['x']:.3f} is over no macro of the north row")
    if sorted(links) != [0, 1, 2, 3]:
        return faults + [f"link pins of lanes {sorted(links)}, the plan has 0 to 3"]
    spans = {lane: (min(xs), max(xs)) for lane, xs in links.items()}
    for lane in range(3):
        if spans[lane][1] >= spans[lane + 1][0]:
            faults.append(f"link{lane}_* pins do not all lie west of link{lane + 1}_*")
    others = [port for port, entry in layout.pins.items() if not port.startswith("link")
              and layout.pin_edge(port) == "N" and entry["x"] is not None]
    for port in others:
        for lane, (start, end) in spans.items():
            if start < layout.pins[port]["x"] < end:
                faults.append(f"pin {port} lies among the link{lane}_* pins")
    for lane, (lane_start, lane_end) in enumerate(lanes_x):
        over_core = lane_start < core[2] and lane_end > core[0]
        if over_core and not (spans[lane][0] < lane_end and spans[lane][1] > lane_start):
            faults.append(f"link{lane}_* pins ({spans[lane][0]:.3f} to {spans[lane][1]:.3f}) do not lie under "
                          f"lane {lane} ({lane_start:.3f} to {lane_end:.3f})")
    return faults


def check_pins(level, layout, south_order, links=None):
    faults = []
    ports = [port for port, entry in layout.pins.items() if entry["direction"] in ("INPUT", "OUTPUT", "INOUT")
             and not port.startswith(("VDD", "VSS"))]
    for port in ports:
        if layout.pins[port]["x"] is None:
            faults.append(f"pin {port} is not placed")
    if faults:
        return faults
    if level != "grs_top":
        for port in ports:
            edge = layout.pin_edge(port)
            if edge != expected_edge(level, port):
                faults.append(f"pin {port} is on the {edge} edge, the plan has {expected_edge(level, port)}")
        if level == "grs_tile_fetch":
            faults += check_link_pins(layout, *links)
        return faults
    south = [port for port in ports if layout.pin_edge(port) == "S"]
    south.sort(key=lambda port: layout.pins[port]["x"])
    if south != south_order:
        wrong = next((index for index, (a, b) in enumerate(zip(south, south_order)) if a != b),
                     min(len(south), len(south_order)))
        faults.append(f"south edge differs from the pin order at position {wrong}: "
                      f"{south[wrong:wrong + 1]} against {south_order[wrong:wrong + 1]}")
    faults += [f"pin {port} is on the {layout.pin_edge(port)} edge, the plan has W"
               for port in ports if port not in south_order and layout.pin_edge(port) != "W"]
    return faults


def check_layers(level, layout):
    used = {}
    for net, layers in layout.net_layers.items():
        for layer in layers:
            if layer_number(layer) is not None:
                used.setdefault(layer_number(layer), net)
    for port, entry in layout.pins.items():
        if layer_number(entry["layer"]) is not None and not port.startswith(("VDD", "VSS")):
            used.setdefault(layer_number(entry["layer"]), f"pin {port}")
    highest = max(used, default=0)
    faults = [f"{what} uses M{layer}" for layer, what in sorted(used.items()) if layer > TOP_LAYER[level]]
    return faults, f"M{highest}" if highest else "none"


def check_scan(layout, masters, chains):
    faults = []
    chained = set()
    for index, chain in sorted(chains.items()):
        if chain["fault"]:
            faults.append(f"chain {index}: {chain['fault']}")
        if len(chain["clocks"]) != 1 or None in chain["clocks"]:
            faults.append(f"chain {index} is clocked by {sorted(map(str, chain['clocks']))}")
        chained.update(chain["flops"])
    loose = [name for name, entry in layout.components.items()
             if SCAN_FLOP.match(entry["master"]) and name not in chained]
    faults += [f"scan flop {name} is in no chain" for name in loose]
    return faults


def judge_level(level, build, masters, south_order, partition_chains):
    findings = Findings(level)
    folder = Path(build) / level
    layout = Layout(folder / "place.def")
    with open(folder / "outline.json") as source:
        outline = json.load(source)
    core = outline["core"]
    settings = {**flow_settings(Path("flow") / "config.mk"), **flow_settings(Path("flow") / f"{level}.mk")}

    if level in PLANNED:
        start = utilization(Layout(folder / "floorplan.def"), masters)
        passed = abs(start - PLANNED[level]) <= 3.0
        findings.item("utilization", [] if passed else [f"floorplan utilization {start:.1f}%"],
                      f"{start:.1f}%", f"{PLANNED[level]:g}+-3%")

    findings.item("settings", check_settings(level, settings, layout))

    faults, boxes = check_macros_inside(layout, masters, core)
    findings.item("macros_inside", faults)

    if level == "grs_lane":
        faults = lane_macro_rules(layout, masters, core, boxes)
    elif level == "grs_tile_fetch":
        faults = tile_fetch_macro_rules(layout, masters, core, boxes)
    else:
        faults = top_macro_rules(layout, masters, core, boxes, outline)
    findings.item("macro_placement", faults)

    band_top = core[1] + outline["band_height"] if level == "grs_top" else None
    channel_top = outline["channel_y"][1] if level == "grs_top" else None
    findings.item("keepouts", check_keepouts(layout, masters, boxes, band_top, channel_top))

    links = (boxes, core, outline["lanes_x"]) if level == "grs_tile_fetch" else None
    findings.item("pin_sides", check_pins(level, layout, south_order, links))

    faults, highest = check_layers(level, layout)
    findings.item("routing_layers", faults, highest, f"M{TOP_LAYER[level]}")

    chains = trace_chains(layout, masters, partition_chains)
    partition_chains[level] = chains
    longest = max((chain["length"] for chain in chains.values()), default=0)
    for index, chain in sorted(chains.items()):
        print(f"floorplan_rules: {level}: chain {index} holds {chain['length']} flops "
              f"on {','.join(sorted(map(str, chain['clocks'])))}")
    findings.item("scan_length", [] if chains and longest <= LONGEST_CHAIN else [f"longest chain {longest}"],
                  longest, LONGEST_CHAIN)
    findings.item("scan_chains", check_scan(layout, masters, chains) if chains else ["no scan_in ports"])
    return findings.passed


def main():
    parser = argparse.ArgumentParser(description="placed layouts and flow settings against the floorplan and scan plan")
    parser.add_argument("--build", default="build", help="folder with a folder for each level")
    parser.add_argument("--levels", nargs="+", default=["grs_lane", "grs_tile_fetch", "grs_top"])
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--south-order", default="flow/pin_order_south.txt")
    args = parser.parse_args()

    with open(args.south_order) as source:
        south_order = [line.strip() for line in source if line.strip()]
    lefs = list(args.lef)
    if "grs_top" in args.levels:
        lefs += [str(Path(args.build) / level / "abstract" / f"{level}.lef") for level in PARTITIONS]

    passed = True
    partition_chains = {}
    try:
        masters = read_lef(lefs)
    except (CheckError, OSError) as error:
        print(f"floorplan_rules: {error}", file=sys.stderr)
        report("floorplan_rules", False, "unread", "-")
        sys.exit(1)
    for level in args.levels:
        if level == "grs_top":
            for partition in PARTITIONS:
                if partition not in partition_chains:
                    try:
                        layout = Layout(Path(args.build) / partition / "place.def")
                        partition_chains[partition] = trace_chains(layout, masters)
                    except (CheckError, OSError) as error:
                        print(f"floorplan_rules: {error}", file=sys.stderr)
        try:
            passed &= judge_level(level, args.build, masters, south_order, partition_chains)
        except (CheckError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
            print(f"floorplan_rules: {level}: {error}", file=sys.stderr)
            passed &= report(f"floorplan_rules.{level}", False, "unread", "-")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
