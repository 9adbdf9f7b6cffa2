#!/usr/bin/env python3
# =============================================================================
# check_view_gds.py : GDS view read back in the layout viewer
# =============================================================================
"""Open a GDS view and hold its top cell, subcells and contents."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", action="append", default=[],
                        help="a cell that must be placed under the top and hold shapes")
    args = parser.parse_args()

    misses = []
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # the reader's own message says what broke
        print(f"FAIL read: {error}")
        print(f"check_view_gds: {args.gds} does not open")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        misses.append(f"top cells {tops}, not [{args.top}]")
    else:
        print(f"pass top: {args.top}, {layout.cells()} cells, "
              f"{os.path.getsize(args.gds) / 1e6:.1f} MB")

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        misses.append(f"{len(empty)} empty cells ({', '.join(sorted(empty)[:6])})")
    else:
        print("pass cells: no empty cell")

    top = layout.cell(args.top)
    placed = set()
    if top is not None:
        placed = {layout.cell(index).name for index in top.called_cells()}
    for name in args.cell:
        cell = layout.cell(name)
        if cell is None or name not in placed:
            misses.append(f"{name} is not placed under {args.top}")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        instances = cell.child_instances()
        count = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        print(f"pass {name}: {count} placed, {shapes} shapes and {instances} instances of its own")

    for miss in misses:
        print(f"FAIL gds: {miss}")
    if misses:
        print(f"check_view_gds: {len(misses)} misses in {args.gds}")
        return 1
    print(f"check_view_gds: {args.gds} read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
