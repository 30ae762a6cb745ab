#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

# widths snap to sites and M5 tracks, heights to row pairs
X_GRID = 0.432
Y_GRID = 0.54
PARTITION_MARGIN = 1.08
TOP_MARGIN = 2.16
BAND_MARGIN = 5.4
SRAM_CHANNEL = 21.6
MIN_CHANNEL = 11
INGRESS_STRIP = 5.4
AHB_STRIP = 10.8
M6_PITCH = 5.4
# place_macro puts a partition onto the tracks of its pins, on M4 and M5
PIN_TRACK = 0.048
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def netlist_area(path, sizes, top):
    """Cells and macros of the top module, with those of kept modules inside it."""
    modules = {}
    module = None
    instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1].split("(")[0]
                modules[module] = {"masters": {}, "children": {}}
                continue
            match = instance.match(line) if module else None
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            kind = "masters" if match.group(1) in sizes else "children"
            counts = modules[module][kind]
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1

    def masters_of(name):
        total = dict(modules[name]["masters"])
        for child, count in modules[name]["children"].items():
            if child in modules:
                for master, number in masters_of(child).items():
                    total[master] = total.get(master, 0) + count * number
        return total

    area = {"cells": 0, "cell_area": 0.0, "scan_area": 0.0, "macros": {}, "macro_area": 0.0}
    for master, count in masters_of(top).items():
        width, height = sizes[master]
        if "_ASAP7_" in master:
            area["cells"] += count
            area["cell_area"] += count * width * height
            # the floorplan swaps each such flop for its scan twin
            flop = FLOP.match(master)
            if flop:
                twin = sizes[f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"]
                area["scan_area"] += count * (twin[0] * twin[1] - width * height)
        else:
            area["macros"][master] = count
            area["macro_area"] += count * width * height
    area["cell_area"] = round(area["cell_area"], 2)
    area["scan_area"] = round(area["scan_area"], 2)
    area["macro_area"] = round(area["macro_area"], 2)
    return area


def placed_load(area):
    """What the floorplan places before taps: the netlist's cells with the scan
    flops swapped in, and the macros."""
    return area["cell_area"] + area["scan_area"] + area["macro_area"]


def core_needed(load, utilization, sizes, taps):
    """Core area at which the placed load and the taps fill the share asked for.
    Taps stand in every row, one each tap distance and one at the row's end;
    the row's width is taken as the side of a square core."""
    tap_cell, tap_distance = taps
    tap_width = sizes[tap_cell][0]
    share = utilization / 100
    core = load / share
    for _ in range(20):
        tap_share = tap_width * (1 / tap_distance + 1 / math.sqrt(core))
        core = load / (share - tap_share)
    return core


def outline_load(area, frozen):
    """The load that sizes the outline: the frozen RTL's where it is given, so
    that a later RTL change keeps the outline."""
    return frozen if frozen else placed_load(area)


def fetch_offset(die_width, fetch_width, sizes, channel):
    """The tile fetch's x at the top: centred, or as far east as the band's
    west part needs for the error row SRAMs and the bus logic."""
    sram_width = sizes["fakeram_256x128"][0]
    west_part = 2 * sram_width + SRAM_CHANNEL + AHB_STRIP
    centred = (die_width - fetch_width) / 2
    return snap_up(max(centred, TOP_MARGIN + west_part + channel), X_GRID)


def partition_plan(args, sizes):
    """Lane and tile fetch outlines that together give a die of the aspect
    asked for, with the band's top-level logic at the top's utilization."""
    lane = netlist_area(args.lane_netlist, sizes, "grs_lane")
    fetch = netlist_area(args.fetch_netlist, sizes, "grs_tile_fetch")
    taps = (args.tap_cell, args.tap_distance)
    lane_core = core_needed(outline_load(lane, args.lane_frozen_load), args.lane_utilization, sizes, taps)
    fetch_core = core_needed(outline_load(fetch, args.fetch_frozen_load), args.fetch_utilization, sizes, taps)
    sram_width, sram_height = sizes["fakeram_256x128"]
    band_load = args.top_cell_area + 2 * sram_width * sram_height
    channel = args.channel
    # the channel under the lanes is a whole number of row pairs, so that the top's rows fit
    row_channel = snap_down(channel, Y_GRID)
    margin = 2 * PARTITION_MARGIN

    def shape(lane_width):
        lane_height = margin + lane_core / (lane_width - margin)
        die_width = 4 * lane_width + 3 * channel + 2 * TOP_MARGIN
        band = die_width / args.aspect - lane_height - row_channel - 2 * TOP_MARGIN
        fetch_height = band - INGRESS_STRIP
        fetch_width = margin + fetch_core / (fetch_height - margin)
        logic_width = die_width - 2 * TOP_MARGIN - 2 * channel - fetch_width
        band_area = logic_width * band + fetch_width * INGRESS_STRIP
        return lane_height, band, fetch_width, fetch_height, band_area

    # a wider lane gives a wider die and a taller band, so the band's utilization falls
    low, high = 40.0, 200.0
    for _ in range(100):
        middle = (low + high) / 2
        band_area = shape(middle)[4]
        if band_area > 0 and band_load / band_area < args.top_utilization / 100:
            high = middle
        else:
            low = middle
    lane_width = snap_up(high, X_GRID)
    lane_height = snap_up(margin + lane_core / (lane_width - margin), Y_GRID)
    die_width = snap_up(4 * lane_width + 3 * channel + 2 * TOP_MARGIN, X_GRID)
    band = round(round((die_width / args.aspect - lane_height - row_channel - 2 * TOP_MARGIN) / Y_GRID) * Y_GRID, 4)
    fetch_height = round(band - INGRESS_STRIP, 4)
    fetch_width = snap_up(margin + fetch_core / (fetch_height - margin), X_GRID)

    # five macro columns and three channels wide enough for taps, two macros high
    fetch_sram_width, fetch_sram_height = sizes["fakeram_256x64"]
    if fetch_width < margin + 5 * fetch_sram_width + 3 * MIN_CHANNEL:
        sys.exit(f"outline: tile fetch {fetch_width} um wide, too narrow for its macro columns")
    if fetch_height < margin + 2 * fetch_sram_height + BAND_MARGIN:
        sys.exit(f"outline: tile fetch {fetch_height} um high, too low for its macro columns")
    if band < sram_height + 2 * BAND_MARGIN:
        sys.exit(f"outline: band {band} um high, too low for the error row SRAMs")
    # the H-tree root stands over the tile fetch's clock pin at the die's centre
    fetch_x = fetch_offset(die_width, fetch_width, sizes, channel)
    lanes_over_fetch = [[round(TOP_MARGIN + k * (lane_width + channel) - fetch_x, 4),
                         round(TOP_MARGIN + k * (lane_width + channel) + lane_width - fetch_x, 4)] for k in range(4)]
    return {
        "grs_lane": (lane_width, lane_height, lane),
        "grs_tile_fetch": (fetch_width, fetch_height, fetch),
        "band_height": band,
        "clock_x": {"grs_lane": round(lane_width / 2, 4), "grs_tile_fetch": round(die_width / 2 - fetch_x, 4)},
        "lanes_over_fetch": lanes_over_fetch,
    }


def partition_outline(args, sizes):
    plan = partition_plan(args, sizes)
    width, height, area = plan[args.level]
    utilization = args.lane_utilization if args.level == "grs_lane" else args.fetch_utilization
    frozen = args.lane_frozen_load if args.level == "grs_lane" else args.fetch_frozen_load
    core_area = core_needed(outline_load(area, frozen), utilization, sizes, (args.tap_cell, args.tap_distance))
    extra = {"band_height": plan["band_height"], "core_area_needed": round(core_area, 1),
             "clock_x": plan["clock_x"][args.level]}
    # where the lanes stand at the top, in the tile fetch's own x, for its link pins
    if args.level == "grs_tile_fetch":
        extra["lanes_x"] = plan["lanes_over_fetch"]
    return width, height, area, extra


def top_outline(args, area, sizes):
    lane_width, lane_height = sizes["grs_lane"]
    fetch_width, fetch_height = sizes["grs_tile_fetch"]
    channel = args.channel
    band = round(fetch_height + INGRESS_STRIP, 4)
    width = snap_up(4 * lane_width + 3 * channel + 2 * TOP_MARGIN, X_GRID)
    height = round(lane_height + snap_down(channel, Y_GRID) + band + 2 * TOP_MARGIN, 4)
    lane_y = snap_down(height - TOP_MARGIN - lane_height, PIN_TRACK)
    blocks = {}
    for k in range(4):
        blocks[f"u_lane_{k}"] = [round(TOP_MARGIN + k * (lane_width + channel), 4), lane_y]
    # tile fetch above the ingress strip, east of the error row SRAMs and bus logic
    fetch_x = fetch_offset(width, fetch_width, sizes, channel)
    blocks["u_tile_fetch"] = [fetch_x, snap_up(TOP_MARGIN + INGRESS_STRIP, PIN_TRACK)]
    west = [TOP_MARGIN, round(fetch_x - channel, 4)]
    east = [round(fetch_x + fetch_width + channel, 4), round(width - TOP_MARGIN, 4)]
    sram_width, sram_height = sizes["fakeram_256x128"]
    band_area = (west[1] - west[0] + east[1] - east[0]) * band + fetch_width * INGRESS_STRIP
    band_macro_area = area["macros"].get("fakeram_256x128", 0) * sram_width * sram_height
    extra = {
        "band_height": band,
        "band_west": west,
        "band_east": east,
        "band_area": round(band_area, 1),
        "band_utilization": round(100 * (area["cell_area"] + band_macro_area) / band_area, 1),
        "blocks": blocks,
        "sram_x": [TOP_MARGIN, snap_up(TOP_MARGIN + sram_width + SRAM_CHANNEL, X_GRID)],
        "sram_y": snap_up(TOP_MARGIN + (band - sram_height) / 2, Y_GRID),
        "aspect": round(width / height, 4),
        "channel_y": [round(TOP_MARGIN + band, 4), lane_y],
        # M6 straps midway between rows of partition pins, none along the band's top
        "m6_offset": round((band + M6_PITCH / 2) % M6_PITCH, 4),
        "clock_x": round(width / 2, 4),
    }
    if abs(extra["aspect"] - args.aspect) > 0.01:
        sys.exit(f"outline: the die is {extra['aspect']}:1, not {args.aspect}:1")
    return width, height, extra


def main():
    parser = argparse.ArgumentParser(description="Derive a level's outline from the synthesized areas.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the partitions' joint outline")
    parser.add_argument("--fetch-netlist", help="the tile fetch's netlist, for the partitions' joint outline")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-utilization", type=float, default=62)
    parser.add_argument("--fetch-utilization", type=float, default=61)
    parser.add_argument("--top-utilization", type=float, default=45,
                        help="cells and SRAMs of the top over the band beside the tile fetch, percent")
    parser.add_argument("--top-cell-area", type=float, default=3500,
                        help="the top's own cell area in um2, which the top's outline checks")
    parser.add_argument("--lane-frozen-load", type=float, help="the lane's placed load at the RTL freeze, um2")
    parser.add_argument("--fetch-frozen-load", type=float, help="the tile fetch's placed load at the RTL freeze, um2")
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--tap-distance", type=float, default=25, help="um")
    parser.add_argument("--aspect", type=float, default=1.3)
    parser.add_argument("--channel", type=float, default=12)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    if args.level == "grs_top":
        area = netlist_area(args.netlist, sizes, args.level)
        width, height, extra = top_outline(args, area, sizes)
        utilization = args.top_utilization
    else:
        width, height, area, extra = partition_outline(args, sizes)
        utilization = args.lane_utilization if args.level == "grs_lane" else args.fetch_utilization
    if area["cells"] == 0:
        sys.exit(f"outline: no standard cells of {args.level} found in {args.netlist}")
    margin = TOP_MARGIN if args.level == "grs_top" else PARTITION_MARGIN
    core = [margin, margin, round(width - margin, 4), round(height - margin, 4)]
    outline = {"generated_by": "flow/outline.py", "level": args.level, "die": [0, 0, width, height], "core": core,
               "utilization_target": utilization, **area, **extra}
    if args.level != "grs_top":
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        outline["utilization"] = round(100 * placed_load(area) / core_area, 1)
        outline["utilization_synthesized"] = round(100 * (area["cell_area"] + area["macro_area"]) / core_area, 1)
    elif abs(outline["band_utilization"] - args.top_utilization) > 5:
        print(f"Warning: the band is {outline['band_utilization']}% full against {args.top_utilization}%; "
              f"set the top's cell area to {area['cell_area']}", file=sys.stderr)

    with open(args.json, "w") as out:
        json.dump(outline, out, indent=2)
        out.write("\n")
    with open(args.tcl, "w") as out:
        out.write("# generated by flow/outline.py\n")
        out.write(f"set die_area {{{' '.join(str(v) for v in outline['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        if args.level == "grs_top":
            out.write(f"set band_top {round(TOP_MARGIN + extra['band_height'], 4)}\n")
            out.write(f"set channel_top {extra['channel_y'][1]}\n")
            out.write(f"set m6_offset {extra['m6_offset']}\n")
            out.write(f"set sram_x {{{' '.join(str(v) for v in extra['sram_x'])}}}\n")
            out.write(f"set sram_y {extra['sram_y']}\n")
            for name, (x, y) in extra["blocks"].items():
                out.write(f"set block_location({name}) {{{x} {y}}}\n")
    print(json.dumps(outline))


if __name__ == "__main__":
    main()
