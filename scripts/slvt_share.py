#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fillers and decaps carry no logic and are left out of the count.
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def masters_in_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL {path}: no block in the database")
    return [inst.getMaster().getName() for inst in chip.getBlock().getInsts()]


def masters_in_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    masters = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
            elif line.rstrip().endswith("(") and not line.lstrip().startswith("module"):
                sys.exit(f"FAIL {path}:{number}: unparsed line {line.strip()}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or final .odb, or a Verilog netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="percent")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        print(f"FAIL slvt share {args.level}: missing {path}")
        return 1
    masters = masters_in_database(path) if path.suffix == ".odb" else masters_in_netlist(path)

    counts = Counter()
    unknown = Counter()
    for master in masters:
        match = STANDARD_CELL.search(master)
        if match is None or master.startswith(PHYSICAL_ONLY):
            continue
        if match.group(1) in VT_NAMES:
            counts[VT_NAMES[match.group(1)]] += 1
        else:
            unknown[master] += 1

    total = sum(counts.values())
    if unknown:
        print(f"FAIL slvt share {args.level}: cells of no known Vt: {', '.join(sorted(unknown))}")
        return 1
    if total == 0:
        print(f"FAIL slvt share {args.level}: no standard cells in {path}")
        return 1

    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{name} {counts[name]:,}" for name in ("RVT", "LVT", "SLVT"))
    passed = share <= args.limit
    print(f"{mix} of {total:,} standard cells in {path.name}")
    print(f"{'PASS' if passed else 'FAIL'} slvt share {args.level}: "
          f"{share:.2f}% against {args.limit:g}% at most")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
