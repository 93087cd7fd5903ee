#!/usr/bin/env python3
"""A cell and everything below it is the same in two GDS files."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", nargs=2, required=True, metavar=("RELEASED", "NEW"))
    parser.add_argument("--cell", required=True)
    parser.add_argument("--damage", help="write a copy of the new GDS with one shape added in the cell, and compare that")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the cells differ")
    arguments = parser.parse_args()

    layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_cell_equal: FAIL, cannot read {path}: {error}")
            return 1
        if not layout.has_cell(arguments.cell):
            print(f"gds_cell_equal: FAIL, {path} has no cell {arguments.cell}")
            return 1
        layouts.append(layout)

    # Add one rectangle on the first layer of the cell, for the bad input
    if arguments.damage:
        layout = layouts[1]
        cell = layout.cell(arguments.cell)
        layer = next(iter(layout.layer_indexes()))
        cell.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
        layout.write(arguments.damage)
        print(f"gds_cell_equal: wrote {arguments.damage} with one rectangle added in {arguments.cell}")

    # Compare the two cells with their subcells, shape by shape
    released = layouts[0].cell(arguments.cell)
    new = layouts[1].cell(arguments.cell)
    counts = [len(list(layout.cell(arguments.cell).called_cells())) for layout in layouts]
    print(f"gds_cell_equal: {arguments.cell} calls {counts[0]} and {counts[1]} cells")
    diff = db.LayoutDiff()
    differences = []
    diff.on_polygon_in_a_only(lambda polygon, prop: differences.append("polygon only in the released GDS"))
    diff.on_polygon_in_b_only(lambda polygon, prop: differences.append("polygon only in the new GDS"))
    diff.on_box_in_a_only(lambda box, prop: differences.append("box only in the released GDS"))
    diff.on_box_in_b_only(lambda box, prop: differences.append("box only in the new GDS"))
    same = diff.compare(released, new, db.LayoutDiff.SmartCellMapping)
    if same and not differences:
        print(f"gds_cell_equal: {arguments.cell} is the same in both files")
        result = 0
    else:
        print(f"gds_cell_equal: {arguments.cell} differs ({len(differences)} shapes), "
              + (differences[0] if differences else "in cells, layers or instances"))
        result = 1

    if arguments.expect_fail:
        if result:
            print("gds_cell_equal: PASS, the damaged copy fails as expected")
            return 0
        print("gds_cell_equal: FAIL, the damaged copy was not told apart")
        return 1
    print("gds_cell_equal: PASS" if result == 0 else "gds_cell_equal: FAIL")
    return result


if __name__ == "__main__":
    sys.exit(main())
