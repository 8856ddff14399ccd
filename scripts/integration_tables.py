#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
FLAT_CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SIDES = {"N": "north", "S": "south", "E": "east", "W": "west"}
SOURCE_PIN = re.compile(r"^src_(data|valid|ready|clk|rst_n)(\d+)$")
LIMIT_TEXT = re.compile(r"\(at (?:most|least) ([-0-9.]+)\)")


class Missing(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing {path}")
    return path


def read_lines(path):
    return need(path).read_text().splitlines()


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def ps(value, digits=1):
    if value is None:
        return "none"
    text = f"{value:.{digits}f}"
    return "0.0" if text in ("-0.0", "-0.00") else text


def um(value):
    return f"{value:.3f}"


# RST OUTPUT
class Document:
    def __init__(self):
        self.lines = []

    def text(self, *paragraph):
        self.lines += list(paragraph) + [""]

    def heading(self, title, mark):
        self.lines += [title, mark * len(title), ""]

    def table(self, header, rows, widths=None):
        if not rows:
            raise Missing(f"table {' / '.join(header)} has no rows")
        self.lines += [".. list-table::", "   :header-rows: 1"]
        if widths:
            self.lines.append("   :widths: " + " ".join(str(width) for width in widths))
        self.lines.append("")
        for row in [header] + rows:
            if len(row) != len(header):
                raise Missing(f"table {' / '.join(header)}: row of {len(row)} cells")
            for index, cell in enumerate(row):
                self.lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else " "))
        self.lines.append("")


def literal(name):
    return f"``{name}``"


# SIGN-OFF REPORTS
def read_report(folder):
    report = json.loads(need(Path(folder) / "report.json").read_text())
    for key in ("verdict", "checks", "inputs", "figures"):
        if key not in report:
            raise Missing(f"{folder}/report.json has no {key}")
    return report


def report_item(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item
    raise Missing(f"sign-off report has no item {check} {name}")


def recorded_hash(report, suffix):
    found = [digest for path, digest in report["inputs"].items() if path.endswith(suffix)]
    if len(found) != 1:
        raise Missing(f"sign-off report records {len(found)} inputs ending in {suffix}")
    return found[0]


def slack_item(report, name):
    """Worst slack in ps, its path and failing endpoints, from a slack item."""
    item = report_item(report, "slack", name)
    match = re.match(r"^(-?[0-9.]+) ns \(at least [-0-9.]+\), (.+?)(?:; (\d+) of (\d+) endpoints miss.*)?$", item["text"])
    if not match:
        raise Missing(f"unread sign-off item slack {name}: {item['text']}")
    failing = int(match.group(3)) if match.group(3) else 0
    return float(match.group(1)) * 1000, match.group(2), failing


def port_skew_item(report, mode, corner, clock):
    item = report_item(report, "clocks", f"port_skew/{mode}/{corner}/{clock}")
    pattern = r"^([0-9.]+) ns \(at most ([0-9.]+)\), .* mean ([0-9.]+); \d+ of (\d+) port registers over$"
    match = re.match(pattern, item["text"])
    if not match:
        raise Missing(f"unread sign-off item clocks port_skew/{mode}/{corner}/{clock}: {item['text']}")
    return {"spread": float(match.group(1)) * 1000, "limit": float(match.group(2)) * 1000,
            "mean": float(match.group(3)) * 1000, "registers": int(match.group(4)), "status": item["status"]}


def timing_table(folder, mode, corner):
    """Endpoint slacks, ports, sink arrivals and reference registers of one sign-off session."""
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    table = {"slack": [], "port": {}, "sink": defaultdict(list), "reference": {}}
    for line in read_lines(path):
        words = line.split("\t")
        if words[0] == "slack" and len(words) == 7:
            table["slack"].append((words[2], float(words[4]) * 1000, words[5], words[6]))
        elif words[0] == "port" and len(words) >= 3:
            table["port"][words[1]] = words[2]
        elif words[0] == "sink" and len(words) == 4:
            table["sink"][words[1]].append(float(words[3]) * 1000)
        elif words[0] == "reference" and len(words) == 4:
            table["reference"][words[1]] = (words[2], float(words[3]) * 1000)
    if not table["slack"] or not table["port"]:
        raise Missing(f"{path} holds no endpoint slacks or ports")
    return table


# INPUTS
class Sources:
    def __init__(self, args):
        if not args.run or not args.port_run:
            raise Missing("no run name given")
        self.run = {"cocoa_trb": args.run, "trb_port": args.port_run}
        self.results = {"cocoa_trb": Path(args.top_results), "trb_port": Path(args.port_results)}
        self.signoff = {"cocoa_trb": Path(args.top_signoff), "trb_port": Path(args.port_signoff)}
        self.flat = Path(args.flat)
        self.hold = Path(args.hold)
        self.handoff = Path(args.handoff)
        self.reports = {level: read_report(folder) for level, folder in self.signoff.items()}
        self.sessions = {}

    def session(self, level, mode, corner):
        key = (level, mode, corner)
        if key not in self.sessions:
            self.sessions[key] = timing_table(self.signoff[level], mode, corner)
        return self.sessions[key]

    def check_databases(self):
        for level, results in self.results.items():
            database = results / "6_final.odb"
            if sha256(database) != recorded_hash(self.reports[level], "/6_final.odb"):
                raise Missing(f"{database} is not the database that the sign-off in {self.signoff[level]} read")

    def check_flat_inputs(self):
        """The flat sessions list the size of each netlist and parasitics file that they read."""
        record = [line.split() for line in read_lines(self.flat / "inputs.txt")]
        for level, results in self.results.items():
            for name in ("6_final.v", "6_final.spef"):
                size = need(results / name).stat().st_size
                listed = [words for words in record if len(words) >= 9 and f"/{level}/" in words[-1]
                          and words[-1].endswith("/" + name)]
                if len(listed) != 1 or int(listed[0][4]) != size:
                    raise Missing(f"the flat sessions in {self.flat} did not read a {level} {name} of {size} bytes")


# PINS
def load_block(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(need(path)))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Missing(f"{path} holds no block")
    return chip.getBlock()


def pin_side(box, die):
    if box.xMin() == die.xMin():
        return "W"
    if box.xMax() == die.xMax():
        return "E"
    if box.yMin() == die.yMin():
        return "S"
    if box.yMax() == die.yMax():
        return "N"
    return "inside"


def bus_index(name):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_pins(block):
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    signals = []
    supplies = defaultdict(list)
    for term in block.getBTerms():
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise Missing(f"pin {term.getName()} has no shape")
        if term.getSigType() in ("POWER", "GROUND"):
            supplies[term.getName()] += [(box.getTechLayer().getName(), box.xMin() / scale, box.yMin() / scale,
                                          box.xMax() / scale, box.yMax() / scale) for box in boxes]
            continue
        for box in boxes:
            bus, index = bus_index(term.getName())
            signals.append({
                "name": term.getName(), "bus": bus, "index": index, "direction": term.getIoType().lower(),
                "side": pin_side(box, die), "layer": box.getTechLayer().getName(),
                "x": (box.xMin() + box.xMax()) / 2 / scale, "y": (box.yMin() + box.yMax()) / 2 / scale,
                "width": (box.xMax() - box.xMin()) / scale, "height": (box.yMax() - box.yMin()) / scale,
            })
    if not signals:
        raise Missing("the top has no signal pins")
    return (die.xMax() - die.xMin()) / scale, (die.yMax() - die.yMin()) / scale, signals, supplies


def along(pin):
    return pin["x"] if pin["side"] in ("N", "S") else pin["y"]


def step_text(values):
    values = sorted(set(round(value, 3) for value in values))
    if len(values) == 1:
        return um(values[0])
    steps = {round(second - first, 3) for first, second in zip(values, values[1:])}
    if len(steps) == 1:
        return f"{um(values[0])} to {um(values[-1])} every {um(steps.pop())}"
    return f"{um(values[0])} to {um(values[-1])}, {len(values)} positions"


def write_pins(document, width, height, signals, supplies):
    document.heading("Pins", "=")
    document.text(
        f"The die is {um(width)} by {um(height)} um with its origin at the southwest corner. Positions are "
        "pin centres in um, taken from the final database. Every signal pin touches the die edge given.")

    inside = [pin["name"] for pin in signals if pin["side"] == "inside"]
    if inside:
        raise Missing(f"{len(inside)} signal pins do not touch the die edge, first {inside[0]}")

    shapes = Counter((pin["layer"], um(pin["width"]), um(pin["height"])) for pin in signals)
    depth = {side: sorted({um(pin["y"] if side in "NS" else pin["x"]) for pin in signals if pin["side"] == side})
             for side in "NSEW"}
    document.text("Signal pin shapes: " + ", ".join(
        f"{layer} {width} by {height} um ({count} pins)" for (layer, width, height), count in sorted(shapes.items())) + ". "
        + " ".join(f"Pins on the {SIDES[side]} edge have their centre at {'y' if side in 'NS' else 'x'} = "
                   f"{' or '.join(values)} um." for side, values in depth.items() if values))

    # SOURCE PORTS
    document.heading("Source ports", "-")
    ports = defaultdict(dict)
    for pin in signals:
        match = SOURCE_PIN.match(pin["bus"])
        if match:
            ports[int(match.group(2))].setdefault(match.group(1), []).append(pin)
    if sorted(ports) != list(range(8)):
        raise Missing(f"source ports found for {sorted(ports)}, expected 0 to 7")
    rows = []
    for number in range(8):
        groups = ports[number]
        for kind in ("data", "valid", "ready", "clk", "rst_n"):
            if kind not in groups:
                raise Missing(f"no src_{kind}{number} pin")
        pins = [pin for group in groups.values() for pin in group]
        if len({(pin["side"], pin["layer"]) for pin in pins}) != 1:
            raise Missing(f"source port {number} spans several edges or layers")
        data = sorted(groups["data"], key=lambda pin: pin["index"])
        if [pin["index"] for pin in data] != list(range(len(data))):
            raise Missing(f"src_data{number} bits are not 0 to {len(data) - 1}, one pin each")
        positions = [along(pin) for pin in data]
        ordered = positions == sorted(positions) or positions == sorted(positions, reverse=True)
        rows.append([str(number), SIDES[pins[0]["side"]], pins[0]["layer"], str(len(data)), um(positions[0]),
                     um(positions[-1]), "yes" if ordered else "no"]
                    + [um(along(groups[kind][0])) for kind in ("valid", "ready", "clk", "rst_n")])
    document.text("Each source port N has ``src_data``\\ N, ``src_valid``\\ N, ``src_ready``\\ N, ``src_clk``\\ N "
                  "and ``src_rst_n``\\ N. Positions are x in um. Bit order says whether the data bits run in "
                  "order of their index along the edge.")
    document.table(["N", "edge", "layer", "data bits", "first data bit", "last data bit", "bit order", "valid",
                    "ready", "clk", "rst_n"], rows)

    # OTHER SIGNAL PINS
    document.heading("Other signal pins", "-")
    groups = defaultdict(list)
    for pin in signals:
        if not SOURCE_PIN.match(pin["bus"]):
            groups[(pin["side"], pin["layer"], pin["bus"])].append(pin)
    rows = []
    for (side, layer, bus), pins in sorted(groups.items(), key=lambda entry: (entry[0][0], min(map(along, entry[1])))):
        pins.sort(key=lambda pin: -1 if pin["index"] is None else pin["index"])
        first, last = pins[0], pins[-1]
        name = bus if first["index"] is None else f"{bus}[{last['index']}:{first['index']}]"
        directions = sorted({pin["direction"] for pin in pins})
        first_text = um(along(first)) if first["index"] is None else f"[{first['index']}] {um(along(first))}"
        last_text = "" if len(pins) == 1 else f"[{last['index']}] {um(along(last))}"
        rows.append([literal(name), "/".join(directions), SIDES[side], layer, first_text, last_text])
    document.text("Positions are y in um on the east and west edges and x on the north and south edges.")
    document.table(["pin", "direction", "edge", "layer", "first bit", "last bit"], rows)

    # SUPPLY PINS
    document.heading("Supply pins", "-")
    rows = []
    for net in sorted(supplies):
        by_layer = defaultdict(list)
        for layer, x_min, y_min, x_max, y_max in supplies[net]:
            by_layer[layer].append((x_min, y_min, x_max, y_max))
        for layer in sorted(by_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0), reverse=True):
            boxes = by_layer[layer]
            sizes = sorted({f"{um(x_max - x_min)} by {um(y_max - y_min)}" for x_min, y_min, x_max, y_max in boxes})
            size = ", ".join(sizes) if len(sizes) <= 2 else f"{len(sizes)} sizes"
            rows.append([net, layer, str(len(boxes)), size, placement(boxes, width, height, f"{net} on {layer}")])
    document.text("Supply shapes that the final database marks as pins, in um. The M8 shapes are the ends of the "
                  "M8 straps and the M1 and M2 shapes the ends of the cell rails. Bumps land on the M9 straps "
                  "(section Supply drop).")
    document.table(["net", "layer", "shapes", "size", "placement"], rows)


# A shape that spans the die is a strap, any other lies at the edges that it touches.
def placement(boxes, width, height, label):
    x_centres = [(x_min + x_max) / 2 for x_min, _, x_max, _ in boxes]
    y_centres = [(y_min + y_max) / 2 for _, y_min, _, y_max in boxes]
    if all(y_max - y_min > 0.9 * height for _, y_min, _, y_max in boxes):
        return "vertical straps over the die, x " + step_text(x_centres)
    if all(x_max - x_min > 0.9 * width for x_min, _, x_max, _ in boxes):
        return "horizontal straps over the die, y " + step_text(y_centres)
    edges = set()
    for x_min, y_min, x_max, y_max in boxes:
        touching = {side for side, touches in (("W", x_min <= 0), ("E", x_max >= width), ("S", y_min <= 0),
                                               ("N", y_max >= height)) if touches}
        if not touching:
            raise Missing(f"{label}: a shape at ({um(x_min)}, {um(y_min)}) neither spans the die nor touches an edge")
        edges |= touching
    names = " and ".join(SIDES[side] for side in "NSEW" if side in edges)
    if edges <= {"W", "E"}:
        return f"{names} edges, y " + step_text(y_centres)
    if edges <= {"N", "S"}:
        return f"{names} edges, x " + step_text(x_centres)
    return f"{names} edges"


# CLOCKS
def read_sinks(folder, corner):
    path = Path(folder) / f"func_{corner.lower()}" / "clock_sinks.txt"
    lines = read_lines(path)
    if not lines or lines[-1] != "complete":
        raise Missing(f"{path} is incomplete")
    sinks = []
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 6:
            raise Missing(f"{path}: unread line {line}")
        sinks.append({"clock": words[0], "group": words[1], "kind": words[2], "late": float(words[3]),
                      "early": float(words[4]), "pin": words[5]})
    return sinks


def sink_rows(sinks):
    """Sink groups of each clock pin, for the insertion table."""
    groups = defaultdict(list)
    for sink in sinks:
        clock = sink["clock"]
        groups[(clock, "all sinks")].append(sink)
        if clock == "trc_clk":
            if sink["group"].startswith("u_port"):
                groups[(clock, "partition registers")].append(sink)
            elif sink["kind"] == "sram":
                groups[(clock, "SRAM clock pins")].append(sink)
            else:
                groups[(clock, "top registers and latches")].append(sink)
    return groups


def clock_order(clock):
    names = ["trc_clk"] + [f"src_clk{number}" for number in range(8)] + ["hclk", "ts_clk"]
    return names.index(clock) if clock in names else len(names)


def write_clocks(document, sources):
    run, port_run = sources.run["cocoa_trb"], sources.run["trb_port"]
    document.heading("Clock insertion", "=")
    corners = {corner: read_sinks(sources.flat, corner) for corner in FLAT_CORNERS}
    groups = {corner: sink_rows(sinks) for corner, sinks in corners.items()}
    if set(groups["SS"]) != set(groups["FF"]):
        raise Missing("the flat sessions at SS and FF list different clocks")
    for clock in ["trc_clk"] + [f"src_clk{number}" for number in range(8)] + ["hclk", "ts_clk"]:
        if (clock, "all sinks") not in groups["SS"]:
            raise Missing(f"the flat sessions give no sink of {clock}")

    document.text(
        f"Flat timing of {run} with the partitions of {port_run} ({literal('make flat-timing')}, functional mode). "
        "Each figure is the latest arrival of the rising edge at a sink, from the clock pin, with the SDC's late "
        "derate, in ps. The largest is the insertion delay and the spread is the skew. Sinks are register, latch "
        "and SRAM clock pins. The trc_clk rows count the partitions' registers through the top's tree.")
    rows = []
    for clock, group in sorted(groups["SS"], key=lambda key: (clock_order(key[0]), key[1] != "all sinks", key[1])):
        cells = [literal(clock), group, str(len(groups["SS"][(clock, group)]))]
        for corner in FLAT_CORNERS:
            late = [sink["late"] for sink in groups[corner][(clock, group)]]
            cells += [ps(min(late)), ps(max(late)), ps(max(late) - min(late))]
        rows.append(cells)
    document.table(["clock pin", "group", "sinks", "SS least", "SS insertion", "SS skew", "FF least",
                    "FF insertion", "FF skew"], rows)

    # PORT REGISTERS
    document.heading("Clock arrival at the port registers", "-")
    document.text(
        "The port budgets count from the mean clock arrival at the registers of each interface. Sign-off "
        "measures that mean on its own level from the level's clock pin, without the partitions for the top. "
        "The spread is the largest distance of a port register from the mean.")
    rows = []
    interfaces = {
        "cocoa_trb": [("func", "trc_clk", "drain"), ("func", "hclk", "AHB-Lite"), ("shift", "scan_clk", "all, in shift")],
        "trb_port": [("func", "src_clk", "source"), ("func", "trc_clk", "word and configuration"),
                     ("shift", "scan_clk", "all, in shift")],
    }
    for level, entries in interfaces.items():
        for mode, clock, interface in entries:
            figures = {corner: port_skew_item(sources.reports[level], mode, corner, clock) for corner in CORNERS}
            rows.append([level, sources.run[level], literal(clock), mode, interface, str(figures["SS"]["registers"])]
                        + [ps(figures[corner]["mean"]) for corner in CORNERS]
                        + [ps(max(figures[corner]["spread"] for corner in CORNERS)), ps(figures["SS"]["limit"])])
    document.table(["level", "run", "clock", "mode", "ports", "registers", "mean SS", "mean TT", "mean FF",
                    "worst spread", "spread limit"], rows)

    # FLAT REFERENCE
    document.text(
        "The top's source budgets count from registers inside the partitions, which the top's sign-off cannot "
        "see. The flat sessions give the arrival at the register that each level's sign-off took as the "
        "reference for its mean, from the top's clock pin, latest and earliest with the SDC's derates, in ps. "
        "The source rows use the partition's reference register in each partition.")
    arrivals = {corner: {(sink["clock"], sink["pin"]): sink for sink in corners[corner]} for corner in FLAT_CORNERS}
    rows = []
    pins = [("trc_clk", "cocoa_trb", "trc_clk", ""), ("hclk", "cocoa_trb", "hclk", "")]
    pins += [(f"src_clk{number}", "trb_port", "src_clk", f"u_port{number}/") for number in range(8)]
    for clock, level, reference_clock, prefix in pins:
        cells = [literal(clock)]
        for corner in FLAT_CORNERS:
            reference = sources.session(level, "func", corner)["reference"].get(reference_clock)
            if reference is None:
                raise Missing(f"the {level} sign-off session func {corner} has no reference register of {reference_clock}")
            pin = prefix + reference[0]
            sink = arrivals[corner].get((clock, pin))
            if sink is None:
                raise Missing(f"the flat {corner} session has no arrival of {clock} at {pin}")
            cells += [literal(pin), ps(sink["late"]), ps(sink["early"])]
        rows.append(cells)
    document.table(["clock pin", "reference register at SS", "SS latest", "SS earliest", "reference register at FF",
                    "FF latest", "FF earliest"], rows)

    # SCAN CLOCK
    document.text(
        "Flat timing does not time the shift mode's clock. Sign-off gives the scan_clk arrival at the sinks of "
        "each level from that level's own scan_clk pin, in ps. The top's row leaves out the partitions' "
        "registers, and the partition's row starts at its pin.")
    rows = []
    for level in ("cocoa_trb", "trb_port"):
        cells = [level, sources.run[level]]
        for corner in CORNERS:
            sinks = sources.session(level, "shift", corner)["sink"].get("scan_clk")
            if not sinks:
                raise Missing(f"the {level} sign-off session shift {corner} lists no scan_clk sink")
            if corner == "SS":
                cells.append(str(len(sinks)))
            cells += [ps(min(sinks)), ps(max(sinks))]
        rows.append(cells)
    document.table(["level", "run", "sinks", "SS least", "SS most", "TT least", "TT most", "FF least", "FF most"], rows)


# PORT BUDGETS
INTERFACES = [
    ("src_data", "input", re.compile(r"^src_data\d+\[\d+\]$")),
    ("src_valid", "input", re.compile(r"^src_valid\d+$")),
    ("src_ready", "output", re.compile(r"^src_ready\d+$")),
    ("drain_data, drain_valid", "output", re.compile(r"^drain_(data\[\d+\]|valid)$")),
    ("drain_ready", "input", re.compile(r"^drain_ready$")),
    ("AHB-Lite inputs", "input",
     re.compile(r"^(hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready)$")),
    ("AHB-Lite outputs", "output", re.compile(r"^(hrdata\[\d+\]|hreadyout|hresp)$")),
]
RESET_TO_READY = re.compile(r"^src_rst_n\d+$")


def interface_slacks(table):
    worst = {}
    for kind, slack, end, start in table["slack"]:
        check = "setup" if kind in ("setup", "output setup") else "hold" if kind in ("hold", "output hold") else None
        if check is None:
            continue
        for name, direction, pattern in INTERFACES:
            port = end if direction == "output" else start
            if not pattern.match(port):
                continue
            labels = [name]
            if name == "src_ready" and RESET_TO_READY.match(start):
                labels.append("src_rst_n to src_ready")
            for label in labels:
                count, least = worst.get((label, check), (0, None))
                worst[(label, check)] = (count + (slack < 0), slack if least is None else min(least, slack))
    return worst


def read_flat_timing(folder, mode, corner):
    path = Path(folder) / f"{mode}_{corner.lower()}" / "timing.txt"
    lines = read_lines(path)
    if not lines or lines[-1] != "complete":
        raise Missing(f"{path} is incomplete")
    figures = {"pins": {}}
    for line in lines[:-1]:
        words = line.split()
        if len(words) == 3 and words[0] in ("setup", "hold"):
            figures[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        elif len(words) == 4 and words[0] == "pins":
            figures["pins"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words == ["pins", words[1], "none"]:
            figures["pins"].update({(words[1], "setup"): None, (words[1], "hold"): None})
        elif words and words[0] == "failing":
            continue
        else:
            raise Missing(f"{path}: unread line {line}")
    for check in ("setup", "hold"):
        for figure in ("wns", "endpoints"):
            if (check, figure) not in figures:
                raise Missing(f"{path} has no {check} {figure}")
        figures[(check, "path")] = first_path(Path(folder) / f"{mode}_{corner.lower()}" / f"paths_{check}.rpt",
                                              figures[(check, "wns")])
    return figures


def first_path(path, worst):
    start = end = slack = None
    for line in read_lines(path):
        if start is None and line.startswith("Startpoint: "):
            start = line.split()[1]
        elif end is None and line.startswith("Endpoint: "):
            end = line.split()[1]
        elif slack is None and line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            slack = float(line.split()[0])
            break
    if start is None or end is None or slack is None:
        raise Missing(f"{path} holds no complete path")
    if worst is not None and abs(slack - worst) > 0.05:
        raise Missing(f"{path}: first path has slack {slack}, the session's worst is {worst}")
    return f"{start} to {end}"


def write_ports(document, sources):
    run, port_run = sources.run["cocoa_trb"], sources.run["trb_port"]
    document.heading("Port budgets as timed", "=")
    document.text(
        f"Worst slack in ps at the top's ports in functional mode, with the specification's budgets as input and "
        f"output delays. The abstract columns come from the sign-off of {run}, which times the partitions by "
        f"their Liberty views, so every source port figure there rests on the abstract and is an estimate. A "
        "port's slack is that of the worst endpoint whose worst path starts or ends at the port, and the "
        "src_ready rows include the asynchronous path from src_rst_n, which also has a row of its own. None "
        "marks an interface at which no endpoint's worst path starts or ends, since sign-off keeps one path "
        "an endpoint. The flat "
        f"columns come from the flat timing of {run} with the partitions of {port_run}, through the partitions' "
        "source pins, and are given for the source ports only. The count of failing endpoints follows in "
        "brackets where it is not zero.")
    abstract = {corner: interface_slacks(sources.session("cocoa_trb", "func", corner)) for corner in CORNERS}
    flat_figures = {corner: read_flat_timing(sources.flat, "func", corner) for corner in FLAT_CORNERS}
    expected = [(name, check) for name, _, _ in INTERFACES for check in ("setup", "hold")]
    expected.insert(6, ("src_rst_n to src_ready", "setup"))
    rows = []
    for label, check in expected:
        cells = [label, check]
        for corner in CORNERS:
            entry = abstract[corner].get((label, check))
            if entry is None:
                cells.append("none")
                continue
            failing, worst = entry
            cells.append(ps(worst) + (f" ({failing})" if failing else ""))
        for corner in FLAT_CORNERS:
            if label not in ("src_data", "src_valid", "src_ready"):
                cells.append("")
                continue
            if (label, check) not in flat_figures[corner]["pins"]:
                raise Missing(f"the flat {corner} session has no figure for the {label} pins, {check}")
            cells.append(ps(flat_figures[corner]["pins"][(label, check)]))
        rows.append(cells)
    document.table(["ports", "check", "abstract SS", "abstract TT", "abstract FF", "flat SS", "flat FF"], rows)


# ABSTRACT AND FLAT
def write_abstract_flat(document, sources):
    run, port_run = sources.run["cocoa_trb"], sources.run["trb_port"]
    document.heading("Abstract and flat timing", "=")
    document.text(
        f"Worst slack in ps of every mode and corner. The abstract columns are the sign-off of {run}, with each "
        "partition as its Liberty view, and take the worse of the register and the output checks. The flat "
        f"columns are the flat timing of {run} with the netlists and parasitics of {port_run}. Flat timing runs "
        "at SS and FF only. Paths that touch an SRAM are estimates in both, because its view is typical only.")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat_figures = read_flat_timing(sources.flat, mode, corner) if corner in FLAT_CORNERS else None
            for check in ("setup", "hold"):
                entries = [slack_item(sources.reports["cocoa_trb"], f"{kind}/{mode}/{corner}")
                           for kind in (check, f"output_{check}")]
                worst = min(entries, key=lambda entry: entry[0])
                failing = sum(entry[2] for entry in entries)
                cells = [mode, corner, check, ps(worst[0]), literal(worst[1]), str(failing)]
                if flat_figures is None:
                    cells += ["not run", "", ""]
                else:
                    cells += [ps(flat_figures[(check, "wns")]), literal(flat_figures[(check, "path")]),
                              str(int(flat_figures[(check, "endpoints")]))]
                rows.append(cells)
    document.table(["mode", "corner", "check", "abstract", "abstract worst path", "abstract failing", "flat",
                    "flat worst path", "flat failing"], rows)


# HOLD
def read_hold(path):
    lines = read_lines(path)
    figures = {"classes": [], "srams": []}
    section = None
    for line in lines:
        match = re.match(r"^Hold buffers (\d+) cells, ([0-9.]+) um2, ([0-9.]+)% \(limit ([0-9.]+)%\)", line)
        if match:
            figures["buffers"] = (int(match.group(1)), float(match.group(2)), float(match.group(3)), float(match.group(4)))
        match = re.match(r"^Standard-cell area ([0-9.]+) um2", line)
        if match:
            figures["area"] = float(match.group(1))
        match = re.match(r"^Worst shift hold of any endpoint, .*: SS (\S+) at (\S+),$", line)
        if match:
            figures["worst_ss"] = (match.group(1), match.group(2))
        match = re.match(r"^FF (\S+) at (\S+)\.$", line)
        if match:
            figures["worst_ff"] = (match.group(1), match.group(2))
        if line.startswith("| class | crossings |"):
            section = "classes"
            continue
        if line.startswith("| SRAM | input pins |"):
            section = "srams"
            continue
        if line.startswith("|---"):
            continue
        if line.startswith("| ") and section in ("classes", "srams"):
            cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
            figures[section].append(cells)
            continue
        section = None if not line.startswith("|") else section
        if re.match(r"^(PASS|FAIL) hold report ", line):
            figures["verdict"] = line.split()[0]
    for key in ("buffers", "area", "worst_ss", "worst_ff", "verdict"):
        if key not in figures:
            raise Missing(f"{path} has no {key.replace('_', ' ')} line (not the current hold report?)")
    if not figures["classes"]:
        raise Missing(f"{path} has no table of crossing classes")
    return figures


def write_hold(document, sources):
    run, port_run = sources.run["cocoa_trb"], sources.run["trb_port"]
    document.heading("Hold", "=")
    document.text(
        f"From the hold report of each level ({literal('make hold-report-LEVEL')}) on the final database of "
        f"{run} (top) and {port_run} (partition), in shift mode at SS and FF and, for the SRAM inputs, in "
        "functional mode at FF. Slacks in ps. Slacks at the partitions' pins rest on their Liberty views and "
        "SRAM slacks on the SRAM's typical-only view, so both are estimates.")
    rows = []
    crossings = []
    srams = []
    for level, name in sources.run.items():
        path = sources.hold / f"{level}.rpt"
        database = sources.results[level] / "6_final.odb"
        if need(path).stat().st_mtime < need(database).stat().st_mtime:
            raise Missing(f"{path} is older than {database}")
        figures = read_hold(path)
        count, area, share, limit = figures["buffers"]
        rows.append([level, name, figures["verdict"],
                     f"{share:.2f}% ({count} cells, {area:.1f} of {figures['area']:.1f} um2)", f"{limit:g}%",
                     f"{figures['worst_ss'][0]} at {literal(figures['worst_ss'][1])}",
                     f"{figures['worst_ff'][0]} at {literal(figures['worst_ff'][1])}"])
        for cells in figures["classes"]:
            if len(cells) != 5:
                raise Missing(f"{path}: unread class row {cells}")
            crossings.append([level] + cells)
        for cells in figures["srams"]:
            if len(cells) != 4:
                raise Missing(f"{path}: unread SRAM row {cells}")
            srams.append(cells)
    document.table(["level", "run", "report", "hold buffers", "limit", "worst shift hold SS", "worst shift hold FF"],
                   rows)
    document.text("Scan crossings between clock trees, by class:")
    document.table(["level", "class", "crossings", "with lockup latch", "worst hold SS", "worst hold FF"], crossings)
    if not srams:
        raise Missing("the top's hold report lists no SRAM input pins")
    holds = [float(cells[3]) for cells in srams]
    worst = min(srams, key=lambda cells: float(cells[3]))
    document.text(
        f"SRAM inputs at FF in functional mode (estimate): {len(srams)} macros with "
        f"{sum(int(cells[1]) for cells in srams)} input pins, worst {ps(min(holds))} ps at {literal(worst[2])}, "
        f"best macro {ps(max(holds))} ps.")


# SCAN
def read_scan(path):
    lines = read_lines(path)
    match = re.match(r"^(\S+) scan chains, traced from (\S+)$", lines[0]) if lines else None
    if not match:
        raise Missing(f"{path} does not start with its traced database")
    chains = {}
    segments = defaultdict(list)
    unchained = None
    current = None
    for line in lines[1:]:
        words = line.split()
        summary = re.match(r"^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\d+)\s+(\d+)$", line)
        if summary:
            chains[int(summary.group(1))] = {"in": summary.group(2), "out": summary.group(3),
                                             "flops": int(summary.group(4)), "lockups": int(summary.group(5)),
                                             "inversions": int(summary.group(6))}
            continue
        heading = re.match(r"^chain (\d+): ", line)
        if heading:
            current = int(heading.group(1))
            continue
        if current is not None and len(words) == 6 and words[0] in ("flops", "lockup"):
            segments[current].append({"kind": words[0], "cells": int(words[1]), "first": words[2],
                                      "root": words[4], "clocks": words[5]})
            continue
        found = re.match(r"^Flops of this level on no chain \((\d+)\):$", line)
        if found:
            expected_unchained = int(found.group(1))
            unchained = []
            current = None
            continue
        if unchained is not None and len(words) == 2 and line.startswith("  "):
            unchained.append(words[0])
    if not chains or unchained is None:
        raise Missing(f"{path} has no chain table or no count of unchained flops")
    if len(unchained) != expected_unchained:
        raise Missing(f"{path} counts {expected_unchained} flops on no chain and lists {len(unchained)}")
    for number, chain in chains.items():
        if not segments[number]:
            raise Missing(f"{path}: chain {number} has no segments")
        flops = sum(segment["cells"] for segment in segments[number] if segment["kind"] == "flops")
        lockups = sum(segment["cells"] for segment in segments[number] if segment["kind"] == "lockup")
        if flops != chain["flops"] or lockups != chain["lockups"]:
            raise Missing(f"{path}: chain {number} segments add to {flops} flops and {lockups} latches")
    return match.group(2), chains, segments, unchained


def segment_text(segment):
    owner = segment["first"].split("/")[0] if "/" in segment["first"] else "top"
    clock = segment["clocks"].split("/")[0]
    if segment["kind"] == "lockup":
        return f"latch on {clock}" + ("" if owner == "top" else f" in {owner}")
    return f"{segment['cells']} {clock}" + ("" if owner == "top" else f" in {owner}")


def write_scan(document, sources):
    run, port_run = sources.run["cocoa_trb"], sources.run["trb_port"]
    document.heading("Scan chains", "=")
    document.text(
        f"Traced by the hand-off ({literal('make handoff')}) on the databases that sign-off wrote for {run} "
        f"(top) and {port_run} (partition). Segments are in shift order from scan_in. A flop count is followed "
        "by the functional clock of its tree, and a latch is a lockup latch, open while its clock is low. "
        "Inversions counts the inverting stages from scan_in to scan_out, and a chain with an odd count "
        "returns its data inverted.")
    for level, name in sources.run.items():
        path = sources.handoff / level / f"{level}.scan.txt"
        traced, chains, segments, unchained = read_scan(path)
        expected = sources.signoff[level] / "layout" / "final.odb"
        if Path(traced).resolve() != expected.resolve():
            raise Missing(f"{path} was traced from {traced}, not from {expected}")
        document.heading(f"{level}, run {name}", "-")
        rows = []
        for number in sorted(chains):
            chain = chains[number]
            rows.append([str(number), literal(chain["in"]), literal(chain["out"]), str(chain["flops"]),
                         str(chain["lockups"]), str(chain["inversions"]),
                         ", ".join(segment_text(segment) for segment in segments[number])])
        lengths = [chain["flops"] for chain in chains.values()]
        latches = sum(chain["lockups"] for chain in chains.values())
        inside = ", counting the partitions' flops and latches on each chain" if level == "cocoa_trb" else ""
        summary = [f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops and {latches} lockup "
                   f"{'latch' if latches == 1 else 'latches'} in all{inside}."]
        if unchained and all("_reset_sync." in flop for flop in unchained):
            summary.append(f"{len(unchained)} flops of this level are on no chain, the reset synchronizers' "
                           "asynchronous stages.")
        elif unchained:
            summary.append(f"{len(unchained)} flops of this level are on no chain: "
                           + ", ".join(literal(flop) for flop in unchained) + ".")
        if all(chain["inversions"] == chain["flops"] for chain in chains.values()):
            summary.append("Every scan flop drives the next scan input from QN, so each chain inverts its data "
                           "once per flop.")
        document.text(" ".join(summary))
        document.table(["chain", "in", "out", "flops", "lockup latches", "inversions", "segments in shift order"],
                       rows, widths=[5, 10, 10, 6, 6, 8, 55])


# SUPPLY DROP
IR_FIGURE = re.compile(r"^(Total power|Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop)\s*: ([-0-9.e+]+)")


def read_ir_log(path):
    figures = {}
    for line in read_lines(path):
        match = IR_FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 5:
        raise Missing(f"{path} has no complete IR report")
    return figures


def read_sources(path):
    box = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
    for line in read_lines(path):
        if line.startswith("set ::so::sources "):
            return [(layer, [int(value) for value in corners]) for layer, *corners in box.findall(line)]
    raise Missing(f"{path} names no supply sources")


def worst_by_instance(path, net, supply, names):
    worst = {}
    lines = read_lines(path)
    if not lines or not lines[0].startswith("Instance,Terminal,Layer"):
        raise Missing(f"{path} has no header")
    for line in lines[1:]:
        fields = line.rsplit(",", 5)
        if len(fields) != 6:
            raise Missing(f"{path}: unread line {line}")
        drop = supply - float(fields[5]) if net == "VDD" else float(fields[5])
        key = names.get(fields[0].replace("\\", ""), "standard cells")
        worst[key] = max(worst.get(key, drop), drop)
    return worst


def write_supply(document, sources, block):
    run, port_run = sources.run["cocoa_trb"], sources.run["trb_port"]
    signoff, reports = sources.signoff, sources.reports
    document.heading("Supply drop", "=")
    scale = block.getDbUnitsPerMicron()
    rows = []
    for net in ("VDD", "VSS"):
        bumps = read_sources(signoff["cocoa_trb"] / "ir" / f"{net}.tcl")
        if not bumps:
            raise Missing(f"no {net} sources in the top's sign-off")
        layers = sorted({layer for layer, _ in bumps})
        sizes = sorted({f"{um((box[2] - box[0]) / scale)} by {um((box[3] - box[1]) / scale)}" for _, box in bumps})
        xs = [(box[0] + box[2]) / 2 / scale for _, box in bumps]
        ys = [(box[1] + box[3]) / 2 / scale for _, box in bumps]
        rows.append([net, str(len(bumps)), ", ".join(layers), ", ".join(sizes), step_text(xs), step_text(ys)])
    document.text(
        f"The bump model of the top's static IR analysis in the sign-off of {run}. Each bump is an ideal "
        "source on one square of the M9 strap. The pitch is assumed, not given by the chip.")
    document.table(["net", "bumps", "layer", "size um", "x centres um", "y centres um"], rows)

    names = {}
    for instance in block.getInsts():
        master = instance.getMaster().getName()
        if master == "trb_port":
            names[instance.getName()] = "partitions, one node each"
        elif master.startswith("fakeram"):
            names[instance.getName()] = "SRAM macros, one node each"
    rows = []
    worst_level = {}
    supplies = set()
    for level, name in sources.run.items():
        for net in ("VDD", "VSS"):
            figures = read_ir_log(signoff[level] / "ir" / f"{net}.log")
            if net == "VDD":
                supplies.add(figures["Supply voltage"])
            item = report_item(reports[level], "ir", f"drop/{net}")
            limit = LIMIT_TEXT.search(item["text"])
            where = re.search(r" at (.+)$", item["text"])
            if not limit or not where:
                raise Missing(f"unread sign-off item ir drop/{net} of {level}: {item['text']}")
            worst_level[(level, net)] = figures["Worstcase IR drop"] * 1000
            rows.append([level, name, net, f"{figures['Total power'] * 1000:.1f}", ps(figures["Worstcase IR drop"] * 1000),
                         f"{figures['Percentage drop']:.2f}", limit.group(1), item["status"],
                         ps(figures["Average IR drop"] * 1000), literal(where.group(1))])
    if len(supplies) != 1:
        raise Missing(f"the levels' IR analyses use different supplies: {sorted(supplies)}")
    supply = supplies.pop()
    document.text(
        f"Static drop from each level's sign-off at {supply:.2f} V, with the power of the bench's workload at TT. "
        "The partition is analysed alone from its M6 pins. The power of the SRAMs is what their Liberty view and "
        "the design's macro power state, so power and drop are estimates.")
    document.table(["level", "run", "net", "power mW", "worst mV", "worst %", "limit %", "status",
                    "average mV", "worst at"], rows)

    rows = []
    classes = {}
    for net in ("VDD", "VSS"):
        classes[net] = worst_by_instance(Path(signoff["cocoa_trb"]) / "ir" / f"{net}.voltage.csv", net, supply, names)
    for group in ("standard cells", "SRAM macros, one node each", "partitions, one node each"):
        if any(group not in classes[net] for net in classes):
            raise Missing(f"the top's voltage files have no node of {group}")
        rows.append([group] + [ps(classes[net][group] * 1000) for net in ("VDD", "VSS")])
    added = {net: classes[net]["partitions, one node each"] * 1000 + worst_level[("trb_port", net)] for net in classes}
    rows.append(["partition cells, both levels added"]
                + [f"{ps(added[net])} ({added[net] / supply / 10:.2f}%)" for net in ("VDD", "VSS")])
    document.text(f"Worst drop in mV of the top ({run}) by kind of instance. The top's analysis gives one node "
                  "for each SRAM and each partition. The last row adds the worst partition node of the top and "
                  f"the partition's own worst drop ({port_run}), which bounds what a partition cell sees against "
                  "the total limit of 3%.")
    document.table(["instances", "VDD", "VSS"], rows)


# SIGN-OFF STATUS
def write_status(document, sources):
    run, port_run, reports = sources.run["cocoa_trb"], sources.run["trb_port"], sources.reports
    document.heading("Sign-off status", "=")
    rows = []
    checks = list(reports["cocoa_trb"]["checks"])
    checks += [name for name in reports["trb_port"]["checks"] if name not in checks]
    for check in checks:
        rows.append([check] + [reports[level]["checks"].get(check, {}).get("status", "not in the run")
                               for level in ("cocoa_trb", "trb_port")])
    document.text(
        f"Verdict of {literal('signoff run')}: top ({run}) {reports['cocoa_trb']['verdict']}, partition "
        f"({port_run}) {reports['trb_port']['verdict']}. Status of each check:")
    document.table(["check", "cocoa_trb", "trb_port"], rows)
    notes = []
    for level in ("cocoa_trb", "trb_port"):
        for check, entry in reports[level]["checks"].items():
            for note in entry.get("notes", []):
                if "estimate" in note or "not flat" in note:
                    notes.append(f"* {level}, {check}: {note}")
    if notes:
        document.text("Sign-off's own notes on what rests on a model:", "", *notes)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--port-run", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--port-results", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--port-signoff", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--target", default="make integration-tables")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    document = Document()
    try:
        sources = Sources(args)
        sources.check_databases()
        sources.check_flat_inputs()
        block = load_block(sources.results["cocoa_trb"] / "6_final.odb")

        document.lines += [f".. Generated by scripts/integration_tables.py ({args.target}) from run {args.run} "
                           f"and partition run {args.port_run}. Do not edit by hand.", ""]
        title = "Cocoa-TRB integration tables"
        document.lines += ["=" * len(title), title, "=" * len(title), ""]
        document.text(
            f"These tables hold the measured figures that the integration notes refer to. The top's figures come "
            f"from run {args.run} and the partition's from run {args.port_run}. Each table names what it was "
            "taken from: the final databases, their sign-off reports, the flat timing sessions, the hold reports "
            "or the hand-off's scan description.")
        write_pins(document, *read_pins(block))
        write_clocks(document, sources)
        write_ports(document, sources)
        write_abstract_flat(document, sources)
        write_hold(document, sources)
        write_scan(document, sources)
        write_supply(document, sources, block)
        write_status(document, sources)
    except (Missing, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL integration tables: {error}")
        return 1

    while document.lines and document.lines[-1] == "":
        document.lines.pop()
    args.output.parent.mkdir(parents=True, exist_ok=True)
    partial = args.output.with_name(args.output.name + ".part")
    partial.write_text("\n".join(document.lines) + "\n")
    partial.replace(args.output)
    print(f"integration tables written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
