#!/usr/bin/env python3
import argparse
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def netlist_ports(path, top):
    """{name: (direction, msb, lsb)} of the top module, msb and lsb None for a scalar."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                bounds = (int(msb), int(lsb)) if msb is not None else (None, None)
                ports[name] = (direction, *bounds)
    if not ports:
        sys.exit(f"handoff ports: no ports of module {top} in {path}")
    return ports


def liberty_ports(path, cell_name):
    """{name: (direction, msb, lsb)} of the cell's pins and buses."""
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
    types = {}
    ports = {}
    stack = []
    found = False
    for token in re.finditer(r"[^{};]*[{};]", text):
        item = token.group(0).strip()
        if item.endswith("{"):
            match = GROUP.match(item)
            kind, name = match.groups() if match else ("", "")
            stack.append({"kind": kind, "name": name, "attributes": {}})
            continue
        if item == "}":
            group = stack.pop()
            kind, name, attributes = group["kind"], group["name"], group["attributes"]
            if kind == "type":
                types[name] = (int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0)))
            in_cell = len(stack) == 2 and stack[-1]["kind"] == "cell" and stack[-1]["name"] == cell_name
            if in_cell and kind in ("pin", "bus"):
                bounds = types.get(attributes.get("bus_type"), (None, None)) if kind == "bus" else (None, None)
                ports[name] = (attributes.get("direction", ""), *bounds)
            if kind == "cell" and name == cell_name:
                found = True
            continue
        match = ATTRIBUTE.search(item)
        if match and stack:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
    if not found:
        sys.exit(f"handoff ports: no cell {cell_name} in {path}")
    return ports


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def main():
    parser = argparse.ArgumentParser(description="Compares a block's Liberty ports with its netlist's.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    expected = netlist_ports(args.netlist, args.top)
    faults = 0
    for path in args.liberty:
        ports = liberty_ports(path, args.top)
        differences = []
        for name in sorted(set(expected) | set(ports)):
            if name not in ports:
                differences.append(f"{name}: {describe(expected[name])} in the netlist, missing")
            elif name not in expected:
                differences.append(f"{name}: {describe(ports[name])}, not in the netlist")
            elif ports[name] != expected[name]:
                differences.append(f"{name}: {describe(ports[name])}, netlist {describe(expected[name])}")
        for line in differences:
            print(f"handoff ports: {path}: {line}")
        buses = sum(1 for port in ports.values() if port[1] is not None)
        verdict = "differ" if differences else "match"
        print(f"handoff ports: {path}: {len(ports)} ports ({buses} buses) against {len(expected)}, {verdict}")
        faults += len(differences)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
