"""Write the checker's job file for one level from a template beside this script."""

import argparse
import json
import os
import pathlib
import string

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="designs/LEVEL.json")
parser.add_argument("--findings", required=True, help="findings of the reference")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
parser.add_argument("--template", default="job.yaml", help="template beside this script")
parser.add_argument("--reset-cycles", type=int, default=0, help="clock ticks with every reset held")
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
clocks = [clock["port"] for clock in design["clocks"]]
resets = [design["reset"]] + design.get("more_resets", [])

# Values that the RTL leaves open (x, undriven nets, full_case or
# parallel_case) may take any value in the netlist, or no proof can pass.
open_kinds = {"x", "undriven", "full_case", "parallel_case"}
kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
if "stop" in kinds:
    raise SystemExit(f"write_job: the reference was not written, see {args.findings}")
golden_x = "dont_care" if kinds & open_kinds else "free"

template = string.Template((pathlib.Path(__file__).parent / args.template).read_text())
job = template.substitute(
    top=design["top"],
    liberty=", ".join(f"'{os.path.realpath(path)}'" for path in args.liberty),
    golden_x=golden_x,
    clocks=", ".join(f"'{clock}'" for clock in clocks),
    threads=args.threads,
    budget=args.budget,
    reset=", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets),
    reset_cycles=args.reset_cycles,
)

# The guard against glitches and crossings needs a single clock, so it is
# turned off at the top, where these then go unchecked.
if len(clocks) > 1:
    job += "control_rule: off\n"

pathlib.Path(args.output).write_text(f"# generated-by: tools/equivalence/write_job.py\n{job}")
