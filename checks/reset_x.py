#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

from readers import CheckError, cell_models, report, simulate

TESTBENCH = Path(__file__).with_name("reset_x_tb.sv")


def rtl_files(folder):
    sources = sorted(Path(folder).glob("*.sv"))
    if not sources:
        raise CheckError(f"no RTL in {folder}")
    packages = [path for path in sources if path.name.endswith("_pkg.sv")]
    return packages + [path for path in sources if path not in packages]


def judge(run, files, args):
    work = Path(args.work) / run
    work.mkdir(parents=True, exist_ok=True)
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"{run}: no file {path}")
    output = simulate(args.simulator, files, "reset_x_tb", work / "simulation.log", args.timeout)

    unknown = []
    observed = 0
    cycles = None
    for line in output.splitlines():
        match = re.match(r"RESETX (\S+) unknown (\d+) first (-?\d+)", line)
        if match:
            observed += 1
            if int(match.group(2)):
                unknown.append((match.group(1), int(match.group(2)), int(match.group(3))))
        match = re.match(r"RESETX cycles (\d+)", line)
        if match:
            cycles = int(match.group(1))
    if cycles is None or observed == 0:
        raise CheckError(f"{run}: the testbench gave no result, see {work / 'simulation.log'}")
    print(f"reset_x: {run}: {observed} signals over {cycles} clk cycles after both resets")
    for name, count, first in unknown:
        print(f"reset_x: {run}: {name} unknown in {count} cycles, first in cycle {first}")
    return report(f"reset_x.{run}", not unknown, len(unknown), 0)


def main():
    parser = argparse.ArgumentParser(description="four-state reset of grs_top, RTL and netlists")
    parser.add_argument("--rtl", help="RTL folder")
    parser.add_argument("--netlists", nargs="+", default=[],
                        help="top netlist and the partitions' netlists")
    parser.add_argument("--cell-models", help="folder of the kit's RVT cell models, for netlists")
    parser.add_argument("--macro-models", default="rtl/macros")
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN"),
                        help="four-state simulator command that takes -f FILE and --top NAME")
    args = parser.parse_args()
    if not args.rtl and not args.netlists:
        parser.error("give --rtl, --netlists or both")

    passed = True
    macro_models = sorted(Path(args.macro_models).glob("*.sv"))
    if args.rtl:
        try:
            # the RTL instantiates the kit's clock gate cells
            if not args.cell_models:
                raise CheckError("the RTL needs --cell-models")
            work = Path(args.work)
            work.mkdir(parents=True, exist_ok=True)
            models = cell_models(args.cell_models, work)
            passed &= judge("rtl", [TESTBENCH] + rtl_files(args.rtl) + macro_models + models, args)
        except (CheckError, OSError) as error:
            print(f"reset_x: {error}", file=sys.stderr)
            passed &= report("reset_x.rtl", False, "not-run", 0)
    if args.netlists:
        try:
            if not args.cell_models:
                raise CheckError("netlists need --cell-models")
            work = Path(args.work)
            work.mkdir(parents=True, exist_ok=True)
            models = cell_models(args.cell_models, work)
            passed &= judge("netlist", [TESTBENCH] + args.netlists + macro_models + models, args)
        except (CheckError, OSError) as error:
            print(f"reset_x: {error}", file=sys.stderr)
            passed &= report("reset_x.netlist", False, "not-run", 0)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
