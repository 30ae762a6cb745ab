"""Copy a netlist for the equivalence check, with output ports of its top
turned into inner wires and, for the self-test, one cell swapped."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"netlist_copy: {message}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
parser.add_argument("--swap-cell", metavar="FROM=TO",
                    help="give the first instance of a cell named FROM* the cell TO* instead")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    fail(f"no module {args.top} in {args.netlist}")
body_end = text.find("endmodule", header.end())
ports = [name.strip() for name in header.group(1).split(",")]
body = text[header.end():body_end]

# ports off the header, declarations kept as wires
for port in args.remove_port:
    if port not in ports:
        fail(f"{args.top} has no port {port}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body)
    if count != 1:
        fail(f"no single output declaration of {port}")

# one cell swapped
if args.swap_cell:
    old, new = args.swap_cell.split("=")
    instance = re.compile(r"^(\s*)(" + re.escape(old) + r")(\S*)(\s+\S+\s*\()", re.M)
    match = instance.search(body)
    if not match:
        fail(f"no instance of a cell {old}* in {args.top}")
    swapped = new + match.group(3)
    name = match.group(4).strip(" (")
    body = body[:match.start()] + match.group(1) + swapped + match.group(4) + body[match.end():]
    print(f"netlist_copy: {name} is now {swapped} (was {match.group(2)}{match.group(3)})")

new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
with open(args.output, "w") as copy:
    copy.write(f"// generated-by: tools/equivalence/netlist_copy.py from {args.netlist}\n")
    copy.write(text[:header.start()] + new_header + body + text[body_end:])
