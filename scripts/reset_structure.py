#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

VT_SUFFIX = re.compile(r"_(R|L|SL)$")


def base_name(cell_type):
    return VT_SUFFIX.sub("", cell_type)


# LIBERTY
# The kit's three Vt libraries hold the same cells with the same pins, so
# cells are keyed without their Vt suffix and any one Vt set is enough.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            outputs = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*output", block))
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", block)
                              or "clock_gating_integrated_cell" in block)
            reset_pins = set()
            clock_pins = set()
            for key, expression in re.findall(r"\b(clear|preset|clocked_on|enable)\s*:\s*\"([^\"]*)\"", block):
                target = clock_pins if key in ("clocked_on", "enable") else reset_pins
                target.update(re.findall(r"[A-Za-z_]\w*", expression))
            cells[base_name(name)] = {
                "outputs": outputs,
                "sequential": sequential,
                "reset": reset_pins,
                "clock": clock_pins,
            }
    return cells


# NETLIST
def read_netlist(netlist, top, scratch):
    scratch.mkdir(parents=True, exist_ok=True)
    json_path = scratch / f"{top}.json"
    command = ["yosys", "-q", "-p", f"read_verilog {netlist}; write_json {json_path}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        sys.exit("FAIL netlist: yosys not found")
    if result.returncode != 0:
        sys.exit(f"FAIL netlist: yosys could not read {netlist}\n{result.stderr.strip()}")
    with open(json_path) as stream:
        modules = json.load(stream)["modules"]
    if top not in modules:
        sys.exit(f"FAIL netlist: no module {top} in {netlist}")
    return modules[top]


def strip(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gate", action="append", required=True, metavar="SYNC=PORT",
                        help="a synchronizer and the output port that its rst_async_n may gate, repeatable")
    parser.add_argument("--synchronizers", type=int, required=True, help="expected count")
    parser.add_argument("--scratch", default="build/own_checks/reset_structure")
    args = parser.parse_args()

    missing = [path for path in [args.netlist] + args.liberty if not Path(path).is_file()]
    if missing:
        sys.exit(f"FAIL inputs: missing {' '.join(missing)}")

    gates = {}
    for entry in args.gate:
        synchronizer, _, port = entry.partition("=")
        if not synchronizer or not port or synchronizer in gates:
            sys.exit(f"FAIL inputs: --gate {entry} is not a new SYNC=PORT")
        gates[synchronizer] = port

    library = read_liberty(args.liberty)
    if not library:
        sys.exit("FAIL liberty: no cells read")
    module = read_netlist(args.netlist, args.top, Path(args.scratch))

    cells = {strip(name): cell for name, cell in module["cells"].items()}
    unknown_types = set()

    def outputs_of(cell):
        entry = library.get(base_name(cell["type"]))
        if entry is None:
            unknown_types.add(cell["type"])
            return set()
        return entry["outputs"]

    # Loads of every bit, with unknown cells taken as loads on every pin.
    loads = {}
    drivers = {}
    for name, cell in cells.items():
        outputs = outputs_of(cell)
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if pin in outputs:
                    drivers[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))

    output_ports = {}
    for port, info in module["ports"].items():
        if info["direction"] in ("output", "inout"):
            for bit in info["bits"]:
                if not isinstance(bit, str):
                    output_ports.setdefault(bit, []).append(port)

    # SYNCHRONIZERS
    pattern = re.compile(r"^(.*)\.rst_async_n\$")
    synchronizers = {}
    for name in cells:
        match = pattern.match(name)
        if match:
            synchronizers[match.group(1)] = name

    results = []

    def record(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    record("synchronizers", len(synchronizers) == args.synchronizers,
           f"{len(synchronizers)} found ({', '.join(sorted(synchronizers)) or 'none'}), "
           f"{args.synchronizers} expected")

    gates_reached = set()
    for prefix, flop in sorted(synchronizers.items()):
        gate = gates.get(prefix)
        retime = [name for name in cells if name.startswith(f"{prefix}.retime$")]
        if len(retime) != 1:
            record(prefix, False, f"{len(retime)} retiming flops named {prefix}.retime")
            continue

        # Forward cone of the flop's outputs through combinational cells
        start_bits = [bit for pin, bits in cells[flop]["connections"].items()
                      if pin in outputs_of(cells[flop]) for bit in bits if not isinstance(bit, str)]
        reached_from = {bit: flop for bit in start_bits}
        queue = deque(start_bits)
        visited_cells = {flop}
        violations = []
        retime_reached = False
        gated = set()

        def path_to(bit):
            chain = []
            while bit is not None and len(chain) < 40:
                cell = reached_from[bit]
                chain.append(cell)
                if cell == flop:
                    break
                inputs = [b for pin, bits in cells[cell]["connections"].items()
                          if pin not in outputs_of(cells[cell]) for b in bits if b in reached_from]
                bit = inputs[0] if inputs else None
            return " <- ".join(chain)

        while queue:
            bit = queue.popleft()
            for port in output_ports.get(bit, []):
                if gate is not None and (port == gate or port.startswith(gate + "[")):
                    gated.add(port)
                else:
                    violations.append(f"output port {port} via {path_to(bit)}")
            for name, pin in loads.get(bit, []):
                cell = cells[name]
                entry = library.get(base_name(cell["type"]))
                if entry is None:
                    violations.append(f"{name} ({cell['type']}) pin {pin} via {path_to(bit)}")
                elif entry["sequential"]:
                    if name == retime[0] and pin not in entry["reset"] | entry["clock"]:
                        retime_reached = True
                        continue
                    kind = "reset" if pin in entry["reset"] else "clock" if pin in entry["clock"] else "D logic"
                    violations.append(f"{kind} of {name} ({cell['type']}) pin {pin} via {path_to(bit)}")
                elif name not in visited_cells:
                    visited_cells.add(name)
                    for out_pin, out_bits in cell["connections"].items():
                        if out_pin in entry["outputs"]:
                            for out_bit in out_bits:
                                if not isinstance(out_bit, str) and out_bit not in reached_from:
                                    reached_from[out_bit] = name
                                    queue.append(out_bit)

        if gated:
            gates_reached.add(prefix)
        if violations:
            record(prefix, False, f"loads of rst_async_n besides its gating and retiming: {len(violations)}")
            for line in violations[:20]:
                print(f"  {line}")
        elif not retime_reached:
            record(prefix, False, f"rst_async_n does not reach the D pin of {retime[0]}")
        else:
            gating = f", gates {', '.join(sorted(gated))}" if gated else ""
            record(prefix, True, f"rst_async_n drives {retime[0]} D{gating} "
                   f"through {len(visited_cells) - 1} combinational cells")

    unreached = [f"{name} to {gates[name]}" for name in sorted(set(gates) - gates_reached)]
    reached = [f"{gates[name]} gated by {name}" for name in sorted(gates_reached)]
    record("gating", not unreached, f"no path from {', '.join(unreached)}" if unreached else ", ".join(reached))
    kit_cells = sorted(name for name in unknown_types if "_ASAP7_75t_" in name)
    record("liberty", not kit_cells, f"kit cells without liberty: {', '.join(kit_cells)}"
           if kit_cells else "every kit cell of the netlist has a liberty view")
    others = sorted(unknown_types - set(kit_cells))
    if others:
        print(f"note: {', '.join(others)} taken as loads on every pin")

    failed = results.count(False)
    print(f"reset structure {args.top}: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
