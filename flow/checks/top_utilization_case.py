#!/usr/bin/env python3
# Top utilization case

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database reader
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the top with a narrow channel and a full strip.")
    parser.add_argument("--odb", required=True, help="placed or routed iquique_cmp database")
    parser.add_argument("--out", required=True, help="the copy to write")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Move u_partition1 five sites west, which narrows its west channel
    partition = block.findInst("u_partition1")
    x, y = partition.getLocation()
    status = partition.getPlacementStatus()
    partition.setPlacementStatus("PLACED")
    partition.setLocation(x - round(5 * 0.48 * dbu), y)
    partition.setPlacementStatus(status)
    print("top_utilization_case: moved u_partition1 by -2.40 um")

    # Fill the south strip's rows with buffers, end to end
    master = db.findMaster("sg13g2_buf_4")
    bottom = min(inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().getName() == "cmp_partition")
    added = 0
    for row in block.getRows():
        box = row.getBBox()
        if box.yMax() > bottom:
            continue
        for x in range(box.xMin(), box.xMax() - master.getWidth(), master.getWidth()):
            inst = odb.dbInst_create(block, master, f"case_fill_{added}")
            inst.setOrient(row.getOrient())
            inst.setLocation(x, box.yMin())
            inst.setPlacementStatus("PLACED")
            added += 1
    print(f"top_utilization_case: added {added} sg13g2_buf_4 in the south strip")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    odb.write_db(db, args.out)
    print(f"top_utilization_case: wrote {args.out}")


if __name__ == "__main__":
    main()
