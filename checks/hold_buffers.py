#!/usr/bin/env python3
import argparse
import sys

from readers import CheckError, Layout, area, read_lef, report, standard_cells


def hold_share(path, masters, limit):
    layout = Layout(path)
    cells = standard_cells(layout, masters)
    if not cells:
        raise CheckError(f"{path}: no standard cells")
    buffers = [name for name in cells if name.startswith("hold")]
    buffer_area = area(layout, masters, buffers)
    cell_area = area(layout, masters, cells)
    percent = 100.0 * buffer_area / cell_area
    print(f"hold_buffers: {layout.design} {len(buffers)} hold buffers, {buffer_area:.1f} of {cell_area:.1f} um2")
    return report(f"hold_buffers.{layout.design}", percent < limit, f"{percent:.2f}%", f"{limit:g}%")


def main():
    parser = argparse.ArgumentParser(description="area of the hold repair's buffers against the cell area")
    parser.add_argument("layouts", nargs="+", help="routed DEF of each level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=7.0, help="percent of cell area")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    passed = True
    for path in args.layouts:
        try:
            passed &= hold_share(path, masters, args.limit)
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            print(f"hold_buffers: {error}", file=sys.stderr)
            passed &= report(f"hold_buffers.{path}", False, "unread", f"{args.limit:g}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
