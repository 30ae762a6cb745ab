#!/usr/bin/env python3
import argparse
import re
import sys

from readers import PHYSICAL_ONLY, CheckError, Layout, report

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def share(path, limit):
    layout = Layout(path)
    counts = {"SL": 0, "L": 0, "R": 0}
    for entry in layout.components.values():
        match = FLAVOUR.search(entry["master"])
        if match and not PHYSICAL_ONLY.match(entry["master"]):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{path}: no standard cells")
    percent = 100.0 * counts["SL"] / total
    print(f"vt_share: {layout.design} {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT cells")
    return report(f"vt_share.{layout.design}", percent <= limit, f"{percent:.1f}%", f"{limit:g}%")


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of all logic cells")
    parser.add_argument("layouts", nargs="+", help="DEF of each level")
    parser.add_argument("--limit", type=float, default=25.0, help="percent of cells")
    args = parser.parse_args()

    passed = True
    for path in args.layouts:
        try:
            passed &= share(path, args.limit)
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            print(f"vt_share: {error}", file=sys.stderr)
            passed &= report(f"vt_share.{path}", False, "unread", f"{args.limit:g}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
