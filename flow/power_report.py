#!/usr/bin/env python3
"""Power of each signed-off level by function, with the clock pin share of
registers and memories, and the registers' load activity on the workload."""
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ["grs_lane", "grs_tile_fetch", "grs_top"]
COPIES = {"grs_lane": 4, "grs_tile_fetch": 1, "grs_top": 1}
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent

# sum of the rows against the sign-off figure, in mW
TOLERANCE_MW = 0.005


class Failure(Exception):
    pass


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} has no figure {name}")
    return figures


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path} line {number}: {len(fields)} fields, 6 expected")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path} line {number}: not a number")
        if not all(map(math.isfinite, (internal, switching, leakage, total))):
            raise Failure(f"{path} line {number}: not a finite number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path} line {number}: the parts do not add up to the total")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in path.read_text().splitlines():
        if line.startswith("set "):
            match = pattern.match(line)
            if not match:
                raise Failure(f"{path}: unparsed line {line[:80]}")
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def pin_key(instance, pin):
    """The activity file's name of a pin, in which every '/' of the instance reads '.'."""
    return f"{instance}.{pin}".replace("/", ".")


def read_clocks(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups.setdefault(group, set()).add(name)
    clocks = {source: float(period) * 1e9 for source, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)}
    if not clocks or "sequential" not in groups:
        raise Failure(f"{path} names no clock or no register")
    return groups, clocks


def macro_adders(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    with open(path, "rb") as stream:
        return tomllib.load(stream).get("power", {}).get("macro_mw", {})


def session_settings(folder):
    """Liberty files and parasitics of the sign-off power session, moved to this folder."""
    text = (folder / "power" / "power.tcl").read_text()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    if not libs or not spef:
        raise Failure(f"{folder / 'power' / 'power.tcl'}: no Liberty list or parasitics")
    files = []
    for lib in re.findall(r'"([^"]+)"', libs[1]):
        files.append(str(folder / "power" / Path(lib).name) if "/power/" in lib and Path(lib).name.startswith("macro") else lib)
    return files, folder / "parasitics" / Path(spef[1]).name


def tcl_word(item):
    if not re.fullmatch(r"[^{}\\\s]+", str(item)):
        raise Failure(f"a name cannot be passed to the timer: {item}")
    return "{" + str(item) + "}"


def tcl_list(items):
    return "[list " + " ".join(map(tcl_word, items)) + "]"


def run_split(level, folder, work, groups, clocks, openroad):
    """Start the clock-only session, and return its process."""
    work.mkdir(parents=True, exist_ok=True)
    libs, spef = session_settings(folder)
    for path in [*map(Path, libs), spef, folder / "layout" / "final.odb", folder / "power" / "ports.sdc", folder / "activity" / "activity.tcl"]:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    for stale in ("connectivity.tsv", "clock_only.tsv"):
        (work / stale).unlink(missing_ok=True)
    settings = [
        f"set libs {tcl_list(libs)}",
        f"set odb {tcl_word(folder / 'layout' / 'final.odb')}",
        f"set spef {tcl_word(spef)}",
        f"set ports_sdc {tcl_word(folder / 'power' / 'ports.sdc')}",
        f"set activity {tcl_word(folder / 'activity' / 'activity.tcl')}",
        f"set clock_instances [dict create {' '.join(tcl_word(name) + ' 1' for name in sorted(groups.get('clock', ())))}]",
        f"set clock_ports {tcl_list(sorted(clocks))}",
        f"set out_dir {tcl_word(work)}",
        f"source {HERE / 'power_split.tcl'}",
    ]
    script = work / "split.tcl"
    script.write_text("\n".join(settings) + "\n")
    log = open(work / "split.log", "w")
    return subprocess.Popen([openroad, "-no_init", "-no_splash", "-exit", str(script)], stdout=log, stderr=subprocess.STDOUT, cwd=work)


def read_connectivity(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    masters, macros, pins, ports = {}, set(), {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "inst" and len(fields) == 4:
            masters[fields[1]] = fields[2]
            if fields[3] == "macro":
                macros.add(fields[1])
        elif fields[0] == "pin" and len(fields) == 5:
            pins.setdefault(fields[4], []).append((fields[1], fields[2], fields[3]))
        elif fields[0] == "port" and len(fields) == 4:
            ports.setdefault(fields[3], []).append((fields[1], fields[2]))
        else:
            raise Failure(f"{path}: unparsed line {line[:80]}")
    return masters, macros, pins, ports


def is_buffer(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def repeaters(masters, macros, partitions, nets, ports, clock_cells, clock_ports):
    """The flow's port buffers, and the buffer trees whose every end is a partition pin or a port."""
    port_buffers = set()
    for net, terms in ports.items():
        if any(name in clock_ports for name, _ in terms):
            continue
        on_net = nets.get(net, [])
        if len(on_net) == 1 and masters[on_net[0][0]].startswith("BUF"):
            port_buffers.add(on_net[0][0])

    # each buffer tree from its driver out to its first loads that are no buffer
    outputs = {}
    for net, on_net in nets.items():
        for name, _, direction in on_net:
            if direction == "OUTPUT":
                outputs.setdefault(name, []).append(net)
    links = set()
    if not partitions:
        return port_buffers, links
    seen = set()
    for net, on_net in nets.items():
        drivers = [name for name, _, direction in on_net if direction == "OUTPUT"]
        if net in seen or (drivers and is_buffer(masters[drivers[0]]) and drivers[0] not in macros):
            continue
        ends, tree, stack = list(drivers), set(), [net]
        while stack:
            current = stack.pop()
            seen.add(current)
            if current in ports:
                ends.append(None)
            for name, _, direction in nets.get(current, []):
                if direction != "INPUT":
                    continue
                if name in clock_cells or name in macros or not is_buffer(masters[name]):
                    ends.append(name)
                    continue
                tree.add(name)
                stack.extend(outputs.get(name, []))
        # ends are partition pins and ports (None) only, and one at least is a partition's
        if tree and any(name in partitions for name in ends) and all(name is None or name in partitions for name in ends):
            links |= tree
    return port_buffers, links - port_buffers


def has_enable(instance):
    """Whether synthesis mapped the register from one with a load enable, by its cell type ($_DFFE_PP_ and the like)."""
    kind = re.search(r"\$_([A-Z]+)_", instance)
    return None if not kind else kind[1].endswith("E")


def group_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def rtl_modules():
    """{module: {instance name: module}} from the RTL's instantiations."""
    known = {}
    texts = {}
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            texts[match[1]] = match[2]
    for module, body in texts.items():
        known[module] = {}
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\))?\s*(\w+)\s*(?:\[[^\]]*\])?\s*\(", body, re.M | re.S):
            if match[1] in texts:
                known[module][match[2]] = match[1]
    return known


def module_of(level, group, hierarchy):
    module = level
    for part in re.split(r"[./]", group)[:-1]:
        part = re.sub(r"\[\d+\]$", "", part)
        module = hierarchy.get(module, {}).get(part, module)
    return module


def analyse(level, folder, work, figures, rows, activity, groups, clocks):
    clock_only = read_instances(work / "clock_only.tsv")
    if clock_only.keys() != rows.keys():
        raise Failure(f"{work / 'clock_only.tsv'} names other instances than {folder / 'power' / 'instances.tsv'}")
    log = (work / "split.log").read_text()
    if "SPLIT DONE" not in log:
        raise Failure(f"{work / 'split.log'}: the clock-only session did not finish")
    masters, macros, nets, ports = read_connectivity(work / "connectivity.tsv")
    if masters.keys() != rows.keys():
        raise Failure(f"{work / 'connectivity.tsv'} names other instances than {folder / 'power' / 'instances.tsv'}")

    adders = macro_adders(level)
    partition_mw = {}
    for name in macros:
        master = masters[name]
        if master in LEVELS:
            partition_mw[name] = read_figures(folder.parent / master)["power_mw"]
    memories = {name for name in macros if name not in partition_mw}
    for name in memories:
        if masters[name] not in adders:
            raise Failure(f"{level}: memory {name} ({masters[name]}) has no fixed power in the limits")
    clock_cells = groups.get("clock", set()) - macros
    registers = groups["sequential"] - macros - clock_cells
    gates = {name for name in rows if rows[name][0].startswith("ICG")}
    port_buffers, links = repeaters(masters, macros, set(partition_mw), nets, ports, clock_cells, set(clocks))

    def dynamic(name):
        return rows[name][1] + rows[name][2]

    # The clock-only session must agree on the tree's buffers. A clock gate's
    # power follows its enable, which that session holds still, so the gates
    # are left out of the comparison and counted from sign-off alone.
    tree_error = max((abs(dynamic(name) - clock_only[name][1] - clock_only[name][2]) for name in clock_cells - gates),
                     default=0.0)
    if tree_error > 1e-7:
        raise Failure(f"{level}: the clock-only session gives the tree {tree_error * 1e3:.4f} mW apart from sign-off")

    register_clock = {name: clock_only[name][1] for name in registers}
    memory_clock = {name: clock_only[name][1] for name in memories}
    table = [
        ("clock tree buffers and inverters", sum(map(dynamic, clock_cells - gates))),
        ("clock gates", sum(map(dynamic, gates))),
        ("register clock pins", sum(register_clock.values())),
        ("memory clock pins", sum(memory_clock.values())),
        ("registers, without clock pin", sum(dynamic(name) - register_clock[name] for name in registers)),
        ("combinational logic", sum(dynamic(name) for name in rows.keys() - (clock_cells | gates | registers | macros | port_buffers | links))),
        ("port buffers", sum(map(dynamic, port_buffers))),
        ("link repeaters between partitions", sum(map(dynamic, links))),
        ("memories, Liberty, without clock pin", sum(dynamic(name) - memory_clock[name] for name in memories)),
        ("memories, fixed power of the specification", sum(adders[masters[name]] / 1e3 for name in memories)),
        ("leakage", sum(row[3] for row in rows.values())),
    ]
    table = [(label, watts * 1e3) for label, watts in table]
    for master in sorted({masters[name] for name in partition_mw}):
        copies = [name for name in partition_mw if masters[name] == master]
        table.append((f"partitions {master} x {len(copies)}", sum(partition_mw[name] for name in copies)))
    total = sum(mw for _, mw in table)
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"{level}: the rows add up to {total:.4f} mW, sign-off gives {figures['power_mw']:.4f} mW")

    counts = {"clock tree buffers and inverters": len(clock_cells - gates), "clock gates": len(gates),
              "register clock pins": len(registers), "memory clock pins": len(memories),
              "registers, without clock pin": len(registers), "port buffers": len(port_buffers),
              "link repeaters between partitions": len(links), "memories, Liberty, without clock pin": len(memories),
              "memories, fixed power of the specification": len(memories)}
    breakdown = {"level": level, "rows": table, "counts": counts, "total": total, "signoff": figures["power_mw"],
                 "own": total - sum(partition_mw.values())}

    # registers grouped by RTL name
    register_groups = {}
    for name in registers:
        master = masters[name]
        outputs = [pin for pin in ("Q", "QN") if pin_key(name, pin) in activity]
        clock = activity.get(pin_key(name, "CLK"))
        if not outputs or clock is None:
            raise Failure(f"{level}: register {name} ({master}) has no output or clock activity")
        if clock[0] > 0 and register_clock[name] <= 0:
            raise Failure(f"{level}: register {name} has a running clock but no clock pin power in the clock-only session")
        cycles = clock[0] / 2
        share = activity[pin_key(name, outputs[0])][0] / cycles if cycles else float("nan")
        register_groups.setdefault(group_name(name), []).append((share, register_clock[name], has_enable(name)))

    memory_rows = []
    for name in sorted(memories):
        enables = {pin: activity[pin_key(name, pin)][1] for pin in ("ce_in", "ren_in", "wen_in", "we_in") if pin_key(name, pin) in activity}
        clocks_of = {pin: pin_key(name, pin) for pin in ("clk", "rclk", "wclk")}
        pairs = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
        gated = 0.0
        clocked = [pin for pin, key in clocks_of.items() if key in activity]
        if not clocked or not enables:
            raise Failure(f"{level}: memory {name} has no clock or enable activity")
        if memory_clock[name] <= 0:
            raise Failure(f"{level}: memory {name} has no clock pin power in the clock-only session")
        # each clock pin's share of the memory's clock pin power, by its Liberty energy alone (equal for these macros)
        for pin in clocked:
            gated += memory_clock[name] / len(clocked) * enables.get(pairs[pin], 1.0)
        memory_rows.append((name, masters[name], enables, memory_clock[name] * 1e3, gated * 1e3))
    return breakdown, register_groups, memory_rows


def write_breakdown(stream, breakdown):
    stream.write(f"{breakdown['level']} at TT on the workload, mW\n")
    for label, mw in breakdown["rows"]:
        count = breakdown["counts"].get(label)
        stream.write(f"  {label:<44} {mw:9.3f}  {'' if count is None else count}\n")
    stream.write(f"  {'sum of rows':<44} {breakdown['total']:9.3f}\n")
    stream.write(f"  {'sign-off power_mw':<44} {breakdown['signoff']:9.3f}\n")
    stream.write(f"  {'difference':<44} {breakdown['total'] - breakdown['signoff']:9.2e}\n")
    stream.write(f"  {'own, without partitions':<44} {breakdown['own']:9.3f}\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff", help="sign-off output, one folder a level")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power_report")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--reuse", action="store_true", help="take the clock-only sessions of an earlier call")
    parser.add_argument("--top", type=int, default=30, help="gating candidates listed")
    args = parser.parse_args()
    args.signoff, args.out = args.signoff.resolve(), args.out.resolve()

    for stale in ("power.txt", "registers.tsv", "memories.tsv", "gating.tsv"):
        (args.out / stale).unlink(missing_ok=True)

    try:
        inputs = {}
        for level in args.levels:
            folder = args.signoff / level
            inputs[level] = (folder, read_figures(folder), read_instances(folder / "power" / "instances.tsv"),
                             read_activity(folder / "activity" / "activity.tcl"), *read_clocks(folder / "power" / "clocks.log"))

        sessions = {}
        for level, (folder, _, _, _, groups, clocks) in inputs.items():
            work = args.out / level
            if not (args.reuse and (work / "clock_only.tsv").is_file()):
                sessions[level] = run_split(level, folder, work, groups, clocks, args.openroad)
        failed = [level for level, process in sessions.items() if process.wait() != 0]
        if failed:
            raise Failure(f"the clock-only session of {', '.join(failed)} failed; see split.log under {args.out}")

        results = {level: analyse(level, *inputs[level][:1], args.out / level, *inputs[level][1:]) for level in args.levels}
    except (Failure, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power_report: {error}", file=sys.stderr)
        return 1

    hierarchy = rtl_modules()
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "power.txt", "w") as stream:
        for level in args.levels:
            write_breakdown(stream, results[level][0])
        if set(args.levels) == set(LEVELS):
            whole = {}
            for level in LEVELS:
                for label, mw in results[level][0]["rows"]:
                    if not label.startswith("partitions"):
                        whole[label] = whole.get(label, 0.0) + COPIES[level] * mw
            stream.write("whole block (four lanes, tile fetch and top, each at its own run), mW\n")
            for label, mw in whole.items():
                stream.write(f"  {label:<44} {mw:9.3f}\n")
            stream.write(f"  {'sum of rows':<44} {sum(whole.values()):9.3f}\n")
            stream.write(f"  {'sign-off power_mw of grs_top':<44} {results['grs_top'][0]['signoff']:9.3f}\n")

    candidates = []
    with open(args.out / "registers.tsv", "w") as stream:
        stream.write("level\tgroup\tmodule\tregisters\tenable\tbusiest_share\tmean_share\tclock_pin_mw\tsaving_mw\n")
        for level in args.levels:
            for group, members in sorted(results[level][1].items()):
                shares = [share for share, _, _ in members]
                busiest = max(shares)
                mean = sum(shares) / len(shares)
                clock_mw = sum(watts for _, watts, _ in members) * 1e3
                saving = clock_mw * (1 - busiest) if not math.isnan(busiest) else float("nan")
                module = module_of(level, group, hierarchy)
                kinds = {enable for _, _, enable in members}
                enable = "mixed" if len(kinds) > 1 else {True: "yes", False: "no", None: "unknown"}[kinds.pop()]
                stream.write(f"{level}\t{group}\t{module}\t{len(members)}\t{enable}\t{busiest:.4f}\t{mean:.4f}\t{clock_mw:.4f}\t{saving:.4f}\n")
                candidates.append((level, group, module, len(members), enable, busiest, mean, clock_mw, saving))
    with open(args.out / "memories.tsv", "w") as stream:
        stream.write("level\tinstance\tmacro\tenables\tclock_pin_mw\tclock_pin_mw_gated\n")
        for level in args.levels:
            for name, master, enables, clock_mw, gated in results[level][2]:
                text = " ".join(f"{pin}={share:.4f}" for pin, share in enables.items())
                stream.write(f"{level}\t{name}\t{master}\t{text}\t{clock_mw:.4f}\t{gated:.4f}\n")
    ranked = sorted((row for row in candidates if not math.isnan(row[8])), key=lambda row: -row[8] * COPIES[row[0]])
    with open(args.out / "gating.tsv", "w") as stream:
        stream.write("rank\tlevel\tgroup\tmodule\tregisters\tenable\tbusiest_share\tmean_share\tsaving_mw\tsaving_block_mw\n")
        for rank, row in enumerate(ranked[:args.top], 1):
            level, group, module, count, enable, busiest, mean, _, saving = row
            stream.write(f"{rank}\t{level}\t{group}\t{module}\t{count}\t{enable}\t{busiest:.4f}\t{mean:.4f}\t{saving:.4f}\t{saving * COPIES[level]:.4f}\n")
    sys.stdout.write((args.out / "power.txt").read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
