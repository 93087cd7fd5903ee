#!/usr/bin/env python3
# Top utilization, channels and strips

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database reader
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_run import Check, RunError  # noqa: E402

TOLERANCE = 0.005

# Sizes from doc/floorplan_top.rst (Outline and Regions). The column channel
# is 40 um snapped down to the site grid, 39.84 um. A partition channel is
# the pitch, W + 40 snapped down to 0.48 um, less the width W, so it may be
# up to one site under 40 um but never less (39.98 um for the partition the
# document was written for). The south strip is 10 rows, 37.80 um, and the
# north strip 150 um snapped up to a row (152.30 um there).
COLUMN_CHANNEL = 39.84
PARTITION_CHANNEL = 40.0 - 0.48
CHANNEL_LIMIT = 40.0
SOUTH_STRIP = 37.80
NORTH_STRIP = 150.0

# Utilization bar. Global placement spreads the cells to the flow's target
# density of 0.55 (PLACE_DENSITY in flow/iquique_cmp/config.mk), and the
# clock trees, hold buffers and the repeaters that the document places in
# the strips and channels only come after it. A region whose rows are already
# fuller than that target on average has no room left for them, so 55% of
# the row area is the bar for every region and for the core.
UTILIZATION_BAR = 0.55


def main():
    parser = argparse.ArgumentParser(description="Utilization, channels and strips of a placed or routed top.")
    parser.add_argument("--odb", required=True, help="placed or routed iquique_cmp database")
    parser.add_argument("--expect-fail", nargs="+", metavar="CHECK", help="pass only if these checks fail")
    args = parser.parse_args()

    check = Check("top_utilization")
    error = None
    try:
        check.require(args.odb)
        check.say(f"reading {args.odb}")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        if db.getChip() is None or db.getChip().getBlock() is None:
            raise RunError(f"{args.odb} holds no design")
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()

        # Find the partitions and the notch keep-out
        partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "cmp_partition"),
                            key=lambda inst: inst.getBBox().xMin())
        if len(partitions) != 4:
            raise RunError(f"{len(partitions)} cmp_partition instances, expected 4")
        notches = [blockage.getBBox() for blockage in block.getBlockages()
                   if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
        if len(notches) != 1:
            raise RunError(f"{len(notches)} placement blockages at the north-east corner, expected the notch")
        notch = notches[0]
        column_edge = notch.xMin()
        bottom = {inst.getBBox().yMin() for inst in partitions}
        top = {inst.getBBox().yMax() for inst in partitions}
        if len(bottom) != 1 or len(top) != 1:
            raise RunError("the partitions do not stand in one row")
        bottom, top = bottom.pop(), top.pop()
        check.say(f"die {die.xMax() / dbu:.2f} x {die.yMax() / dbu:.2f} um, column to x = {column_edge / dbu:.2f}, "
                  f"partitions {bottom / dbu:.2f} to {top / dbu:.2f}, notch from y = {notch.yMin() / dbu:.2f}")

        # Channels and strips against the document
        edges = [column_edge] + [edge for inst in partitions for edge in (inst.getBBox().xMin(), inst.getBBox().xMax())]
        gaps = [(edges[i + 1] - edges[i]) / dbu for i in range(0, len(edges) - 1, 2)]
        check.item("channel column to u_partition0", gaps[0] >= COLUMN_CHANNEL - TOLERANCE,
                   f"{gaps[0]:.3f} um, documented {COLUMN_CHANNEL}")
        for index in range(1, 4):
            gap = gaps[index]
            check.item(f"channel u_partition{index - 1} to u_partition{index}",
                       PARTITION_CHANNEL - TOLERANCE <= gap <= CHANNEL_LIMIT + TOLERANCE,
                       f"{gap:.3f} um, documented {PARTITION_CHANNEL:.2f} to {CHANNEL_LIMIT:.0f}")
        south = (bottom - die.yMin()) / dbu
        north = (notch.yMin() - top) / dbu
        check.item("south strip", south >= SOUTH_STRIP - TOLERANCE, f"{south:.3f} um high, documented {SOUTH_STRIP}")
        check.item("north strip", north >= NORTH_STRIP - TOLERANCE, f"{north:.3f} um high, documented at least {NORTH_STRIP}")

        # Regions as boxes in database units
        east = partitions[-1].getBBox().xMax()
        regions = {
            "column": [(die.xMin(), die.yMin(), column_edge, die.yMax())],
            "south strip": [(column_edge, die.yMin(), die.xMax(), bottom)],
            "north strip": [(column_edge, top, die.xMax(), notch.yMin())],
            "channels": [(edges[i], bottom, edges[i + 1], top) for i in range(0, len(edges) - 1, 2)],
            "east strip": [(east, bottom, die.xMax(), top)],
            "core": [(die.xMin(), die.yMin(), die.xMax(), die.yMax())],
        }

        def overlap(a, b):
            return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))

        # Count row area and standard-cell area in each region. Fill and
        # decap cells are left out, since they only take what is free.
        row_area = {name: 0 for name in regions}
        cell_area = {name: 0 for name in regions}
        cells = {name: 0 for name in regions}
        for row in block.getRows():
            box = row.getBBox()
            for name, boxes in regions.items():
                row_area[name] += sum(overlap((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area) for area in boxes)
        for inst in block.getInsts():
            master = inst.getMaster()
            filler = master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))
            if master.isBlock() or filler:
                continue
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            for name, boxes in regions.items():
                if any(area[0] <= x < area[2] and area[1] <= y < area[3] for area in boxes):
                    cell_area[name] += master.getWidth() * master.getHeight()
                    cells[name] += 1
        for name in regions:
            if row_area[name] == 0:
                raise RunError(f"no rows in the {name}")
            share = cell_area[name] / row_area[name]
            check.item(f"utilization {name}", share <= UTILIZATION_BAR,
                       f"{100 * share:.1f}% ({cells[name]} cells, {cell_area[name] / dbu / dbu:.0f} of "
                       f"{row_area[name] / dbu / dbu:.0f} um2 of rows), at most {100 * UTILIZATION_BAR:.0f}%")
    except Exception as caught:
        error = caught
    check.finish(args.expect_fail, error)


if __name__ == "__main__":
    main()
