#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
DEFAULT_LIBERTY = "asap7sc7p5t_*_*VT_SS_nldm_2*.lib*"

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        with open_liberty(path) as liberty:
            depth = 0
            cell = None
            group = None
            cell_depth = 0
            for line in liberty:
                match = GROUP.match(line)
                if match and depth == 1 and match.group(1) == "cell":
                    name = match.group(2).strip().strip('"')
                    if name in wanted and name not in cells:
                        cell = {"name": name, "pins": {}, "ff": None, "latch": None, "gating": None}
                        cells[name] = cell
                        cell_depth = depth + 1
                elif match and cell is not None and depth == cell_depth:
                    kind = match.group(1)
                    if kind in ("pin", "ff", "latch"):
                        group = {"kind": kind, "names": [n.strip() for n in match.group(2).split(",")]}
                        if kind == "pin":
                            cell["pins"][group["names"][0]] = group
                        else:
                            cell[kind] = group
                    else:
                        group = None
                elif cell is not None and depth == cell_depth:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                        cell["gating"] = attribute.group(2).strip()
                elif cell is not None and group is not None and depth == cell_depth + 1:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        group[attribute.group(1)] = attribute.group(2).strip()
                depth += line.count("{") - line.count("}")
                if cell is not None and depth < cell_depth:
                    cell = None
                    group = None
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "1'b1", text)
    text = re.sub(r"\b0\b", "1'b0", text)
    return text


def model(cell):
    pins = {name: pin for name, pin in cell["pins"].items() if pin.get("direction") in ("input", "output")}
    order = [name for name, pin in pins.items() if pin["direction"] == "output"]
    order += [name for name, pin in pins.items() if pin["direction"] == "input"]
    lines = [f"module {cell['name']} ({', '.join(order)});"]
    for name in order:
        lines.append(f"  {pins[name]['direction']} {name};")

    ff = cell["ff"]
    latch = cell["latch"]
    if cell["gating"]:
        # Only the latch-before-AND gate of the kit is modelled.
        if cell["gating"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']}: clock gate type {cell['gating']}")
        clock = next(n for n, p in pins.items() if p.get("clock_gate_clock_pin") == "true")
        enable = next(n for n, p in pins.items() if p.get("clock_gate_enable_pin") == "true")
        test = next(n for n, p in pins.items() if p.get("clock_gate_test_pin") == "true")
        output = next(n for n, p in pins.items() if p.get("clock_gate_out_pin") == "true")
        lines += [
            "  reg IQ;",
            f"  always @* if (!{clock}) IQ = {enable} | {test};",
            f"  assign {output} = {clock} & IQ;",
        ]
    elif ff:
        state, state_n = ff["names"]
        lines += [f"  reg {state};", f"  wire {state_n} = ~{state};"]
        clock = expression(ff["clocked_on"])
        if not re.fullmatch(r"\w+", clock):
            raise ValueError(f"{cell['name']}: clock {clock}")
        clear = ff.get("clear")
        preset = ff.get("preset")
        if clear or preset:
            # An unknown clear or preset makes the state unknown.
            lines.append(f"  wire clear = {expression(clear or '0')};")
            lines.append(f"  wire preset = {expression(preset or '0')};")
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1", "X"), "1'bx")
            lines += [
                f"  always @(posedge {clock} or posedge clear or posedge preset)",
                f"    if (clear === 1'b1 && preset === 1'b1) {state} <= {both};",
                f"    else if (clear === 1'b1) {state} <= 1'b0;",
                f"    else if (preset === 1'b1) {state} <= 1'b1;",
                f"    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= 1'bx;",
                f"    else {state} <= {expression(ff['next_state'])};",
            ]
        else:
            lines.append(f"  always @(posedge {clock}) {state} <= {expression(ff['next_state'])};")
    elif latch:
        state, state_n = latch["names"]
        lines += [
            f"  reg {state};",
            f"  wire {state_n} = ~{state};",
            f"  always @* if ({expression(latch['enable'])}) {state} = {expression(latch['data_in'])};",
        ]

    for name, pin in pins.items():
        if pin["direction"] == "output":
            function = pin.get("function")
            if function is None:
                if cell["gating"]:
                    continue
                raise ValueError(f"{cell['name']}: output {name} has no function")
            lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="file with one cell name per line")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the kit's SS corner)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    paths = args.liberty or sorted(glob.glob(os.path.join(NLDM, DEFAULT_LIBERTY)))
    if not paths:
        print(f"FAIL cell models: no Liberty file matches {os.path.join(NLDM, DEFAULT_LIBERTY)}")
        return 1
    with open(args.cells) as names:
        wanted = {line.strip() for line in names if line.strip()}
    cells = read_cells(paths, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"FAIL cell models: no Liberty cell for {' '.join(missing)}")
        return 1

    models = []
    for name in sorted(cells):
        try:
            models.append(model(cells[name]))
        except (KeyError, ValueError, StopIteration) as error:
            print(f"FAIL cell models: {name}: {error!r}")
            return 1
    with open(args.output, "w") as output:
        output.write("// Generated by scripts/scan_shift_cells.py from the kit's Liberty files.\n")
        output.write("`timescale 1ps/1ps\n")
        output.write("\n\n".join(models) + "\n")
    print(f"cell models: {len(models)} cells from {len(paths)} Liberty files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
