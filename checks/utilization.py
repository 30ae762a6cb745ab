#!/usr/bin/env python3
import argparse
import sys

from readers import CheckError, Layout, area, macros, read_lef, report, standard_cells

PLANNED = {"grs_lane": 62.0, "grs_tile_fetch": 61.0}


def utilization(layout, masters):
    """Standard cell and macro area over the core, taps included."""
    x0, y0, x1, y1 = layout.rows_box()
    cells = standard_cells(layout, masters, physical=True)
    used = area(layout, masters, cells) + area(layout, masters, macros(layout, masters))
    return 100.0 * used / ((x1 - x0) * (y1 - y0))


def judge(path, masters, band):
    layout = Layout(path)
    if layout.design not in PLANNED:
        raise CheckError(f"{path}: {layout.design} has no planned utilization")
    planned = PLANNED[layout.design]
    percent = utilization(layout, masters)
    passed = abs(percent - planned) <= band
    return report(f"utilization.{layout.design}", passed, f"{percent:.1f}%", f"{planned:g}+-{band:g}%")


def main():
    parser = argparse.ArgumentParser(description="partition utilization against the plan")
    parser.add_argument("layouts", nargs="+", help="floorplan DEF of each partition")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--band", type=float, default=3.0, help="points either side of the plan")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    passed = True
    for path in args.layouts:
        try:
            passed &= judge(path, masters, args.band)
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            print(f"utilization: {error}", file=sys.stderr)
            passed &= report(f"utilization.{path}", False, "unread", f"+-{args.band:g}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
