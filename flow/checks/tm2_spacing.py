#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import Check, RunError  # noqa: E402

# The kit's TM2.bR: lines wider than 5 um keep 5 um from any TopMetal2 shape
# beside them along a parallel run of more than 50 um. Inductor shapes are
# left out, as the kit's deck does.
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def kit_layer(table, name):
    """Layer and datatype of a named layer in the kit's layer table."""
    for properties in ElementTree.parse(table).getroot().iter("properties"):
        if properties.findtext("name", "").strip() == name:
            match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", properties.findtext("source", ""))
            if match:
                return int(match.group(1)), int(match.group(2))
    raise RunError(f"no layer {name} in {table}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing along wide lines (TM2.bR) in a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer table (sg13g2.lyp)")
    parser.add_argument("--top", help="top cell, default the only top cell")
    parser.add_argument("--expect-fail", nargs="+", metavar="CHECK", help="pass only if these checks fail")
    args = parser.parse_args()

    check = Check("tm2_spacing")
    error = None
    try:
        import klayout.db as db

        check.require(args.gds, args.layers)
        metal = kit_layer(args.layers, "TopMetal2.drawing")
        inductor = kit_layer(args.layers, "IND.drawing")
        check.say(f"{args.gds}, TopMetal2 {metal[0]}/{metal[1]}, inductor {inductor[0]}/{inductor[1]}")

        # Read the layout and flatten both layers under the top cell
        layout = db.Layout()
        layout.read(args.gds)
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise RunError(f"no cell {args.top} in {args.gds}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise RunError(f"{len(tops)} top cells in {args.gds}, name one with --top")
            top = tops[0]
        um = 1.0 / layout.dbu

        def region(layer):
            index = layout.find_layer(*layer)
            if index is None:
                return db.Region()
            return db.Region(top.begin_shapes_rec(index)).merged()

        shapes = region(metal)
        if shapes.is_empty():
            raise RunError(f"no TopMetal2 shape under {top.name}")
        lines = shapes - region(inductor)
        check.say(f"{shapes.count()} TopMetal2 polygons under {top.name}, {layout.dbu * 1000:.0f} nm grid")

        # Keep the parts of lines wider than 5 um, then measure every shape
        # against them along runs of more than 50 um
        half = round(WIDE / 2 * um)
        wide = lines.sized(-half).sized(half)
        markers = shapes.separation_check(wide, round(SPACE * um), False, db.Region.Euclidian, None,
                                          round(RUN * um) + 1, None)
        where = []
        for pair in markers.each():
            box = pair.bbox()
            where.append(f"({box.center().x / um:.2f}, {box.center().y / um:.2f}) {pair.distance() / um:.2f} um apart "
                         f"over {min(pair.first.length(), pair.second.length()) / um:.1f} um")
        check.item("TopMetal2 wide spacing", markers.is_empty(),
                   f"{wide.count()} wide parts, {markers.count()} spacing violations"
                   + (f": {'; '.join(where[:5])}" if where else ""))
    except Exception as caught:
        error = caught
    check.finish(args.expect_fail, error)


if __name__ == "__main__":
    main()
