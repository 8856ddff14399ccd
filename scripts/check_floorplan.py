#!/usr/bin/env python3
import fnmatch
import os
import sys
from pathlib import Path

import odb

env = os.environ
results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load_block():
    db = odb.dbDatabase.create()
    if env.get("CHECK_DEF"):
        for lef in [env["TECH_LEF"], env["SC_LEF"]] + env.get("ADDITIONAL_LEFS", "").split():
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), env["CHECK_DEF"])
    else:
        odb.read_db(db, str(Path(env["RESULTS_DIR"]) / f"{env['CHECK_STAGE']}.odb"))
    return db, db.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    while True:
        net = iterm.getNet()
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif master.startswith(("BUF", "INV", "HB")):
            iterm = inst.findITerm("A")
        else:
            return inst.getName()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ROUTING LAYERS
def check_layers(block):
    top = env.get("MAX_ROUTING_LAYER", "")
    record("routing layer", top == "M6", f"MAX_ROUTING_LAYER is {top or 'unset'}, the plan routes M1 to M6")

    signal_layers = set()
    supply_layers = set()
    for bterm in block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= layers
        else:
            signal_layers |= layers
    record("signal pin layers", signal_layers <= {"M2", "M3", "M4", "M5", "M6"},
           f"signal pins on {sorted(signal_layers)}")
    record("supply pin layers", supply_layers == {"M6"}, f"supply pins on {sorted(supply_layers)}")

    strap_layers = set()
    for net in block.getNets():
        for wire in net.getSWires():
            strap_layers |= {box.getTechLayer().getName() for box in wire.getWires()
                             if not box.isVia() and box.getWireShapeType() != "DRCFILL"}
    record("supply strap layers", strap_layers <= {"M1", "M2", "M5", "M6"} and {"M5", "M6"} <= strap_layers,
           f"grid on {sorted(strap_layers)}")


# UTILIZATION AND KEEP-OUTS
def check_area(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    outside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
        box = rect(inst.getBBox())
        if inst.isPlaced() and not inside(core, box):
            outside.append(inst.getName())
        for blockage in block.getBlockages():
            if not blockage.isSoft() and rect(blockage.getBBox()).overlaps(box):
                outside.append(inst.getName())
    utilization = cell_area / core_area
    planned = float(env.get("PLANNED_UTILIZATION", "0.58"))
    record("utilization", planned / 1.25 <= utilization <= planned,
           f"{100 * utilization:.1f}% of {core_area:.0f} um2 before the tree and repair, planned {100 * planned:.0f}% after")
    aspect = core.dx() / core.dy()
    record("aspect ratio", 1.8 <= aspect <= 2.2, f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, {aspect:.2f}:1")
    record("keep-outs", not outside, f"{len(outside)} cells outside the core or on a blockage {outside[:3]}")


# PIN SIDES
def check_pins(block):
    die = block.getDieArea()
    north = env.get("NORTH_PINS", "src_*").split()
    wrong = []
    order = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm.getBBox()
        reach = block.getDbUnitsPerMicron() // 2
        side = ("north" if die.yMax() - box.yMax() <= reach else
                "south" if box.yMin() - die.yMin() <= reach else "other")
        wanted = "north" if any(fnmatch.fnmatchcase(name, pattern) for pattern in north) else "south"
        if side != wanted:
            wrong.append(f"{name} on {side}")
        bus, _, index = name.partition("[")
        if index:
            order.setdefault(bus, []).append((int(index.rstrip("]")), box.xMin()))
    record("pin sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:4]}")
    unordered = [bus for bus, bits in order.items()
                 if [x for _, x in sorted(bits)] != sorted(x for _, x in bits)]
    record("bus order", not unordered, f"buses out of bit order: {unordered}")


# MACROS
def check_macros(block):
    allowed = env.get("MACRO_ORIENTATIONS", "R0 MY").split()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in allowed]
    record("macro orientation", not wrong, f"{len(macros)} macros, {len(wrong)} not in {allowed} {wrong[:3]}")


# SCAN CHAINS
def check_chains(block):
    chains = int(env.get("SCAN_CHAINS", "4"))
    lockup = env.get("SCAN_LOCKUP_CELL", "DLLx1_ASAP7_75t_L")
    first_stage = env.get("SCAN_FIRST_STAGE_PATTERN", "*sync.stage1*")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    lengths = []
    problems = []
    for c in range(chains):
        start = block.findBTerm(f"scan_in[{c}]")
        end = block.findBTerm(f"scan_out[{c}]")
        net = start.getNet() if start else None
        flops = []
        previous_tree = None
        previous_was_lockup = False
        reached = False
        for _ in range(len(scan_flops) + 100):
            if net is None:
                break
            if end is not None and end.getNet() is not None and net.getName() == end.getNet().getName():
                reached = True
                break
            step = None
            for iterm in net.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master == lockup) \
                        or (pin == "A" and master.startswith("BUF") and inst.getName().startswith("scan_out")):
                    step = inst
                    break
            if step is None:
                break
            master = step.getMaster().getName()
            if master.startswith("SDFH"):
                tree = clock_root(step.findITerm("CLK"))
                if previous_tree is not None and tree != previous_tree and not previous_was_lockup:
                    problems.append(f"chain {c} changes clock tree at {step.getName()} without a lockup latch")
                previous_tree = tree
                previous_was_lockup = False
                flops.append(step.getName())
                net = step.findITerm("QN").getNet()
            elif master == lockup:
                previous_was_lockup = True
                net = step.findITerm("Q").getNet()
            else:
                net = step.findITerm("Y").getNet()
        if not reached:
            problems.append(f"chain {c} does not run from scan_in[{c}] to scan_out[{c}]")
        if flops and fnmatch.fnmatchcase(flops[-1], first_stage):
            problems.append(f"chain {c} ends on the synchronizer stage {flops[-1]}")
        seen |= set(flops)
        lengths.append(len(flops))
    missing = len(scan_flops - seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {lengths} are not balanced")
    record("scan chains", not problems, f"lengths {lengths} {problems[:3]}")


def main():
    db, block = load_block()
    check_layers(block)
    check_area(block)
    check_pins(block)
    check_macros(block)
    check_chains(block)
    failed = results.count(False)
    print(f"floorplan checks: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
