#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from pathlib import Path

from readers import CheckError, Layout, cell_models, read_lef, read_ports, report, simulate, trace_chains

PARTITIONS = ("grs_lane", "grs_tile_fetch")
EXTRA_BITS = 96
LEADING_PATTERN = "00110101"
CLOCKS = ("clk", "hclk")


def patterns(chains, seed):
    draw = random.Random(seed)
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_BITS
    bits = {}
    for index in chains:
        tail = "".join(draw.choice("01") for _ in range(cycles - len(LEADING_PATTERN)))
        bits[index] = LEADING_PATTERN + tail
    return cycles, bits


def testbench(level, ports, chains, cycles, bits):
    width = max(chains) + 1
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    lines += [f"  logic {clock} = 1'b0;" for clock in CLOCKS]
    lines += [f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
              f"  logic [{cycles - 1}:0] pattern [{width}];", f"  int length [{width}];",
              f"  logic inverted [{width}];", f"  int compared [{width}];", f"  int wrong [{width}];",
              f"  int first_wrong [{width}];", ""]

    connections = []
    for direction, name, high, low in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in CLOCKS:
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in ("test_mode", "scan_en", "rst_n", "hresetn"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "", "  initial begin"]

    for index in range(width):
        chain = chains.get(index)
        if chain is None:
            lines.append(f"    length[{index}] = 0;")
            continue
        lines.append(f"    pattern[{index}] = {cycles}'b{bits[index][::-1]};")
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    inverted[{index}] = 1'b{int(chain['inverted'])};")
    lines += [
        "    for (int cycle = 0; cycle < " + str(cycles) + "; cycle++) begin",
        f"      for (int chain = 0; chain < {width}; chain++) begin",
        "        scan_in[chain] = length[chain] > 0 ? pattern[chain][cycle] : 1'b0;",
        "      end",
        "      #2.5;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in CLOCKS]
    lines += [
        "      #1;",
        f"      for (int chain = 0; chain < {width}; chain++) begin",
        "        if (length[chain] > 0 && cycle >= length[chain] - 1) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ inverted[chain])) begin",
        "            if (wrong[chain] == 0) first_wrong[chain] = cycle;",
        "            wrong[chain]++;",
        "          end",
        "        end",
        "      end",
        "      #1.5;",
    ]
    lines += [f"      {clock} = 1'b0;" for clock in CLOCKS]
    lines += [
        "    end",
        f"    for (int chain = 0; chain < {width}; chain++) begin",
        "      if (length[chain] > 0) begin",
        '        $display("SHIFT chain %0d compared %0d wrong %0d first %0d", chain, compared[chain], wrong[chain], '
        "first_wrong[chain]);",
        "      end",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def clock_ports(ports):
    return [name for _, name, _, _ in ports if name in CLOCKS]


def shift_level(level, args, masters, partition_chains, models):
    folder = Path(args.build) / level
    layout = Layout(folder / "place.def")
    chains = trace_chains(layout, masters, partition_chains)
    partition_chains[level] = chains
    if not chains:
        raise CheckError(f"{level}: no scan_in ports")
    broken = [f"chain {index}: {chain['fault']}" for index, chain in chains.items() if chain["fault"]]
    if broken:
        raise CheckError(f"{level}: " + "; ".join(broken))

    netlists = [folder / "place.v"]
    if level == "grs_top":
        netlists += [Path(args.build) / partition / "place.v" for partition in PARTITIONS]
    for netlist in netlists:
        if not netlist.is_file():
            raise CheckError(f"no netlist {netlist}")
    ports = read_ports(folder / "place.v", level)
    missing = {"scan_in", "scan_out", "scan_en", "test_mode"} - {name for _, name, _, _ in ports}
    if missing or not clock_ports(ports):
        raise CheckError(f"{level}: netlist lacks ports {sorted(missing) or 'clk'}")

    work = Path(args.work) / level
    work.mkdir(parents=True, exist_ok=True)
    cycles, bits = patterns(chains, args.seed)
    (work / "scan_shift_tb.sv").write_text(testbench(level, ports, chains, cycles, bits))
    files = [work / "scan_shift_tb.sv"] + netlists + sorted(Path(args.macro_models).glob("*.sv")) + models
    output = simulate(args.simulator, files, "scan_shift_tb", work / "simulation.log", args.timeout)

    results = {}
    for line in output.splitlines():
        match = re.match(r"SHIFT chain (\d+) compared (\d+) wrong (\d+) first (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(group) for group in match.group(2, 3, 4))
    passed = True
    for index, chain in sorted(chains.items()):
        if index not in results:
            passed &= report(f"scan_shift.{level}.chain{index}", False, "no-result", "0")
            continue
        compared, wrong, first = results[index]
        polarity = "inverting" if chain["inverted"] else "non-inverting"
        print(f"scan_shift: {level} chain {index}: {chain['length']} flops, {polarity}, "
              f"{compared} bits compared, {wrong} wrong" + (f", first in cycle {first}" if wrong else ""))
        passed &= report(f"scan_shift.{level}.chain{index}", wrong == 0 and compared > EXTRA_BITS,
                         f"{wrong}/{compared}", "0")
    return passed


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the placed netlists")
    parser.add_argument("--build", default="build", help="folder with a folder for each level")
    parser.add_argument("--levels", nargs="+", default=["grs_lane", "grs_tile_fetch", "grs_top"])
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-models", default="rtl/macros")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one level")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN"),
                        help="four-state simulator command that takes -f FILE and --top NAME")
    args = parser.parse_args()

    passed = True
    try:
        lefs = list(args.lef)
        if "grs_top" in args.levels:
            lefs += [str(Path(args.build) / level / "abstract" / f"{level}.lef") for level in PARTITIONS]
        masters = read_lef(lefs)
        Path(args.work).mkdir(parents=True, exist_ok=True)
        models = cell_models(args.cell_models, Path(args.work))
    except (CheckError, OSError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        report("scan_shift", False, "unread", "0")
        sys.exit(1)

    partition_chains = {}
    for level in args.levels:
        if level == "grs_top":
            for partition in PARTITIONS:
                if partition not in partition_chains:
                    try:
                        layout = Layout(Path(args.build) / partition / "place.def")
                        partition_chains[partition] = trace_chains(layout, masters)
                    except (CheckError, OSError) as error:
                        print(f"scan_shift: {error}", file=sys.stderr)
        try:
            passed &= shift_level(level, args, masters, partition_chains, models)
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            print(f"scan_shift: {error}", file=sys.stderr)
            passed &= report(f"scan_shift.{level}", False, "not-run", "0")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
