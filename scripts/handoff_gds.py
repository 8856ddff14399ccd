#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def read(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return layout


def own_content(layout, cell):
    """Digest of a cell's own shapes by layer and of its placements of other cells."""
    digest = hashlib.sha256()
    shapes = 0
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            info = layout.get_info(index)
            digest.update(f"L{info.layer}/{info.datatype}\n".encode())
            digest.update("\n".join(items).encode())
            shapes += len(items)
    placements = sorted(f"{inst.cell.name} {inst.dcplx_trans} {inst.na} {inst.nb}" for inst in cell.each_inst())
    digest.update("\n".join(placements).encode())
    return shapes, len(placements), digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--partition", help="partition cell that the GDS must contain")
    parser.add_argument("--placements", type=int, help="instances of the partition in the top")
    parser.add_argument("--reference", help="the partition's own GDS, which its cell must match")
    args = parser.parse_args()

    name = f"GDS {args.top}"
    failures = []
    for path in [args.gds] + ([args.reference] if args.reference else []):
        if not Path(path).is_file():
            print(f"FAIL {name}: missing {path}")
            return 1

    layout = read(args.gds)
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [args.top]:
        failures.append(f"top cells {' '.join(tops) or 'none'}, expected {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL {name}: no cell {args.top}")
        return 1
    shapes, placements, _ = own_content(layout, top)
    box = top.dbbox()
    print(f"  {args.top}: {shapes} shapes, {placements} placements, {layout.cells()} cells, "
          f"{box.width():.3f} x {box.height():.3f} um")
    if shapes == 0 or placements == 0:
        failures.append(f"{args.top} is empty")

    if args.partition:
        cell = layout.cell(args.partition)
        if cell is None:
            failures.append(f"no cell {args.partition}")
        else:
            shapes, placements, digest = own_content(layout, cell)
            box = cell.dbbox()
            used = sum(1 for inst in top.each_inst() if inst.cell.name == args.partition for _ in range(inst.size()))
            print(f"  {args.partition}: {shapes} shapes, {placements} placements, "
                  f"{box.width():.3f} x {box.height():.3f} um, placed {used} times in {args.top}")
            if shapes == 0 or placements == 0:
                failures.append(f"{args.partition} has no layout of its own (an outline only)")
            if args.placements is not None and used != args.placements:
                failures.append(f"{args.partition} placed {used} times, the netlist has {args.placements}")
            if args.reference:
                reference = read(args.reference)
                own = reference.cell(args.partition)
                if own is None:
                    failures.append(f"{args.reference} has no cell {args.partition}")
                else:
                    expected = own_content(reference, own)
                    if expected[2] != digest:
                        failures.append(f"{args.partition} differs from {args.reference} "
                                        f"({shapes} shapes and {placements} placements against "
                                        f"{expected[0]} and {expected[1]})")
                    else:
                        print(f"  {args.partition} matches {args.reference}")

    if failures:
        print(f"FAIL {name}: " + "; ".join(failures))
        return 1
    print(f"PASS {name}: {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
