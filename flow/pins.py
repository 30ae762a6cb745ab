#!/usr/bin/env python3

import argparse
import json
import re
import sys

HORIZONTAL_LAYER = "M4"
VERTICAL_LAYER = "M5"
# the tile fetch's copy table hangs from its north core edge and is 42 um tall
FETCH_TABLE_DEPTH = 1.08 + 42 + 1.0
# the tile fetch's macro columns, as flow/grs_tile_fetch_macros.tcl places them
FETCH_SRAM_WIDTH = 16.72
SITE_WIDTH = 0.054
# M5 tracks, and the partitions' M5 strap pairs of flow/pdn_partition.tcl
M5_OFFSET = 0.012
M5_PITCH = 0.048
STRAP_OFFSET = 1.08
STRAP_PITCH = 4.32
STRAP_PAIR = (0.0, 0.192)
# a track this close to a strap's centre line is taken by the strap
STRAP_CLEARANCE = 0.06 + 0.024 + 0.012
# link pins stay this far inside their macro's sides, and off the clock pin
LINK_INSET = 0.5
CLOCK_CLEARANCE = 1.0


def read_ports(path, top):
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*([^;]+);")
    module = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1].split("(")[0]
                continue
            if module != top:
                continue
            match = declaration.match(line)
            if not match:
                continue
            for name in match.group(5).split(","):
                name = name.strip().lstrip("\\")
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                else:
                    ports.append(name)
    return ports


def take(ports, *patterns):
    """Ports that fit the patterns, in pattern order, bits ascending."""
    chosen = []
    for pattern in patterns:
        regex = re.compile(pattern + r"$")
        fits = [port for port in ports if regex.match(port) and port not in chosen]
        fits.sort(key=lambda port: (re.sub(r"\[\d+\]$", "", port), bit_index(port)))
        chosen += fits
    return chosen


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


def spread(names, start, end):
    """Positions spread evenly over [start, end], pin centres off the ends."""
    if not names:
        return []
    pitch = (end - start) / len(names)
    return [(name, start + pitch * (index + 0.5)) for index, name in enumerate(names)]


def lane_pins(ports, outline):
    width = outline["die"][2]
    height = outline["die"][3]
    pins = []
    # clk in the middle of the south edge, where the H-tree taps it
    clock_x = outline["clock_x"]
    south_west = take(ports, r"scan_in\[\d+\]", r"scan_out\[\d+\]", "test_mode", "scan_en", "rst_n",
                      "link_valid", r"link_kind\[\d+\]", r"link_data\[\d+\]", "link_credit")
    south_east = take(ports, "flow_start", "flow_advance", "flow_ready", r"pix_data\[\d+\]")
    pins += [("S", name, x) for name, x in spread(south_west, 0, clock_x - 1)]
    pins.append(("S", "clk", clock_x))
    pins += [("S", name, x) for name, x in spread(south_east, clock_x + 1, width)]

    # error pins of neighbouring lanes face each other at mid-height
    centre = height / 2
    span = 13 * 0.96
    west = take(ports, "err_in_valid", r"err_in_data\[\d+\]")
    east = take(ports, "err_out_valid", r"err_out_data\[\d+\]")
    pins += [("W", name, y) for name, y in spread(west, centre - span / 2, centre + span / 2)]
    pins += [("E", name, y) for name, y in spread(east, centre - span / 2, centre + span / 2)]
    return pins


def fetch_north_columns(outline):
    """x spans of the macros in the tile fetch's north row, west to east."""
    core = outline["core"]
    spare = core[2] - core[0] - 5 * FETCH_SRAM_WIDTH
    first_channel = int(spare * 3 / 9 / SITE_WIDTH + 1e-6) * SITE_WIDTH
    middle_channel = int(spare * 4 / 9 / SITE_WIDTH + 1e-6) * SITE_WIDTH
    first_bank = core[0] + FETCH_SRAM_WIDTH + first_channel
    starts = [core[0], first_bank, first_bank + FETCH_SRAM_WIDTH,
              first_bank + 2 * FETCH_SRAM_WIDTH + middle_channel, first_bank + 3 * FETCH_SRAM_WIDTH + middle_channel]
    return [(x, x + FETCH_SRAM_WIDTH) for x in starts]


def free_m5_tracks(start, end, core_x):
    """M5 tracks within [start, end] that the strap pairs leave free."""
    tracks = []
    index = int((start - M5_OFFSET) / M5_PITCH) + 1
    while M5_OFFSET + index * M5_PITCH <= end:
        x = M5_OFFSET + index * M5_PITCH
        phase = (x - core_x - STRAP_OFFSET) % STRAP_PITCH
        distances = [min(abs(phase - centre), STRAP_PITCH - abs(phase - centre)) for centre in STRAP_PAIR]
        if min(distances) >= STRAP_CLEARANCE:
            tracks.append(round(x, 3))
        index += 1
    return tracks


def link_windows(outline):
    """The x span that holds each lane's link pins: the four staging banks of
    the north row, west to east, clear of the clock pin. The copy table's
    column stays free."""
    clock_x = outline["clock_x"]
    windows = []
    for start, end in fetch_north_columns(outline)[1:]:
        if start <= clock_x <= end:
            if clock_x - start > end - clock_x:
                end = clock_x - CLOCK_CLEARANCE
            else:
                start = clock_x + CLOCK_CLEARANCE
        windows.append((start + LINK_INSET, end - LINK_INSET))
    return windows


def tile_fetch_pins(ports, outline):
    height = outline["die"][3]
    width = outline["die"][2]
    pins = []
    # Each lane's link pins stand on the north edge over a staging bank of the
    # north row, lane 0 westmost, so that lanes 1 and 2 have theirs under them
    # and lanes 0 and 3 toward them. The wires reach the row channel on M5 over
    # the bank, and the link registers stand on the channel's north side
    # (flow/place.tcl). Every lane reads every bank, so the four senders are
    # kept together in the middle of the channel: with lane 0's pins over the
    # copy table and lane 3's over the east bank, the banks' read data spread
    # along the whole channel and overflowed it.
    clock_x = outline["clock_x"]
    for lane, (start, end) in enumerate(link_windows(outline)):
        links = take(ports, rf"link{lane}_valid", rf"link{lane}_kind\[\d+\]", rf"link{lane}_data\[\d+\]",
                     rf"link{lane}_credit")
        tracks = free_m5_tracks(start, end, outline["core"][0])
        if len(tracks) < len(links):
            sys.exit(f"pins: {len(links)} link{lane} pins, {len(tracks)} free M5 tracks over their macro")
        chosen = [tracks[int((index + 0.5) * len(tracks) / len(links))] for index in range(len(links))]
        pins += [("N", name, x) for name, x in zip(links, chosen)]
    pins.append(("N", "clk", clock_x))

    west = take(ports, "rst_n", "test_mode", "scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]",
                r"cfg_.*", r"sts_.*")
    pins += [("W", name, y) for name, y in spread(west, 2, height - FETCH_TABLE_DEPTH)]

    south = take(ports, r"src_data\[\d+\]", "src_valid", "src_last", "src_first", "src_ready")
    pins += [("S", name, x) for name, x in spread(south, 0, width)]
    return pins


def top_pins(ports, outline, order_file):
    with open(order_file) as order:
        south = [line.strip() for line in order if line.strip()]
    fetch_x = outline["blocks"]["u_tile_fetch"][0]
    core = outline["core"]
    east_start, east_end = outline["band_east"]
    fetch_end = east_start - 12
    pins = []

    # source pins under the tile fetch, exposure pins under the east part, clk between them
    source = [name for name in south if name.startswith("src_")]
    exposure = [name for name in south if name.startswith("exp_")]
    pins += [("S", name, x) for name, x in spread(source, fetch_x, fetch_end)]
    pins.append(("S", "clk", (fetch_end + east_start) / 2))
    pins += [("S", name, x) for name, x in spread(exposure, east_start, east_end)]
    placed_order = [name for _, name, _ in sorted((p for p in pins if p[0] == "S"), key=lambda p: p[2])]
    if placed_order != south:
        sys.exit("pins: the south edge does not follow flow/pin_order_south.txt")

    west = take(ports, "hclk", "hresetn", "hsel", r"haddr\[\d+\]", r"htrans\[\d+\]", "hwrite",
                r"hsize\[\d+\]", r"hwdata\[\d+\]", "hready", "hreadyout", "hresp", r"hrdata\[\d+\]",
                "rst_n", "test_mode", "scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]")
    band_top = core[1] + outline["band_height"]
    pins += [("W", name, y) for name, y in spread(west, core[1], band_top)]
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write a level's pin placement as place_pin commands.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--south-order", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.outline) as source:
        outline = json.load(source)
    ports = read_ports(args.netlist, args.level)
    if args.level == "grs_lane":
        pins = lane_pins(ports, outline)
    elif args.level == "grs_tile_fetch":
        pins = tile_fetch_pins(ports, outline)
    else:
        pins = top_pins(ports, outline, args.south_order)

    names = [name for _, name, _ in pins]
    missing = sorted(set(ports) - set(names))
    unknown = sorted(set(names) - set(ports))
    twice = sorted({name for name in names if names.count(name) > 1})
    if missing or unknown or twice:
        sys.exit(f"pins: not placed {missing[:8]}, no such port {unknown[:8]}, placed twice {twice[:8]}")

    width = outline["die"][2]
    height = outline["die"][3]
    with open(args.tcl, "w") as out:
        out.write("# generated by flow/pins.py\n")
        for edge, name, position in pins:
            if edge in "NS":
                layer = VERTICAL_LAYER
                location = (round(position, 3), 0 if edge == "S" else height)
            else:
                layer = HORIZONTAL_LAYER
                location = (0 if edge == "W" else width, round(position, 3))
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{location[0]} {location[1]}}} -force_to_die_boundary\n")
    print(f"pins: {len(pins)} placed for {args.level}")


if __name__ == "__main__":
    main()
