#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import read_cell_pins, read_netlist, used_cells  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD = 10000
MARGIN = 200


class ChainError(Exception):
    pass


def bit_index(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


# CHAIN TRACE
# Each chain is followed backwards from its scan_out bit through buffers,
# inverters, lockup latches and QN-to-SI links to a scan_in bit. A partition
# instance is passed through its own traced chain.
class Tracer:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.traced = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            for name, direction, _ in self.modules[cell].ports:
                if name == pin:
                    return direction
            return None
        return self.cell_pins.get(cell, {}).get(pin)

    def drivers(self, module):
        drivers = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                for offset, bit in enumerate(bits):
                    drivers[bit] = (cell, name, pin, offset, len(bits), pins)
        for lhs, rhs in module.assigns:
            for bit, source in zip(lhs, rhs):
                drivers[bit] = ("assign", source, None, 0, 1, None)
        return drivers

    def chains(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        drivers = self.drivers(module)
        inputs = set(module.port_bits("input"))
        outputs = [bit for bit in module.port_bits("output") if bit_index(bit)[0] == "scan_out"]
        result = {}
        for out_bit in outputs:
            chain = bit_index(out_bit)[1]
            try:
                result[chain] = self.trace(module, drivers, inputs, out_bit)
            except ChainError as error:
                result[chain] = {"error": str(error)}
        self.traced[name] = result
        return result

    def trace(self, module, drivers, inputs, bit):
        flops = []
        lockups = []
        inversions = 0
        parts = []
        seen = set()
        while True:
            if bit in seen:
                raise ChainError(f"loop at net {bit}")
            seen.add(bit)
            if bit in inputs:
                port, index = bit_index(bit)
                if port != "scan_in":
                    raise ChainError(f"ends on input {bit}")
                flops.reverse()
                lockups.reverse()
                parts.reverse()
                return {"start": index, "flops": flops, "length": len(flops), "inversions": inversions,
                        "lockups": lockups, "parts": parts}
            if bit not in drivers:
                raise ChainError(f"net {bit} has no driver")
            cell, name, pin, offset, width, pins = drivers[bit]
            if cell == "assign":
                bit = name
                continue
            if cell in self.modules:
                port_bits = self.modules[cell].bits(pin)
                port, index = bit_index(port_bits[offset])
                if port != "scan_out":
                    raise ChainError(f"net {bit} comes from {name}/{port_bits[offset]}")
                inner = self.chains(cell).get(index)
                if inner is None or "error" in inner:
                    raise ChainError(f"{name} chain {index} is broken")
                flops += [f"{name}/{flop}" for flop in reversed(inner["flops"])]
                lockups += [f"{name}/{latch}" for latch in reversed(inner["lockups"])]
                inversions += inner["inversions"]
                parts.append(f"{name}[{index}]")
                start = self.modules[cell].bits("scan_in")
                scan_in = pins["scan_in"]
                bit = scan_in[start.index(f"scan_in[{inner['start']}]")]
                continue
            family = re.sub(r"xp?\d.*$", "", cell)
            if family in ("BUF", "HB1", "HB2", "HB3", "HB4") and pin == "Y":
                bit = pins["A"][0]
            elif family in ("INV", "CKINVDC") and pin == "Y":
                inversions += 1
                bit = pins["A"][0]
            elif family.startswith("SDF") and pin == "QN":
                flops.append(name)
                inversions += 1
                if not pins.get("SI"):
                    raise ChainError(f"{name}/SI is not connected")
                bit = pins["SI"][0]
            elif family in ("DLL", "DHL") and pin == "Q":
                lockups.append(name)
                bit = pins["D"][0]
            else:
                raise ChainError(f"net {bit} is driven by {cell} {name}/{pin}")


def scan_flops(modules, name):
    """Every scan flop below a module, with partition flops under their instance."""
    flops = []
    for cell, instance, _ in modules[name].instances:
        if cell in modules:
            flops += [f"{instance}/{flop}" for flop in scan_flops(modules, cell)]
        elif cell.startswith("SDF"):
            flops.append(instance)
    return flops


# BENCH
def write_bench(path, module, pattern_path, output_path, length, scan_clock_copies):
    inputs = [(name, bus) for name, direction, bus in module.ports if direction == "input"]
    outputs = [(name, bus) for name, direction, bus in module.ports if direction == "output"]
    chains = len(module.bits("scan_in"))
    lines = [
        "`timescale 1ps/1ps",
        "module scan_shift_tb;",
        f"  reg [{chains - 1}:0] pattern [0:{length - 1}];",
        f"  reg [{chains - 1}:0] scan_in = 0;",
        "  reg scan_clk = 1'b0;",
    ]
    connections = []
    for name, bus in inputs:
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        if name in ("scan_clk", "scan_in"):
            connections.append(f".{name}({name})")
        elif name in scan_clock_copies:
            connections.append(f".{name}(scan_clk)")
        elif name in ("test_mode", "scan_en") or "rst" in name or name == "hresetn":
            # Shift mode, resets released
            ones = f"{{{abs(bus[0] - bus[1]) + 1}{{1'b1}}}}" if bus else "1'b1"
            connections.append(f".{name}({ones})")
        else:
            lines.append(f"  wire {width}{name} = 0;")
            connections.append(f".{name}({name})")
    for name, bus in outputs:
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        "  integer cycle;",
        "  integer file;",
        "  initial begin",
        f"    $readmemb(\"{pattern_path}\", pattern);",
        f"    file = $fopen(\"{output_path}\", \"w\");",
        f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD // 4} scan_clk = 1'b1;",
        f"      #{PERIOD // 2} scan_clk = 1'b0;",
        f"      #{PERIOD // 5} $fwrite(file, \"%b\\n\", scan_out);",
        f"      #{PERIOD // 4 - PERIOD // 5};",
        "    end",
        "    $fclose(file);",
        "    $display(\"scan shift bench done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("// Generated by scripts/scan_shift.py.\n")
        bench.write("\n".join(lines) + "\n")


def make_pattern(chains, length, seed):
    """One stream per chain: random bits around a run of ones and a run of zeros."""
    generator = random.Random(seed)
    streams = []
    for _ in range(chains):
        stream = [generator.randint(0, 1) for _ in range(length)]
        stream[64:96] = [1] * 32
        stream[96:128] = [0] * 32
        streams.append(stream)
    return streams


def measure(stream, observed, longest):
    """Shift count and polarity at which the observed stream follows the pattern."""
    total = len(observed)
    for length in range(1, min(longest, total - MARGIN // 2) + 1):
        for polarity in (0, 1):
            if all(observed[cycle] == str(stream[cycle + 1 - length] ^ polarity)
                   for cycle in range(length - 1, total)):
                return length, polarity
    return None, None


# SIMULATION
def simulate(args, modules, out_dir, length):
    module = modules[args.top]
    cells_path = os.path.join(out_dir, "cells.v")
    pattern_path = os.path.join(out_dir, "pattern.txt")
    output_path = os.path.join(out_dir, "scan_out.txt")
    bench_path = os.path.join(out_dir, "scan_shift_tb.sv")
    chains = len(module.bits("scan_in"))
    streams = make_pattern(chains, length, args.seed)
    with open(pattern_path, "w") as pattern:
        for cycle in range(length):
            pattern.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    write_bench(bench_path, module, pattern_path, output_path, length, args.scan_clock_copies)
    if os.path.exists(output_path):
        os.remove(output_path)

    sources = [cells_path] + args.netlist + [os.path.join(ROOT, "sim/fakeram_256x64.sv"), bench_path]
    build_log = os.path.join(out_dir, "build.log")
    run_log = os.path.join(out_dir, "run.log")
    start = time.time()
    if args.simulator == "verilator":
        obj_dir = os.path.join(out_dir, "obj_dir")
        shutil.rmtree(obj_dir, ignore_errors=True)
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY",
                 "--top-module", "scan_shift_tb", "--Mdir", obj_dir, "-O1",
                 "--build-jobs", str(args.jobs), "-CFLAGS", "-O1", "-o", "scan_shift_tb"] + sources
        run = [os.path.join(obj_dir, "scan_shift_tb")]
    else:
        binary = os.path.join(out_dir, "scan_shift.vvp")
        build = ["iverilog", "-g2012", "-Wno-timescale", "-s", "scan_shift_tb", "-o", binary] + sources
        run = ["vvp", "-n", binary]
    with open(build_log, "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode:
            return None, f"{args.simulator} did not build the bench (log {build_log})", streams, 0, 0
    built = time.time()
    with open(run_log, "w") as log:
        subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    finished = time.time()
    if not os.path.exists(output_path):
        return None, f"the bench wrote no scan_out record (log {run_log})", streams, built - start, finished - built
    with open(output_path) as record:
        rows = [line.strip() for line in record if line.strip()]
    if len(rows) != length:
        return None, f"{len(rows)} of {length} cycles recorded (log {run_log})", streams, built - start, finished - built
    observed = [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]
    return observed, None, streams, built - start, finished - built


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", help="name in the summary line (default: the top module)")
    parser.add_argument("--scan-clock-copies", nargs="*", default=[],
                        help="clock inputs that the level above drives from scan_clk in shift mode")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    label = f"scan shift {args.name or args.top}"

    def fail(message):
        print(f"FAIL {label}: {message}")
        return 1

    missing = [path for path in args.netlist if not os.path.isfile(path)]
    if missing:
        return fail(f"missing netlist {' '.join(missing)}")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    args.netlist = [os.path.abspath(path) for path in args.netlist]

    start = time.time()
    try:
        modules = read_netlist(args.netlist)
    except (ValueError, IndexError) as error:
        return fail(f"netlist not parsed: {error}")
    if args.top not in modules:
        return fail(f"no module {args.top} in {' '.join(args.netlist)}")

    # CELL MODELS
    cells_list = os.path.join(args.out, "cells.txt")
    with open(cells_list, "w") as listing:
        listing.write("\n".join(name for name in used_cells(modules) if name != "fakeram_256x64") + "\n")
    generator = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/scan_shift_cells.py"),
                                "--cells", cells_list, "--output", os.path.join(args.out, "cells.v")],
                               capture_output=True, text=True)
    if generator.returncode:
        return fail(f"cell models not written: {generator.stdout.strip()} {generator.stderr.strip()[-300:]}")
    cell_pins = read_cell_pins(os.path.join(args.out, "cells.v"))

    # TRACE
    tracer = Tracer(modules, cell_pins)
    chains = tracer.chains(args.top)
    if not chains:
        return fail("no scan_out port")
    problems = []
    on_chains = []
    for index, chain in sorted(chains.items()):
        if "error" in chain:
            problems.append(f"chain {index} not traced: {chain['error']}")
            continue
        if chain["start"] != index:
            problems.append(f"chain {index} starts at scan_in[{chain['start']}]")
        on_chains += chain["flops"]
    all_flops = scan_flops(modules, args.top)
    counts = {}
    for flop in on_chains:
        counts[flop] = counts.get(flop, 0) + 1
    off_chain = [flop for flop in all_flops if flop not in counts]
    repeated = [flop for flop, count in counts.items() if count > 1]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain: {' '.join(off_chain[:3])}"
                        f"{' ...' if len(off_chain) > 3 else ''}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops on more than one chain: {' '.join(repeated[:3])}"
                        f"{' ...' if len(repeated) > 3 else ''}")
    traced = time.time()

    # SHIFT
    # An untraced chain is shifted as if twice the mean length, so that the
    # simulation still shows where it breaks.
    longest = max(chain.get("length", 0) for chain in chains.values())
    if any("error" in chain for chain in chains.values()):
        longest = max(longest, 2 * len(all_flops) // len(chains))
    length = longest + MARGIN
    try:
        observed, error, streams, build_time, run_time = simulate(args, modules, args.out, length)
    except subprocess.TimeoutExpired:
        return fail(f"{args.simulator} timed out after {args.timeout} s")
    if error:
        return fail(error)

    failed = 0
    report = []
    for index, chain in sorted(chains.items()):
        measured, polarity = measure(streams[index], observed[index], length - 1)
        if "error" in chain:
            status = "FAIL"
            expected = "not traced"
        else:
            expected = f"{chain['length']} flops, {chain['inversions']} inversions, {len(chain['lockups'])} lockup latches"
            status = "PASS" if measured == chain["length"] and polarity == chain["inversions"] % 2 else "FAIL"
        seen = f"seen after {measured} shifts, {'inverted' if polarity else 'not inverted'}" if measured \
            else "pattern never seen"
        if status == "FAIL":
            failed += 1
        parts = f" through {' '.join(chain['parts'])}" if chain.get("parts") else ""
        report.append(f"  chain {index}: {status} {expected}{parts}, {seen}")
    with open(os.path.join(args.out, "chains.txt"), "w") as listing:
        for index, chain in sorted(chains.items()):
            listing.write(f"chain {index}: {' '.join(chain.get('flops', []))}\n")

    report += [f"  {problem}" for problem in problems]
    figures = (f"{len(chains)} chains, {len(on_chains)} of {len(all_flops)} scan flops, {length} shifts, "
               f"models and trace {traced - start:.0f} s, build {build_time:.0f} s, run {run_time:.0f} s "
               f"({args.simulator})")
    if failed or problems:
        report.append(f"FAIL {label}: {failed} of {len(chains)} chains failed, {len(problems)} structure problems, "
                      f"{figures}")
    else:
        report.append(f"PASS {label}: {figures}")
    print("\n".join(report))
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(report) + "\n")
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
