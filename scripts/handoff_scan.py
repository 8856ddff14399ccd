#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^(INV|CKINV)")
ORDER_FIELDS = ["chain", "position", "instance", "cell", "kind", "clock_root", "functional_clock",
                "shift_clock", "si_inverted", "chain_inversions"]


class ChainError(Exception):
    pass


def load_block(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ChainError(f"{path} holds no block")
    return chip.getBlock()


def bus_index(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# CLOCK TREES
# A tree starts at a port or at the first cell that is neither a buffer, an
# inverter nor a clock gate, as the flow's stitch sees it. The clock mux
# (AO22) takes the functional clock on A1 and scan_clk on B1.
class Clocks:
    def __init__(self):
        self.cache = {}

    def source_port(self, iterm):
        while True:
            net = iterm.getNet()
            if net is None:
                return None
            for bterm in net.getBTerms():
                return bterm.getName()
            source = driver(net)
            if source is None:
                return None
            inst = source.getInst()
            master = inst.getMaster().getName()
            if BUFFERS.match(master) or INVERTERS.match(master):
                iterm = inst.findITerm("A")
            else:
                return None

    def tree(self, iterm):
        """Root, functional clock and shift clock of a clock pin."""
        net = iterm.getNet()
        if net is None:
            raise ChainError(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no clock net")
        if net.getName() in self.cache:
            return self.cache[net.getName()]
        start = net
        while True:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if ports:
                result = (ports[0], ports[0], ports[0])
                break
            source = driver(net)
            if source is None:
                raise ChainError(f"clock net {net.getName()} has no driver")
            inst = source.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif BUFFERS.match(master) or INVERTERS.match(master):
                net = inst.findITerm("A").getNet()
            elif master.startswith("AO22"):
                functional = self.source_port(inst.findITerm("A1"))
                shift = self.source_port(inst.findITerm("B1"))
                result = (inst.getName(), functional or "?", shift or "?")
                break
            else:
                result = (inst.getName(), "?", "?")
                break
            if net is None:
                raise ChainError(f"clock path of {start.getName()} ends on an open pin of {inst.getName()}")
        self.cache[start.getName()] = result
        return result


# PARTITION CHAINS
# The top sees a partition as one cell. Its chains come from the partition's
# own scan order, and its clock ports are followed into the top's trees.
def read_partition(path):
    chains = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            chains.setdefault(int(row["chain"]), []).append(row)
    if not chains:
        raise ChainError(f"{path} lists no scan cells")
    return chains


def partition_cells(inst, chain, clocks, partition, inverted):
    rows = partition.get(chain)
    if rows is None:
        raise ChainError(f"{inst.getName()} has no chain {chain} in its scan order")
    cells = []
    resolved = {}
    for row in rows:
        key = (row["functional_clock"], row["shift_clock"])
        if key not in resolved:
            functional_pin = inst.findITerm(row["functional_clock"])
            shift_pin = inst.findITerm(row["shift_clock"])
            if functional_pin is None or shift_pin is None:
                raise ChainError(f"{inst.getName()} has no clock pin {row['functional_clock']} or {row['shift_clock']}")
            resolved[key] = (clocks.tree(functional_pin)[1], clocks.tree(shift_pin)[2])
        functional, shift = resolved[key]
        cells.append({
            "instance": f"{inst.getName()}/{row['instance']}", "cell": row["cell"], "kind": row["kind"],
            "clock_root": f"{inst.getName()}/{row['clock_root']}", "functional_clock": functional,
            "shift_clock": shift, "si_inverted": int(row["si_inverted"]) ^ inverted,
        })
    return cells


# CHAIN TRACE
# Each chain is followed back from its scan_out bit to a scan_in bit, through
# buffers, inverters, QN to SI, lockup latches and partition chains, and then
# put in shift order.
def trace(block, out_port, clocks, partition, lockup_cell):
    bterm = block.findBTerm(out_port)
    if bterm is None or bterm.getNet() is None:
        raise ChainError(f"{out_port} is missing or unconnected")
    net = bterm.getNet()
    backward = []
    inversions = 0
    seen = set()
    while True:
        if net.getName() in seen:
            raise ChainError(f"loop at net {net.getName()}")
        seen.add(net.getName())
        inputs = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if inputs:
            port, index = bus_index(inputs[0])
            if port != "scan_in":
                raise ChainError(f"{out_port} traces back to input {inputs[0]}")
            break
        source = driver(net)
        if source is None:
            raise ChainError(f"net {net.getName()} has no driver")
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        if BUFFERS.match(master):
            net = inst.findITerm("A").getNet()
        elif INVERTERS.match(master):
            inversions += 1
            net = inst.findITerm("A").getNet()
        elif master.startswith("SDFH") and pin == "QN":
            inversions += 1
            backward.append(("flop", inst, inversions))
            net = inst.findITerm("SI").getNet()
        # Repair may resize a lockup latch (DLLx2 in place of DLLx1), so the
        # latch is known by its name and cell family.
        elif (master == lockup_cell or (inst.getName().startswith("scan_lockup_")
                                        and master.startswith(lockup_cell.split("x")[0]))) and pin == "Q":
            backward.append(("lockup", inst, inversions))
            net = inst.findITerm("D").getNet()
        elif master in partition and bus_index(pin)[0] == "scan_out":
            index = bus_index(pin)[1]
            backward.append(("partition", inst, index, inversions))
            inner = partition[master].get(index)
            if inner is None:
                raise ChainError(f"{inst.getName()} has no chain {index} in its scan order")
            inversions += int(inner[0]["chain_inversions"])
            net = inst.findITerm(f"scan_in[{index}]").getNet()
        else:
            raise ChainError(f"net {net.getName()} is driven by {master} {inst.getName()}/{pin}")
        if net is None:
            raise ChainError(f"{inst.getName()} has an open scan input")

    # From the inversions counted back from scan_out, each cell's SI polarity
    # relative to scan_in follows by difference.
    total = inversions
    cells = []
    for item in reversed(backward):
        if item[0] == "partition":
            _, inst, index, after = item
            inner = partition[inst.getMaster().getName()]
            parity = (total - after - int(inner[index][0]["chain_inversions"])) % 2
            cells += partition_cells(inst, index, clocks, inner, parity)
            continue
        kind, inst, after = item
        root, functional, shift = clocks.tree(inst.findITerm("CLK"))
        cells.append({
            "instance": inst.getName(), "cell": inst.getMaster().getName(), "kind": kind, "clock_root": root,
            "functional_clock": functional, "shift_clock": shift, "si_inverted": (total - after) % 2,
        })
    return inputs[0], cells, total


def segments(cells):
    runs = []
    for cell in cells:
        key = (cell["kind"] == "lockup", cell["clock_root"])
        if runs and runs[-1]["key"] == key and not key[0]:
            runs[-1]["cells"].append(cell)
        else:
            runs.append({"key": key, "cells": [cell]})
    return runs


def write_text(path, level, database, chains, unchained, partitions):
    lines = [f"{level} scan chains, traced from {database}", ""]
    lines.append(f"{'chain':<6} {'scan in':<13} {'scan out':<13} {'flops':>6} {'lockups':>8} {'inversions':>11}")
    for number, (scan_in, scan_out, cells, inversions) in sorted(chains.items()):
        kinds = Counter(cell["kind"] for cell in cells)
        lines.append(f"{number:<6} {scan_in:<13} {scan_out:<13} {kinds['flop']:>6} {kinds['lockup']:>8} {inversions:>11}")
    lines.append("")
    lines.append("Segments in shift order. A flop takes SI on the rising edge of its clock, and a lockup latch")
    lines.append("is open while its clock is low.")
    for number, (scan_in, scan_out, cells, _) in sorted(chains.items()):
        lines.append("")
        lines.append(f"chain {number}: {scan_in} to {scan_out}")
        lines.append(f"  {'kind':<7} {'cells':>5}  {'first':<48} {'last':<48} {'clock tree':<40} functional/shift clock")
        for run in segments(cells):
            first, last = run["cells"][0], run["cells"][-1]
            kind = "lockup" if run["key"][0] else "flops"
            lines.append(f"  {kind:<7} {len(run['cells']):>5}  {first['instance']:<48} {last['instance']:<48} "
                         f"{first['clock_root']:<40} {first['functional_clock']}/{first['shift_clock']}")
    lines.append("")
    if unchained:
        lines.append(f"Flops of this level on no chain ({len(unchained)}):")
        lines += [f"  {name} {cell}" for name, cell in sorted(unchained)]
    else:
        lines.append("Every flop of this level is on a chain.")
    if partitions:
        lines.append(f"Flops of {', '.join(partitions)} on no chain are listed in its own description.")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final .odb of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--partition", nargs="*", default=[], metavar="CELL=CSV",
                        help="scan order of a partition cell, from its own run")
    parser.add_argument("--lockup-cell", default="DLLx1_ASAP7_75t_L")
    args = parser.parse_args()

    def fail(message):
        print(f"FAIL scan description {args.level}: {message}")
        return 1

    if not Path(args.database).is_file():
        return fail(f"missing {args.database}")
    try:
        partition = {}
        for entry in args.partition:
            cell, _, path = entry.partition("=")
            if not Path(path).is_file():
                return fail(f"missing {path}")
            partition[cell] = read_partition(path)
        block = load_block(args.database)
        clocks = Clocks()
        outputs = sorted((bus_index(term.getName())[1], term.getName()) for term in block.getBTerms()
                         if bus_index(term.getName())[0] == "scan_out")
        if not outputs:
            return fail("the level has no scan_out port")
        chains = {}
        for number, port in outputs:
            scan_in, cells, inversions = trace(block, port, clocks, partition, args.lockup_cell)
            if not any(cell["kind"] == "flop" for cell in cells):
                return fail(f"chain {number} holds no flop")
            chains[number] = (scan_in, port, cells, inversions)
    except ChainError as error:
        return fail(str(error))

    on_chain = {cell["instance"] for chain in chains.values() for cell in chain[2]}
    if len(on_chain) != sum(len(chain[2]) for chain in chains.values()):
        return fail("a cell stands on two chains")
    sequential = ("SDFH", "DFF")
    unchained = [(inst.getName(), inst.getMaster().getName()) for inst in block.getInsts()
                 if inst.getMaster().getName().startswith(sequential) and inst.getName() not in on_chain]
    scan_unchained = [name for name, cell in unchained if cell.startswith("SDFH")]
    if scan_unchained:
        return fail(f"{len(scan_unchained)} scan flops on no chain, first {scan_unchained[0]}")

    with open(args.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=ORDER_FIELDS, lineterminator="\n")
        writer.writeheader()
        for number, (_, _, cells, inversions) in sorted(chains.items()):
            for position, cell in enumerate(cells):
                writer.writerow({"chain": number, "position": position, **cell, "chain_inversions": inversions})
    write_text(args.text, args.level, args.database, chains, unchained, sorted(partition))

    flops = sum(1 for chain in chains.values() for cell in chain[2] if cell["kind"] == "flop")
    lockups = sum(1 for chain in chains.values() for cell in chain[2] if cell["kind"] == "lockup")
    lengths = [sum(1 for cell in chain[2] if cell["kind"] == "flop") for chain in chains.values()]
    print(f"PASS scan description {args.level}: {len(chains)} chains, {flops} flops "
          f"({min(lengths)} to {max(lengths)} a chain), {lockups} lockup latches, {len(unchained)} flops on no chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
