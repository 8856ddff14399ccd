#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_cells import DEFAULT_LIBERTY, NLDM, read_cells  # noqa: E402
from scan_shift_netlist import read_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOCKUP = re.compile(r"scan_lockup_")
SCAN_EN = "scan_en"


# EXCEPTIONS
# Each exception is found in its SDC by the text of its line, so the line
# numbers follow edits. Every other false or multicycle path of the level must
# match one of the OTHER patterns, so that a new exception inside one clock
# cannot pass unproved.
EXCEPTIONS = {
    "cocoa_trb": [
        ("func", r"set_max_delay 5000 .*-from \$functional_clocks -to \$lockup_inputs", "lockup"),
        ("func", r"set_false_path -hold -from \$functional_clocks -to \$lockup_inputs", "lockup"),
        ("func", r"set_max_delay 5000 .*-from \$lockups -to \$scan_inputs", "lockup"),
        ("func", r"set_false_path -hold -from \$lockups -to \$scan_inputs", "lockup"),
        ("func", r"set_false_path -hold -to \[get_pins \{u_port\*/trc_rst_n u_port\*/src_rst_n\}\]", "reset_pins"),
        ("shift", r"set_false_path -hold -to \[get_pins \{u_port\*/trc_rst_n u_port\*/src_rst_n\}\]", "reset_pins"),
        ("shift", r"set_false_path -hold -from \[all_registers\] -to \$scan_capture", "scan_capture"),
    ],
    "trb_port": [
        ("func", r"set_max_delay 889 .*-from \$lockups -to \[get_clocks \{src_clk trc_clk\}\]", "lockup"),
        ("func", r"set_false_path -hold -from \$lockups -to \[get_clocks \{src_clk trc_clk\}\]", "lockup"),
        ("shift", r"set_false_path -hold -from \[get_ports ts_gray\[\*\]\]", "timestamp_ports"),
    ],
}

# These paths start or end at a port without a clock, start on a virtual
# clock of their own, or join two different clocks in that mode. They are
# listed here and not proved.
OTHER = {
    "cocoa_trb": [
        ("func", r"set_false_path -hold -from \[get_ports \{trc_rst_n hresetn ts_rst_n\}\]"),
        ("func", r"set_false_path -hold -from \[get_ports scan_in\[\*\]\]"),
        ("func", r"set_false_path -hold -to \[get_ports scan_out\[\*\]\]"),
        ("func", r"set_false_path -hold -to \[get_pins u_port\*/ts_gray\*\]"),
        ("func", r"set_false_path -hold -from \[get_clocks ts_clk\] -to .*u_gray_sync"),
        ("func", r"set_false_path -hold -from \[get_clocks hclk\] -to .*u_request_sync"),
        ("func", r"set_false_path -hold -from \[get_cells \{\*u_ahb\*request_write.*-to \[get_clocks trc_clk\]"),
        ("func", r"set_false_path -hold -from \[get_clocks trc_clk\] -to .*u_acknowledge_sync"),
        ("func", r"set_false_path -hold -from \[get_cells \*u_control\*response_\*\] -to \[get_clocks hclk\]"),
        ("shift", r"set_false_path -hold -from \[get_ports \{trc_rst_n hresetn ts_rst_n\}\]"),
    ],
    "trb_port": [
        ("func", r"set_false_path -hold -from \[get_ports \{src_rst_n trc_rst_n\}\]"),
        ("func", r"set_false_path -hold -from \[get_ports ts_gray\[\*\]\]"),
        ("func", r"set_false_path -hold -from \[get_ports scan_in\[\*\]\]"),
        ("func", r"set_false_path -hold -to \[get_ports scan_out\[\*\]\]"),
        ("func", r"set_false_path -hold -from \[get_clocks src_clk\] -to \[get_pins \*u_write_sync"),
        ("func", r"set_false_path -hold -from \[get_clocks trc_clk\] -to \[get_pins \*u_read_sync"),
        ("func", r"set_false_path -hold -from \[get_cells \*u_fifo\*entry\*\] -to \[get_clocks trc_clk\]"),
        ("func", r"set_false_path -hold -from \[get_clocks src_clk\] -to \[get_pins \*u_trc_restart"),
        ("func", r"set_false_path -hold -from \[get_clocks trc_clk\] -to \[get_pins \*u_src_restart"),
        ("func", r"set_false_path -hold -from \[get_clocks trc_clk\] -to \[get_pins \*u_config\*u_request_sync"),
        ("func", r"set_false_path -hold -from \[get_clocks src_clk\] -to \[get_pins \*u_config\*u_ack_sync"),
        ("func", r"set_false_path -hold -from \[get_cells \*u_config\*hold_\*\] -to \[get_clocks src_clk\]"),
        ("func", r"set_false_path -hold -from \[get_cells \*u_config\*read_data\*\] -to \[get_clocks trc_clk\]"),
        ("func", r"set_false_path -hold -from \[get_clocks trc_clk\] -to \[get_pins \*u_flush\*u_request_sync"),
        ("func", r"set_false_path -hold -from \[get_clocks src_clk\] -to \[get_pins \*u_flush\*u_ack_sync"),
        ("shift", r"set_false_path -hold -from \[get_ports \{src_rst_n trc_rst_n\}\]"),
    ],
}

CASE_VALUE = {"func": "0", "shift": "1"}


class NotProved(Exception):
    pass


# LIBERTY
def macro_pins(paths):
    """Pin and bus directions of macro Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            pins = {}
            for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                depth = 1
                own = []
                for character in block[match.end():]:
                    depth += (character == "{") - (character == "}")
                    if depth == 0:
                        break
                    if depth == 1:
                        own.append(character)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", "".join(own))
                if direction:
                    pins[match.group(1)] = direction.group(1)
            cells[name] = pins
    return cells


def classify(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    kind = "logic"
    if cell["latch"]:
        kind = "latch"
    elif cell["ff"]:
        kind = "scan_flop" if {"SE", "SI", "D"} <= set(inputs) else "flop"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]].get("function", "").replace(" ", "").strip("()")
        if function == inputs[0]:
            kind = "buffer"
        elif function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            kind = "inverter"
    return {"kind": kind, "directions": {name: pins[name]["direction"] for name in inputs + outputs},
            "input": inputs[0] if kind in ("buffer", "inverter") else None,
            "output": outputs[0] if kind in ("buffer", "inverter") else None}


# NETLIST GRAPH
class Design:
    def __init__(self, module, modules, library, macros):
        self.module = module
        self.cells = {}          # instance -> cell name
        self.kinds = {}          # instance -> classification
        self.pins = {}           # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin), ("port", name) or ("constant", value)
        self.loads = {}          # net -> [(instance, pin)] or ("port", name)
        self.ports = {}

        for name, direction, _ in module.ports:
            for bit in module.bits(name):
                self.ports[bit] = direction
                if direction == "input":
                    self.set_driver(bit, ("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))

        for cell, instance, connections in module.instances:
            if cell in modules:
                directions = {}
                for name, direction, _ in modules[cell].ports:
                    directions[name] = direction
                kind = {"kind": "block", "directions": directions, "input": None, "output": None}
            elif cell in library:
                kind = library[cell]
            elif cell in macros:
                kind = {"kind": "macro", "directions": macros[cell], "input": None, "output": None}
            else:
                raise NotProved(f"no Liberty cell or module for {cell} ({instance})")
            self.cells[instance] = cell
            self.kinds[instance] = kind
            self.pins[instance] = {}
            for pin, bits in connections.items():
                direction = kind["directions"].get(pin)
                if direction is None:
                    raise NotProved(f"{instance}: pin {pin} is not on {cell}")
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pins[instance][label] = bit
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.set_driver(bit, (instance, label))
                    else:
                        self.loads.setdefault(bit, []).append((instance, label))

        # An assign is taken as a buffer.
        for lhs, rhs in module.assigns:
            for index, (left, right) in enumerate(zip(lhs, rhs)):
                instance = f"assign {left}"
                self.cells[instance] = "assign"
                self.kinds[instance] = {"kind": "buffer", "directions": {"A": "input", "Y": "output"},
                                        "input": "A", "output": "Y"}
                self.pins[instance] = {"A": right, "Y": left}
                self.set_driver(left, (instance, "Y"))
                if right.startswith("1'b"):
                    continue
                self.loads.setdefault(right, []).append((instance, "A"))

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise NotProved(f"net {net} has two drivers, {self.describe(self.driver[net])} and {self.describe(driver)}")
        self.driver[net] = driver

    def kind(self, instance):
        return self.kinds[instance]["kind"]

    def describe(self, point):
        instance, pin = point
        if instance == "port":
            return f"port {pin}"
        if instance == "constant":
            return f"constant {pin}"
        return f"{instance}/{pin}"

    def source(self, net):
        """Driver of a net behind buffers and inverters, with the inversion count."""
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("constant", net), inversions
            if net in seen:
                raise NotProved(f"buffer loop at net {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise NotProved(f"net {net} has no driver")
            instance, _ = driver
            if instance == "port" or self.kind(instance) not in ("buffer", "inverter"):
                return driver, inversions
            if self.kind(instance) == "inverter":
                inversions += 1
            net = self.pins[instance][self.kinds[instance]["input"]]

    def sinks(self, net):
        """Loads of a net behind buffers and inverters."""
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for load in self.loads.get(current, []):
                instance, pin = load
                if instance != "port" and self.kind(instance) in ("buffer", "inverter"):
                    output = self.pins[instance].get(self.kinds[instance]["output"])
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append(output)
                    continue
                found.append(load)
        return found

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        if net is None:
            raise NotProved(f"{instance}/{pin} is not connected")
        return net


# STRUCTURAL FACTS
def scan_enable_source(design, instance, pin="SE"):
    """The pin must come from the scan_en port without inversion."""
    driver, inversions = design.source(design.net(instance, pin))
    if driver != ("port", SCAN_EN) or inversions % 2:
        inverted = ", inverted" if inversions % 2 else ""
        raise NotProved(f"{instance}/{pin} comes from {design.describe(driver)}{inverted}, not from {SCAN_EN}")


def check_scan_enables(design):
    flops = [name for name in design.cells if design.kind(name) == "scan_flop"]
    for flop in flops:
        scan_enable_source(design, flop)
    blocks = [name for name in design.cells if design.kind(name) == "block"]
    for block in blocks:
        scan_enable_source(design, block, SCAN_EN)
    return len(flops), len(blocks)


def is_block_pin(design, point, prefix):
    instance, pin = point
    return instance != "port" and design.kind(instance) == "block" and pin.startswith(prefix)


def check_lockups(design, partition):
    latches = sorted(name for name in design.cells if LOCKUP.match(name))
    if not latches:
        raise NotProved("no scan_lockup_* latch in the netlist, so the SDC block applies to nothing")
    for latch in latches:
        if design.kind(latch) != "latch":
            raise NotProved(f"{latch} is a {design.cells[latch]}, not a latch")

        driver, _ = design.source(design.net(latch, "D"))
        instance, pin = driver
        from_flop = instance != "port" and design.kind(instance) == "scan_flop" and pin in ("Q", "QN")
        if not (from_flop or is_block_pin(design, driver, "scan_out")):
            raise NotProved(f"{latch}/D comes from {design.describe(driver)}, not from a scan flop or a scan_out pin")

        loads = design.sinks(design.net(latch, "Q"))
        if not loads:
            raise NotProved(f"{latch}/Q has no load")
        for load in loads:
            instance, pin = load
            if instance == "port":
                if not pin.startswith("scan_out"):
                    raise NotProved(f"{latch}/Q reaches port {pin}")
            elif design.kind(instance) == "scan_flop":
                if pin != "SI":
                    raise NotProved(f"{latch}/Q reaches {instance}/{pin}, not an SI pin")
                scan_enable_source(design, instance)
            elif is_block_pin(design, load, "scan_in"):
                if partition is None:
                    raise NotProved(f"{latch}/Q reaches {instance}/{pin}, and no partition netlist was read")
            else:
                raise NotProved(f"{latch}/Q reaches {design.describe(load)}")
    return latches


def check_partition_scan_inputs(design):
    """Inside the partition, scan_in reaches only SI pins and lockup D pins."""
    bits = [bit for bit, direction in design.ports.items() if direction == "input" and bit.startswith("scan_in")]
    if not bits:
        raise NotProved("the partition has no scan_in port")
    for bit in bits:
        for load in design.sinks(bit):
            instance, pin = load
            if instance != "port" and design.kind(instance) == "scan_flop" and pin == "SI":
                scan_enable_source(design, instance)
            elif instance != "port" and LOCKUP.match(instance) and pin == "D":
                pass
            else:
                raise NotProved(f"partition port {bit} reaches {design.describe(load)}")
    return len(bits)


def check_timestamp_ports(design):
    """Every ts_gray bit reaches only D pins of scan flops on scan_en."""
    bits = [bit for bit, direction in design.ports.items() if direction == "input" and re.match(r"ts_gray\b", bit)]
    if not bits:
        raise NotProved("no ts_gray port")
    flops = set()
    for bit in bits:
        loads = design.sinks(bit)
        if not loads:
            raise NotProved(f"{bit} has no load")
        for load in loads:
            instance, pin = load
            if instance == "port" or design.kind(instance) != "scan_flop" or pin != "D":
                raise NotProved(f"{bit} reaches {design.describe(load)}, not the D pin of a scan flop")
            scan_enable_source(design, instance)
            flops.add(instance)
    groups = sorted({re.sub(r"\[\d+\]", "[*]", flop) for flop in flops})
    return len(bits), f"{len(flops)} scan flops ({' '.join(groups[:3])}{' ...' if len(groups) > 3 else ''})"


# PROOFS
def prove_lockup(level, design, partition, mode, lines):
    latches = check_lockups(design, partition)
    flops, blocks = check_scan_enables(design)
    reason = (f"{len(latches)} lockup latches take D from scan flops or scan_out pins and drive only SI pins"
              f"{', partition scan_in pins' if level == 'cocoa_trb' else ''} and scan_out ports, "
              f"and all {flops} scan flops")
    if blocks:
        inputs = check_partition_scan_inputs(partition)
        partition_flops, _ = check_scan_enables(partition)
        reason += (f" and the scan_en pins of {blocks} partitions come from scan_en, and inside the partition"
                   f" the {inputs} scan_in bits reach only SI and lockup D pins and all {partition_flops}"
                   f" scan flops take SE from scan_en")
    else:
        reason += " take SE from scan_en"
    return reason + f", which the {mode} SDC holds at {CASE_VALUE[mode]}"


def prove_timestamp_ports(level, design, partition, mode, lines):
    bits, flops = check_timestamp_ports(design)
    return (f"the {bits} ts_gray bits reach only the D pins of {flops} whose SE comes from scan_en,"
            f" which the {mode} SDC holds at {CASE_VALUE[mode]}, so D is never captured")


def prove_timestamp_pins(level, design, partition, mode, lines):
    if partition is None:
        raise NotProved("the partition netlist was not read")
    blocks = [name for name in design.cells if design.kind(name) == "block"]
    if not blocks:
        raise NotProved("no partition instance in the netlist")
    for block in blocks:
        scan_enable_source(design, block, SCAN_EN)
        if not any(pin.startswith("ts_gray") for pin in design.pins[block]):
            raise NotProved(f"{block} has no ts_gray pin connected")
    bits, flops = check_timestamp_ports(partition)
    return (f"the scan_en pins of {len(blocks)} partitions come from scan_en, held at {CASE_VALUE[mode]} in {mode},"
            f" and inside the partition the {bits} ts_gray bits reach only the D pins of {flops}"
            f" whose SE comes from scan_en, so D is never captured")


def get_ports_patterns(text):
    """Port patterns of every get_ports in a line of Tcl."""
    patterns = []
    for match in re.finditer(r"get_ports\s+", text):
        position = match.end()
        depth = 0
        end = position
        while end < len(text):
            character = text[end]
            if character in "[{":
                depth += 1
            elif character in "]}":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        argument = text[position:end].replace("\\", "").replace('"', " ")
        if argument.startswith("[list"):
            argument = argument[len("[list"):-1]
        for word in argument.strip("{}").split():
            expression = re.escape(re.sub(r"\$\w+", "\0", word)).replace(r"\*", ".*").replace("\0", ".*")
            patterns.append(re.compile(expression))
    return patterns


def port_references(lines, ports):
    """Lines other than bounds and false paths that name one of the ports."""
    found = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#") or re.match(r"set_(max_delay|false_path)\b", text):
            continue
        if "all_inputs" in text and "set_input_delay" in text:
            found.append(number)
            continue
        if any(pattern.fullmatch(port) for pattern in get_ports_patterns(text) for port in ports):
            found.append(number)
    return found


def prove_reset_pins(level, design, partition, mode, lines):
    """The partitions' reset pins come from reset ports, so these paths have no launch clock."""
    blocks = [name for name in design.cells if design.kind(name) == "block"]
    if not blocks:
        raise NotProved("no partition instance in the netlist")
    ports = set()
    for block in blocks:
        for pin in ("trc_rst_n", "src_rst_n"):
            driver, inversions = design.source(design.net(block, pin))
            if driver[0] != "port" or not re.fullmatch(rf"{pin}\d*", driver[1]) or inversions % 2:
                raise NotProved(f"{block}/{pin} comes from {design.describe(driver)}, not from a reset port")
            if design.ports.get(driver[1]) != "input":
                raise NotProved(f"{block}/{pin} comes from {driver[1]}, which is not an input")
            ports.add(driver[1])
    references = port_references(lines, ports)
    if references:
        raise NotProved(f"the {mode} SDC names the reset ports outside bounds and false paths at lines"
                        f" {' '.join(map(str, references))}")
    return (f"the trc_rst_n and src_rst_n pins of {len(blocks)} partitions come from the reset ports through"
            f" buffers, and the {mode} SDC gives those ports no input delay, so the path has no launch clock")


# The exception ends only at D pins of scan flops (the SDC selects SDFH
# cells), and every scan flop takes SE from scan_en, which shift holds at 1,
# so no D pin captures in that mode.
def prove_scan_capture(level, design, partition, mode, lines):
    if mode != "shift":
        raise NotProved("a D-pin exception holds only in shift")
    if not any(re.search(r'ref_name =~ SDFH\*.*-filter "name == D"', line) for line in lines):
        raise NotProved("the capture pins are not the D pins of SDFH cells")
    flops, blocks = check_scan_enables(design)
    return (f"it ends at D pins of scan flops, and all {flops} scan flops take SE from scan_en,"
            f" held at 1 in shift, so no D pin captures")


PROOFS = {"scan_capture": prove_scan_capture, "lockup": prove_lockup, "timestamp_ports": prove_timestamp_ports, "timestamp_pins": prove_timestamp_pins,
          "reset_pins": prove_reset_pins}


# SDC
def read_sdc(path):
    with open(path) as stream:
        return stream.read().splitlines()


def find_line(lines, pattern):
    numbers = [number for number, line in enumerate(lines, 1)
               if not line.lstrip().startswith("#") and re.search(pattern, line)]
    return numbers


def check_case(lines, mode):
    pattern = rf"^\s*set_case_analysis {CASE_VALUE[mode]} \[get_ports {SCAN_EN}\]"
    if not any(re.search(pattern, line) for line in lines):
        raise NotProved(f"the SDC does not hold {SCAN_EN} at {CASE_VALUE[mode]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(EXCEPTIONS))
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--partition", help="final netlist of trb_port, for the top")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--liberty", nargs="*", help="standard cell Liberty files (default: the kit's SS corner)")
    parser.add_argument("--macro-liberty", nargs="*",
                        default=[os.path.join(NLDM, "fakeram_256x64.lib")])
    parser.add_argument("--name", help="name in the summary line (default: the level)")
    args = parser.parse_args()
    name = args.name or args.level

    def fail(message):
        print(f"FAIL exception proof {name}: {message}")
        return 1

    # Inputs
    paths = [args.netlist] + ([args.partition] if args.partition else [])
    for path in paths + args.macro_liberty:
        if not os.path.isfile(path):
            return fail(f"{path} is missing")
    if args.level == "cocoa_trb" and not args.partition:
        return fail("the top needs the partition netlist (--partition)")
    liberty = args.liberty or sorted(glob.glob(os.path.join(NLDM, DEFAULT_LIBERTY)))
    if not liberty:
        return fail(f"no Liberty file matches {os.path.join(NLDM, DEFAULT_LIBERTY)}")

    sdcs = {}
    for mode in ("func", "shift"):
        path = os.path.join(args.constraints, f"{args.level}.{mode}.sdc")
        if not os.path.isfile(path):
            return fail(f"{path} is missing")
        sdcs[mode] = (os.path.relpath(path, ROOT) if path.startswith(ROOT) else path, read_sdc(path))

    try:
        modules = {}
        for path in paths:
            read = read_netlist([path])
            modules.update(read)
        if args.level not in modules:
            return fail(f"no module {args.level} in {args.netlist}")
        wanted = set()
        for module in modules.values():
            wanted |= {cell for cell, _, _ in module.instances if cell not in modules}
        macros = macro_pins(args.macro_liberty)
        library = {cell: classify(data) for cell, data in read_cells(liberty, wanted - set(macros)).items()}
        design = Design(modules[args.level], modules, library, macros)
        partition = None
        if args.partition:
            if "trb_port" not in modules:
                return fail(f"no module trb_port in {args.partition}")
            partition = Design(modules["trb_port"], modules, library, macros)
    except (NotProved, ValueError, IndexError) as error:
        return fail(f"netlist not read: {error}")

    # Proofs
    proved = 0
    failed = 0
    results = []
    used = {mode: set() for mode in sdcs}
    for mode, pattern, proof in EXCEPTIONS[args.level]:
        path, lines = sdcs[mode]
        numbers = find_line(lines, pattern)
        if len(numbers) != 1:
            results.append((path, 0, f"NOT PROVED {path}: {len(numbers)} lines match {pattern!r}"))
            failed += 1
            continue
        number = numbers[0]
        used[mode].add(number)
        try:
            check_case(lines, mode)
            reason = PROOFS[proof](args.level, design, partition, mode, lines)
        except NotProved as error:
            results.append((path, number, f"NOT PROVED {path}:{number}: {error}"))
            failed += 1
            continue
        results.append((path, number, f"PROVED {path}:{number}: {reason}"))
        proved += 1

    # Other exceptions
    other = 0
    for mode, (path, lines) in sdcs.items():
        known = [pattern for pattern_mode, pattern in OTHER[args.level] if pattern_mode == mode]
        for number, line in enumerate(lines, 1):
            if line.lstrip().startswith("#") or not re.search(r"\bset_(false_path|multicycle_path)\b", line):
                continue
            if number in used[mode]:
                continue
            if any(re.search(pattern, line) for pattern in known):
                other += 1
                continue
            results.append((path, number, f"NOT PROVED {path}:{number}: exception not listed as crossing"
                                          f" or unclocked: {line.strip()}"))
            failed += 1
    for _, _, text in sorted(results):
        print(text)

    if failed:
        print(f"FAIL exception proof {name}: {failed} exceptions not proved, {proved} proved, "
              f"{other} crossings or unclocked paths not in scope")
        return 1
    print(f"PASS exception proof {name}: {proved} exceptions proved, "
          f"{other} crossings or unclocked paths not in scope")
    return 0


if __name__ == "__main__":
    sys.exit(main())
