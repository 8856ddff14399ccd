#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Fill and decaps are left out, taps are counted, as the sign-off placement
# figures do.
PHYSICAL_ONLY_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_ONLY_NAMES = ("DECAP", "FILL")


def load_block(path, lefs):
    import odb

    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    return None if chip is None else chip.getBlock()


def overlap(box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(width, 0) * max(height, 0)


def size(box, dbu):
    width, height = box.dx() / dbu, box.dy() / dbu
    return width, height, f"{width:.2f} x {height:.2f} um ({width / height:.2f}:1)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final .odb, or a .def read with --lefs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=75.0, help="percent")
    parser.add_argument("--target", default="", help="the specification's utilization and aspect, as text")
    args = parser.parse_args()

    name = f"utilization {args.level}"
    path = Path(args.design)
    if not path.is_file():
        print(f"FAIL {name}: missing {path}")
        return 1
    block = load_block(path, args.lefs)
    if block is None:
        print(f"FAIL {name}: no block in {path}")
        return 1

    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        print(f"FAIL {name}: no core area in {path}")
        return 1

    # Area by kind, in square database units
    cells = taps = macros = physical = 0
    counts = {"cells": 0, "taps": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += overlap(inst.getBBox(), core)
            counts["macros"] += 1
        elif kind == "CORE_WELLTAP":
            taps += area
            counts["taps"] += 1
        elif kind in PHYSICAL_ONLY_TYPES or master.getName().startswith(PHYSICAL_ONLY_NAMES):
            physical += area
        elif master.isCore():
            cells += area
            counts["cells"] += 1
        else:
            print(f"FAIL {name}: {inst.getName()} is a {kind} cell, which the check does not know")
            return 1

    core_area = core.dx() * core.dy()
    free = core_area - macros
    if counts["cells"] == 0 or free <= 0:
        print(f"FAIL {name}: {counts['cells']} standard cells, {free / dbu / dbu:.1f} um2 of core free of macros")
        return 1

    square = float(dbu * dbu)
    utilization = 100.0 * (cells + taps) / free
    signoff_style = 100.0 * (cells + taps + macros) / core_area
    core_width, core_height, core_text = size(core, dbu)
    _, _, die_text = size(die, dbu)
    print(f"die {die_text}, core {core_text}, {core_area / square:.1f} um2")
    print(f"macros and partitions {counts['macros']}, {macros / square:.1f} um2 inside the core; "
          f"free core {free / square:.1f} um2")
    print(f"standard cells {counts['cells']:,} ({cells / square:.1f} um2) and taps {counts['taps']:,} "
          f"({taps / square:.1f} um2); fill and decaps {physical / square:.1f} um2 not counted")
    print(f"cells, taps and macros over the whole core: {signoff_style:.1f}%")

    passed = utilization <= args.limit
    verdict = "PASS" if passed else "FAIL"
    over = "" if passed else f" over {args.limit:g}%"
    print(f"{verdict} {name}: {utilization:.1f}% of the core free of macros{over} "
          f"({args.target + ', ' if args.target else ''}bar {args.limit:g}%), core {core_text}, die {die_text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
