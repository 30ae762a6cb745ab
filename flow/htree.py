#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PARTITION_CLOCK = "clk"
NDR_WIDTH = 0.16
NDR_SPACING = 0.144
# Longest wire of the feed from the clk pin's buffer to the root. The sign-off
# extraction reads the feed at M6's and M7's least width, about 12 ohm/um: an
# unbroken feed of 215 um put 119 ps on the root's input at SS, of which the
# wire gave about 109 ps. That part grows with the square of the length, so
# wires of 80 um or less leave it under 16 ps.
FEED_SEGMENT = 80.0

LANES = ["u_lane_0", "u_lane_1", "u_lane_2", "u_lane_3"]
FETCH = "u_tile_fetch"
TAPS = LANES + [FETCH]


def snap(value, grid, origin=0.0):
    return round(origin + round((value - origin) / grid) * grid, 4)


def lef_pin_centre(path, pin):
    """Centre of a pin's first shape in a block's LEF, and the block's size."""
    size = None
    centre = None
    in_pin = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:2] == ["PIN", pin]:
                in_pin = True
            elif in_pin and words[:1] == ["RECT"] and centre is None:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif in_pin and words[:2] == ["END", pin]:
                in_pin = False
    if centre is None or size is None:
        sys.exit(f"htree: no pin {pin} or no size in {path}")
    return centre, size


def def_pin_location(path, pin):
    units = 1000
    with open(path) as source:
        text = source.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    match = re.search(r"- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pins, re.S)
    if not match:
        sys.exit(f"htree: no placed pin {pin} in {path}")
    return int(match.group(1)) / units, int(match.group(2)) / units


def feed_repeaters(start, root, core_y):
    """Repeaters at equal steps along the feed's path: north from the clk pin's
    buffer to the branch row, then along that row to the root. Each stands on
    a row; one that falls on the northward leg is snapped to the row grid."""
    rise = root[1] - start[1]
    run = root[0] - start[0]
    length = abs(rise) + abs(run)
    count = math.ceil(length / FEED_SEGMENT) - 1
    repeaters = {}
    for index in range(count):
        distance = length * (index + 1) / (count + 1)
        if distance <= abs(rise):
            place = (start[0], snap(start[1] + math.copysign(distance, rise), ROW_HEIGHT, core_y))
        else:
            place = (round(start[0] + math.copysign(distance - abs(rise), run), 4), root[1])
        repeaters[f"htree_repeat_{index}"] = place
    return repeaters


def plan(args):
    with open(args.outline) as source:
        outline = json.load(source)
    blocks = outline["blocks"]
    lefs = {}
    for path in args.lef:
        name = re.sub(r"\.lef$", "", path.split("/")[-1])
        lefs[name] = path
    lane_pin, _ = lef_pin_centre(lefs["grs_lane"], PARTITION_CLOCK)
    fetch_pin, fetch_size = lef_pin_centre(lefs["grs_tile_fetch"], PARTITION_CLOCK)

    taps = {}
    for name in LANES:
        x, y = blocks[name]
        taps[name] = (x + lane_pin[0], y + lane_pin[1])
    x, y = blocks[FETCH]
    taps[FETCH] = (x + fetch_pin[0], y + fetch_pin[1])

    core_y = outline["core"][1]
    fetch_top = blocks[FETCH][1] + fetch_size[1]
    lane_bottom = outline["channel_y"][1]
    root_x = (taps["u_lane_1"][0] + taps["u_lane_2"][0]) / 2
    west_x = (taps["u_lane_0"][0] + taps["u_lane_1"][0]) / 2
    east_x = (taps["u_lane_2"][0] + taps["u_lane_3"][0]) / 2

    # The fetch branch buffer stands beside the west branch buffer, so its first
    # wire is as long as the lane branches'. Its second wire runs back to the
    # pin below the root. The branch row is set so that this wire is as long as
    # each lane branch's pair of wires: h + (y - fetch_top) = h + 2 (lane_bottom - y).
    branch_y = (2 * lane_bottom + fetch_top) / 3
    branch_y = snap(branch_y, ROW_HEIGHT, core_y)
    lower_y = round(branch_y - 2 * ROW_HEIGHT, 4)

    clock_pin = def_pin_location(args.def_file, "clk")
    spacing = 2.16
    feed_start = (clock_pin[0], core_y + 2 * ROW_HEIGHT)
    repeaters = feed_repeaters(feed_start, (root_x, branch_y), core_y)
    buffers = {"htree_input": feed_start}
    buffers.update(repeaters)
    buffers.update({
        "htree_root": (root_x, branch_y),
        "htree_drive_west": (root_x - spacing, branch_y),
        "htree_drive_east": (root_x + spacing, branch_y),
        "htree_drive_fetch": (root_x - spacing, lower_y),
        "htree_drive_top": (root_x + spacing, lower_y),
        "htree_west": (west_x, branch_y),
        "htree_east": (east_x, branch_y),
        "htree_fetch": (west_x, lower_y),
    })
    feed_chain = ["htree_input"] + list(repeaters) + ["htree_root"]
    nets = []
    for index, (driver, load) in enumerate(zip(feed_chain, feed_chain[1:])):
        nets.append(("htree_feed" if index == 0 else f"htree_feed_{index}", driver, [load], []))
    nets += [
        ("htree_trunk", "htree_root", ["htree_drive_west", "htree_drive_east", "htree_drive_fetch", "htree_drive_top"], []),
        ("htree_west_feed", "htree_drive_west", ["htree_west"], []),
        ("htree_east_feed", "htree_drive_east", ["htree_east"], []),
        ("htree_fetch_feed", "htree_drive_fetch", ["htree_fetch"], []),
        ("htree_west_taps", "htree_west", [], ["u_lane_0", "u_lane_1"]),
        ("htree_east_taps", "htree_east", [], ["u_lane_2", "u_lane_3"]),
        ("htree_fetch_tap", "htree_fetch", [], [FETCH]),
    ]
    return {"buffers": buffers, "nets": nets, "taps": taps, "root": (root_x, branch_y)}


def write_tcl(args, tree):
    lines = ["# generated by flow/htree.py", ""]
    lines += [
        "# place a buffer of the tree on the row at y, orientated as the row",
        "proc htree_place { name master x y } {",
        "  set block [ord::get_db_block]",
        "  set dbu [$block getDefUnits]",
        "  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]",
        "  set width [[$inst getMaster] getWidth]",
        "  set site [expr { round(%g * $dbu) }]" % SITE_WIDTH,
        "  set x [expr { (round($x * $dbu) - $width / 2) / $site * $site }]",
        "  set y [expr { round($y * $dbu) }]",
        "  set on_row 0",
        "  foreach row [$block getRows] {",
        "    set box [$row getBBox]",
        "    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width } {",
        "      $inst setOrient [$row getOrient]",
        "      set x [expr { [$box xMin] + ($x - [$box xMin]) / $site * $site }]",
        "      set on_row 1",
        "    }",
        "  }",
        "  if { !$on_row } {",
        "    error \"htree: no row holds $name at $x $y\"",
        "  }",
        "  # step clear of the taps and the buffers placed before, which legalization does not move",
        "  set stepped 1",
        "  while { $stepped } {",
        "    set stepped 0",
        "    foreach other [$block getInsts] {",
        "      if { $other eq $inst || ![$other isFixed] || [[$other getMaster] isBlock] } { continue }",
        "      set box [$other getBBox]",
        "      if { [$box yMin] != $y || [$box xMax] <= $x || [$box xMin] >= $x + $width } { continue }",
        "      if { 2 * $x + $width < [$box xMin] + [$box xMax] } {",
        "        set x [expr { [$box xMin] - $width }]",
        "      } else {",
        "        set x [$box xMax]",
        "      }",
        "      set stepped 1",
        "    }",
        "  }",
        "  $inst setLocation $x $y",
        "  $inst setPlacementStatus FIRM",
        "  return $inst",
        "}",
        "",
        "set htree_block [ord::get_db_block]",
        "",
        "# every load of clk but the partitions goes to the top's own tree",
        "set htree_source [clock_load_net clk]",
        "set htree_top_loads {}",
        "foreach iterm [$htree_source getITerms] {",
        "  if { [$iterm isInputSignal] } {",
        "    lappend htree_top_loads $iterm",
        "    $iterm disconnect",
        "  }",
        "}",
        "",
        "# buffers",
    ]
    for name, (x, y) in tree["buffers"].items():
        lines.append(f"htree_place {name} {args.buffer} {x:.4f} {y:.4f}")
    lines += ["", "# nets"]
    lines.append("[[$htree_block findInst htree_input] findITerm A] connect $htree_source")
    for net, driver, buffers, blocks in tree["nets"]:
        lines.append(f"set net [odb::dbNet_create $htree_block {net}]")
        lines.append("$net setSigType CLOCK")
        lines.append(f"[[$htree_block findInst {driver}] findITerm Y] connect $net")
        for load in buffers:
            lines.append(f"[[$htree_block findInst {load}] findITerm A] connect $net")
        for load in blocks:
            lines.append(f"[[$htree_block findInst {load}] findITerm {PARTITION_CLOCK}] connect $net")
    lines += [
        "set htree_top_net [odb::dbNet_create $htree_block htree_top]",
        "$htree_top_net setSigType CLOCK",
        "[[$htree_block findInst htree_drive_top] findITerm Y] connect $htree_top_net",
        "foreach iterm $htree_top_loads {",
        "  set inst [$iterm getInst]",
        "  if { [[$inst getMaster] getName] in {grs_lane grs_tile_fetch} } { continue }",
        "  $iterm connect $htree_top_net",
        "}",
        "global_connect",
        "",
    ]
    tree_nets = " ".join(net for net, _, _, _ in tree["nets"])
    feeds = " ".join(net for net, _, buffers, _ in tree["nets"] if net.endswith("_feed") and net != "htree_feed")
    taps = " ".join(net for net, _, _, blocks in tree["nets"] if blocks)
    lines += [
        "# The width table of M6 and M7 has no double width, so the router would",
        "# draw that rule at the least width. The rule takes the next width of the",
        "# table, at twice the spacing that this width needs. Branches of equal length.",
        f"set htree_nets {{{tree_nets}}}",
        f"create_ndr -name htree -width {{M6 {NDR_WIDTH} M7 {NDR_WIDTH}}} -spacing {{M6 {NDR_SPACING} M7 {NDR_SPACING}}}",
        "foreach net $htree_nets {",
        "  assign_ndr -ndr htree -net $net",
        "}",
        f"set_net_routing -layers {args.layers} $htree_nets",
        f"set_net_routing -match_length 2 {{{feeds}}}",
        f"set_net_routing -match_length 2 {{{taps}}}",
        "",
        "# the tree stays as built",
        "foreach name {%s} {" % " ".join(tree["buffers"]),
        "  set_dont_touch [get_cells $name]",
        "}",
        "foreach net $htree_nets {",
        "  set_dont_touch [get_nets $net]",
        "}",
        "",
        "# arrival at the taps at the slow corner",
        "set_propagated_clock [all_clocks]",
        "estimate_parasitics -placement",
        "set htree_tap_arrival 0",
        "foreach tap {%s} {" % " ".join(TAPS),
        "  set arrival [tap_arrival $tap/%s ss]" % PARTITION_CLOCK,
        "  puts [format \"htree: %-14s %6.1f ps\" $tap $arrival]",
        "  set htree_tap_arrival [expr { $htree_tap_arrival + $arrival / %d.0 }]" % len(TAPS),
        "}",
    ]
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    for name, (x, y) in tree["taps"].items():
        print(f"htree: tap {name} at {x:.3f} {y:.3f}")
    print(f"htree: root at {tree['root'][0]:.3f} {tree['root'][1]:.3f}")


def read_arrivals(path):
    """Lines 'tap NAME PS', 'registers COUNT MIN MEAN MAX' and 'stream_registers COUNT MIN MAX'."""
    found = {"taps": {}, "registers": None, "stream": None}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["tap"]:
                found["taps"][words[1]] = float(words[2])
            elif words[:1] == ["registers"]:
                found["registers"] = [float(value) for value in words[1:5]]
            elif words[:1] == ["stream_registers"]:
                found["stream"] = [float(value) for value in words[2:4]]
    return found


def report(args):
    lines = ["Clock arrivals, generated by flow/htree.py from the extracted layouts", ""]
    header = f"{'corner':<7}" + "".join(f"{tap:>15}" for tap in TAPS) + f"{'spread':>9}"
    header += f"{'flops min':>11}{'flops max':>11}{'skew':>7}{'insertion':>11}{'hub window':>16}"
    lines.append(header)
    for path in args.arrivals:
        corner = re.search(r"clock_(\w+)\.txt$", path).group(1)
        top = read_arrivals(path)
        window = [top["registers"][1], top["registers"][3]]
        for tap in TAPS:
            partition = "grs_tile_fetch" if tap == FETCH else "grs_lane"
            inner = read_arrivals(f"{args.partitions}/{partition}/reports/clock_{corner}.txt")["registers"]
            window[0] = min(window[0], top["taps"][tap] + inner[1])
            window[1] = max(window[1], top["taps"][tap] + inner[3])
        arrivals = [top["taps"][tap] for tap in TAPS]
        line = f"{corner:<7}" + "".join(f"{value:>15.1f}" for value in arrivals)
        line += f"{max(arrivals) - min(arrivals):>9.1f}{window[0]:>11.1f}{window[1]:>11.1f}"
        line += f"{window[1] - window[0]:>7.1f}{window[1]:>11.1f}"
        stream = top["stream"]
        line += f"{stream[0]:>9.1f}-{stream[1]:.1f}" if stream else f"{'none':>16}"
        lines.append(line)
    lines += ["", "Times in ps from the clk pin. Flops cover both levels, each partition's own",
              "register arrivals added to its tap. The hub window is the clk arrival at the",
              "top's registers behind the source and exposure stream ports."]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Plan the top's H-tree, or report its arrivals.")
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("build", help="write the Tcl that places and routes the tree")
    build.add_argument("--outline", required=True)
    build.add_argument("--def", dest="def_file", required=True, help="the placed top, for the clk pin")
    build.add_argument("--lef", nargs="+", required=True, help="the partitions' LEF views")
    build.add_argument("--buffer", required=True)
    build.add_argument("--layers", default="M6-M7")
    build.add_argument("--tcl", required=True)
    summary = commands.add_parser("report", help="tabulate the arrivals of the corners' clock reports")
    summary.add_argument("--arrivals", nargs="+", required=True)
    summary.add_argument("--partitions", required=True, help="the build folder that holds the partitions")
    summary.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "build":
        write_tcl(args, plan(args))
    else:
        report(args)


if __name__ == "__main__":
    main()
