#!/usr/bin/env python3
"""Row links at the top: repeaters and routed length of each lane's links,
counted on the top's DEF from the tile fetch's pin to the lane's pin."""
import argparse
import collections
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", components))
    nets_text = text[text.index("\nNETS "):text.index("END NETS")]
    pins_of = {}
    length_of = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);\s*(?=\n\s*- |\Z)", nets_text, re.S):
        name, body = match.group(1), match.group(2)
        head = body.split("+", 1)[0]
        pins_of[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        length = 0
        for segment in re.finditer(r"(?:ROUTED|NEW) (M\d+) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", body):
            x0, y0, x1, y1 = segment.group(2, 3, 4, 5)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        length_of[name] = length / units
    return masters, pins_of, length_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    args = parser.parse_args()
    masters, pins_of, length_of = read_def(args.top_def)
    net_of = {}
    for net, pins in pins_of.items():
        for pin in pins:
            net_of[pin] = net

    def repeater(inst):
        return re.match(r"(BUF|INV|HB)", masters.get(inst, "")) is not None

    links = collections.defaultdict(list)
    for (inst, pin), net in net_of.items():
        found = re.fullmatch(r"link(\d)_(data\[\d+\]|valid|kind\[\d+\])", pin)
        if inst == "u_tile_fetch" and found:
            links[int(found.group(1))].append(net)
    if sorted(links) != [0, 1, 2, 3]:
        sys.exit("link_report: the tile fetch's link pins of four lanes were not found")

    print("lane  nets  repeaters  length min  length max  length total (um)")
    for lane in range(4):
        repeaters = 0
        lengths = []
        for start in links[lane]:
            net, length, ends = start, 0.0, None
            for _ in range(64):
                length += length_of.get(net, 0.0)
                loads = [(inst, pin) for inst, pin in pins_of[net]
                         if inst != "u_tile_fetch" and not (repeater(inst) and pin == "Y")]
                stages = [inst for inst, pin in loads if repeater(inst) and pin == "A"]
                if len(stages) != 1 or len(loads) != 1:
                    ends = loads
                    break
                repeaters += 1
                net = net_of.get((stages[0], "Y"))
                if net is None:
                    sys.exit(f"link_report: repeater {stages[0]} on a lane {lane} link drives no net")
            if not ends or not all(inst == f"u_lane_{lane}" for inst, pin in ends):
                sys.exit(f"link_report: lane {lane} link net {start} does not end at u_lane_{lane}: {ends}")
            lengths.append(length)
        print(f"{lane:4d}  {len(lengths):4d}  {repeaters:9d}  {min(lengths):10.1f}  {max(lengths):10.1f}  {sum(lengths):12.1f}")


if __name__ == "__main__":
    main()
