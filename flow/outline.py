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
MIN_CHANNEL = 14
INGRESS_STRIP = 5.4


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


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

    area = {"cells": 0, "cell_area": 0.0, "macros": {}, "macro_area": 0.0}
    for master, count in masters_of(top).items():
        width, height = sizes[master]
        if "_ASAP7_" in master:
            area["cells"] += count
            area["cell_area"] += count * width * height
        else:
            area["macros"][master] = count
            area["macro_area"] += count * width * height
    area["cell_area"] = round(area["cell_area"], 2)
    area["macro_area"] = round(area["macro_area"], 2)
    return area


def band_height(sram_height):
    return snap_up(sram_height + 2 * BAND_MARGIN, Y_GRID)


def read_outline(path):
    with open(path) as source:
        return json.load(source)


def band_least_width(fetch_width, sizes, channel):
    """The band holds the tile fetch in the middle and, on either side, room
    for the two error row SRAMs, their channel and a channel to the tile fetch."""
    side = 2 * sizes["fakeram_256x128"][0] + SRAM_CHANNEL + 2 * channel
    return fetch_width + 2 * (side + channel) + 2 * TOP_MARGIN


def lane_outline(args, area, sizes):
    core_area = (area["cell_area"] + area["macro_area"]) / (args.utilization / 100)
    band = band_height(sizes["fakeram_256x128"][1])
    channel = args.channel

    def mismatch(width):
        height = 2 * PARTITION_MARGIN + core_area / (width - 2 * PARTITION_MARGIN)
        die_width = 4 * width + 3 * channel + 2 * TOP_MARGIN
        die_height = height + channel + band + 2 * TOP_MARGIN
        return die_width - args.aspect * die_height

    low, high = 10.0, 1000.0
    for _ in range(100):
        middle = (low + high) / 2
        if mismatch(middle) > 0:
            high = middle
        else:
            low = middle
    width = high
    # where the band needs more width than the lanes, the lanes widen to span it
    fetch_width = read_outline(args.fetch_outline)["die"][2]
    band_width = band_least_width(fetch_width, sizes, channel)
    width = snap_up(max(width, (band_width - 3 * channel - 2 * TOP_MARGIN) / 4), X_GRID)
    height = snap_up(2 * PARTITION_MARGIN + core_area / (width - 2 * PARTITION_MARGIN), Y_GRID)
    return width, height, {"band_height": band, "core_area_needed": round(core_area, 1)}


def tile_fetch_outline(args, area, sizes):
    core_area = (area["cell_area"] + area["macro_area"]) / (args.utilization / 100)
    band = band_height(sizes["fakeram_256x128"][1])
    # the top's source ingress lies in a strip of the band under the tile fetch
    height = round(band - INGRESS_STRIP, 4)
    width = snap_up(2 * PARTITION_MARGIN + core_area / (height - 2 * PARTITION_MARGIN), X_GRID)
    # five macro columns and three channels wide enough for taps
    sram_width = sizes["fakeram_256x64"][0]
    width = max(width, snap_up(2 * PARTITION_MARGIN + 5 * sram_width + 3 * MIN_CHANNEL, X_GRID))
    return width, height, {"band_height": band, "core_area_needed": round(core_area, 1)}


def top_outline(args, area, sizes):
    lane_width, lane_height = sizes["grs_lane"]
    fetch_width = sizes["grs_tile_fetch"][0]
    channel = args.channel
    band = band_height(sizes["fakeram_256x128"][1])
    width = snap_up(max(4 * lane_width + 3 * channel + 2 * TOP_MARGIN,
                        band_least_width(fetch_width, sizes, channel)), X_GRID)
    height = snap_up(lane_height + channel + band + 2 * TOP_MARGIN, Y_GRID)
    lane_y = height - TOP_MARGIN - lane_height
    blocks = {}
    for k in range(4):
        blocks[f"u_lane_{k}"] = [round(TOP_MARGIN + k * (lane_width + channel), 4), round(lane_y, 4)]
    # tile fetch centred in the band, above the ingress strip
    fetch_x = snap_up((width - fetch_width) / 2, X_GRID)
    blocks["u_tile_fetch"] = [fetch_x, round(TOP_MARGIN + INGRESS_STRIP, 4)]
    west = [TOP_MARGIN, fetch_x - channel]
    east = [fetch_x + fetch_width + channel, width - TOP_MARGIN]
    sram_height = sizes["fakeram_256x128"][1]
    band_area = (west[1] - west[0] + east[1] - east[0]) * band + fetch_width * INGRESS_STRIP
    band_macro_area = area["macros"].get("fakeram_256x128", 0) * sizes["fakeram_256x128"][0] * sram_height
    extra = {
        "band_height": band,
        "band_west": [round(v, 4) for v in west],
        "band_east": [round(v, 4) for v in east],
        "band_area": round(band_area, 1),
        "band_utilization": round(100 * (area["cell_area"] + band_macro_area) / band_area, 1),
        "blocks": blocks,
        "sram_x": [TOP_MARGIN, snap_up(TOP_MARGIN + sizes["fakeram_256x128"][0] + SRAM_CHANNEL, X_GRID)],
        "sram_y": snap_up(TOP_MARGIN + (band - sram_height) / 2, Y_GRID),
        "aspect": round(width / height, 3),
    }
    return width, height, extra


def main():
    parser = argparse.ArgumentParser(description="Derive a level's outline from its synthesized area.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=60)
    parser.add_argument("--aspect", type=float, default=1.3)
    parser.add_argument("--channel", type=float, default=12)
    parser.add_argument("--fetch-outline", help="the tile fetch's outline, which the lanes' width follows")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    area = netlist_area(args.netlist, sizes, args.level)
    if area["cells"] == 0:
        sys.exit(f"outline: no standard cells of {args.level} found in {args.netlist}")
    derive = {"grs_lane": lane_outline, "grs_tile_fetch": tile_fetch_outline, "grs_top": top_outline}
    width, height, extra = derive[args.level](args, area, sizes)
    margin = TOP_MARGIN if args.level == "grs_top" else PARTITION_MARGIN
    core = [margin, margin, round(width - margin, 4), round(height - margin, 4)]
    outline = {"generated_by": "flow/outline.py", "level": args.level, "die": [0, 0, width, height], "core": core,
               "utilization_target": args.utilization, **area, **extra}
    if args.level != "grs_top":
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        outline["utilization"] = round(100 * (area["cell_area"] + area["macro_area"]) / core_area, 1)

    with open(args.json, "w") as out:
        json.dump(outline, out, indent=2)
        out.write("\n")
    with open(args.tcl, "w") as out:
        out.write("# generated by flow/outline.py\n")
        out.write(f"set die_area {{{' '.join(str(v) for v in outline['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        if args.level == "grs_top":
            out.write(f"set band_top {round(TOP_MARGIN + extra['band_height'], 4)}\n")
            out.write(f"set sram_x {{{' '.join(str(v) for v in extra['sram_x'])}}}\n")
            out.write(f"set sram_y {extra['sram_y']}\n")
            for name, (x, y) in extra["blocks"].items():
                out.write(f"set block_location({name}) {{{x} {y}}}\n")
    print(json.dumps(outline))


if __name__ == "__main__":
    main()
