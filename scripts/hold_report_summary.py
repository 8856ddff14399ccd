#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Fields after the row kind, whether a kind may repeat, and the fields that
# must be counts
ROWS = {
    "corner": (5, False, ()),
    "clocking": (2, False, (0, 1)),
    "area": (4, False, (2,)),
    "partitions": (1, False, (0,)),
    "worst_hold": (2, False, ()),
    "chain": (6, True, (2, 3, 4)),
    "crossing": (11, True, ()),
    "sram": (4, True, (1,)),
    "end": (1, False, (0,)),
}
REQUIRED = {
    "shift": ("corner", "clocking", "worst_hold", "area", "partitions", "end"),
    "func": ("corner", "end"),
}

CLASSES = {
    "tree": "tree change within the level",
    "partition_top": "partition to top",
    "top_partition": "top to partition",
    "through": "partition to partition through the top",
    "entry": "scan_in port into a partition",
}


class TableError(Exception):
    pass


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def read_table(path, corner, mode):
    rows = {kind: [] for kind, (_, repeats, _) in ROWS.items() if repeats}
    count = 0
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if (kind not in ROWS or len(fields) - 1 != ROWS[kind][0]
                or not all(fields[1 + index].isdigit() for index in ROWS[kind][2])):
            raise TableError(f"{path}:{line_number}: unparsed line {line}")
        if ROWS[kind][1]:
            rows[kind].append(fields[1:])
        elif kind in rows:
            raise TableError(f"{path}:{line_number}: second {kind} line")
        else:
            rows[kind] = fields[1:]
        if kind not in ("corner", "end"):
            count += 1
    for kind in REQUIRED[mode]:
        if kind not in rows:
            raise TableError(f"{path}: no {kind} line" + (" (the table ends early)" if kind == "end" else ""))
    if rows["corner"][:2] != [corner, mode]:
        raise TableError(f"{path}: table of {' '.join(rows['corner'][:2])}, expected {corner} {mode}")
    if rows["end"][0] != str(count):
        raise TableError(f"{path}: {count} lines, the end line counts {rows['end'][0]}")
    if "area" in rows and None in (number(rows["area"][0]), number(rows["area"][1])):
        raise TableError(f"{path}: area figures {rows['area'][0]} and {rows['area'][1]}")
    return rows


def cell(value):
    return value if number(value) is None else f"{float(value):.1f}"


def worst_of(values):
    numbers = [number(value) for value in values]
    return None if not numbers or None in numbers else min(numbers)


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slow", type=Path, required=True, help="shift table of the SS session")
    parser.add_argument("--fast", type=Path, required=True, help="shift table of the FF session")
    parser.add_argument("--func", type=Path, help="functional table of the FF session, for a level with SRAMs")
    parser.add_argument("--limit", type=float, required=True, help="hold-buffer share, percent")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    name = f"hold report {args.level}"
    tables = {}
    inputs = [("SS", "shift", args.slow), ("FF", "shift", args.fast)]
    if args.func:
        inputs.append(("FF", "func", args.func))
    for corner, mode, path in inputs:
        if not path.is_file():
            print(f"FAIL {name}: no {corner} {mode} table {path} (the timing session failed)")
            return 1
        try:
            tables[corner, mode] = read_table(path, corner, mode)
        except TableError as error:
            print(f"FAIL {name}: {error}")
            return 1
    slow, fast = tables["SS", "shift"], tables["FF", "shift"]
    reasons = []

    # Hold buffer share
    cell_area, hold_area = float(slow["area"][0]), float(slow["area"][1])
    hold_count, hold_mix = int(slow["area"][2]), slow["area"][3]
    if cell_area <= 0:
        print(f"FAIL {name}: no standard cells in {slow['corner'][2]}")
        return 1
    share = 100.0 * hold_area / cell_area
    if share > args.limit:
        reasons.append(f"hold buffers {share:.1f}% over {args.limit:g}%")

    for corner, table in (("SS", slow), ("FF", fast)):
        flops, untimed = (int(value) for value in table["clocking"])
        if untimed:
            reasons.append(f"{untimed} of {flops} scan flops have no clock edge at {corner}")

    # Chains, the same at both corners and holding every scan flop
    if slow["chain"] != fast["chain"]:
        reasons.append("the chains differ between SS and FF")
    flops = int(slow["clocking"][0])
    chained = 0
    for out_port, in_port, chain_flops, lockups, passes, status in slow["chain"]:
        if status != "ok":
            reasons.append(f"chain to {out_port} {status}")
        chained += int(chain_flops)
    if chained != flops:
        reasons.append(f"{flops - chained} of {flops} scan flops on no chain")
    partitions = int(slow["partitions"][0])

    # Crossings at both corners, matched by capture pin
    fast_crossings = {row[5]: row for row in fast["crossing"]}
    crossings = []
    for row in slow["crossing"]:
        kind, launch, launch_tree, lockup, lockup_tree, capture, capture_tree, reason, hold_ss, setup_ss, pin_ss = row
        other = fast_crossings.pop(capture, None)
        if other is None:
            reasons.append(f"{capture} is missing at FF")
            continue
        if other[:8] != row[:8]:
            reasons.append(f"{capture} differs between SS and FF")
        crossings.append(dict(kind=kind, launch=launch, launch_tree=launch_tree, lockup=lockup,
                              lockup_tree=lockup_tree, capture=capture, capture_tree=capture_tree,
                              reason=reason, hold_ss=hold_ss, hold_ff=other[8], setup_ss=setup_ss,
                              setup_ff=other[9], pin_ss=pin_ss, pin_ff=other[10]))
    for capture in fast_crossings:
        reasons.append(f"{capture} is missing at SS")

    for crossing in crossings:
        if crossing["kind"] not in CLASSES:
            reasons.append(f"{crossing['capture']} has unknown class {crossing['kind']}")
        if "unclocked" in (crossing["launch_tree"], crossing["lockup_tree"], crossing["capture_tree"]):
            reasons.append(f"{crossing['capture']} has an unclocked end")
    tree_changes = [crossing for crossing in crossings if crossing["kind"] in ("tree", "partition_top", "top_partition")]
    if slow["chain"] and not tree_changes:
        reasons.append(f"no cross-domain crossing on {len(slow['chain'])} chains")
    if not slow["chain"]:
        reasons.append("no scan chain")

    srams = []
    if args.func:
        srams = tables["FF", "func"]["sram"]
        if not srams:
            reasons.append("no SRAM in the functional table")

    # Every slack must be a number, and no hold slack may be negative. Setup
    # is listed, not judged.
    worst = {}

    def judge(label, corner, kind, value):
        slack = number(value)
        if slack is None:
            reasons.append(f"{label} {kind} {value} at {corner}")
        elif kind == "hold":
            worst[corner] = slack if corner not in worst else min(worst[corner], slack)
            if slack < 0:
                reasons.append(f"{label} hold {slack:.1f} ps at {corner}")

    for crossing in crossings:
        judge(crossing["pin_ss"], "SS", "hold", crossing["hold_ss"])
        judge(crossing["pin_ff"], "FF", "hold", crossing["hold_ff"])
        judge(crossing["capture"], "SS", "setup", crossing["setup_ss"])
        judge(crossing["capture"], "FF", "setup", crossing["setup_ff"])
    for instance, pins, pin, hold in srams:
        judge(pin, "FF func", "hold", hold)
        if int(pins) == 0:
            reasons.append(f"SRAM {instance} has no connected input pin")

    def reason_text(crossing):
        if crossing["reason"] == "lockup":
            return f"lockup {crossing['lockup']} on {crossing['lockup_tree']}"
        if crossing["reason"] == "port":
            return "none, launched by the tester at the port"
        if crossing["reason"] == "same_tree":
            return f"none, same tree {crossing['capture_tree']}"
        least = worst_of([crossing["hold_ss"], crossing["hold_ff"]])
        if least is not None and least >= 0:
            return f"none, hold met by timing with {least:.1f} ps"
        return "none, and hold is not met"

    # REPORT
    lines = [
        f"Hold report {args.level}",
        "",
        f"Design {slow['corner'][2]}, parasitics {slow['corner'][3]}, constraints {slow['corner'][4]}"
        + (f" and {tables['FF', 'func']['corner'][4]}." if args.func else "."),
        "Shift mode, one session at SS and one at FF" + (", and functional mode at FF for the SRAM inputs." if args.func else "."),
        "Slacks are in ps. A crossing's slack is the worst of its segments (into the",
        "lockup latch and out of it). Hold is judged, setup is listed.",
    ]
    if partitions:
        lines.append("Slacks at partition pins rest on the partitions' Liberty views and are estimates.")
    if args.func:
        lines.append("SRAM slacks rest on the SRAM's typical-only view with a doubled derate and are estimates.")
    lines += [
        "",
        f"Standard-cell area {cell_area:.1f} um2 (no macros, partitions, taps, fill or decaps).",
        f"Hold buffers {hold_count} cells, {hold_area:.1f} um2, {share:.2f}% (limit {args.limit:g}%): {hold_mix or 'none'}",
        "",
        f"Worst shift hold of any endpoint, listed for comparison with the sign-off: "
        f"SS {cell(slow['worst_hold'][1])} at {slow['worst_hold'][0]},",
        f"FF {cell(fast['worst_hold'][1])} at {fast['worst_hold'][0]}.",
        "",
        f"Scan chains {len(slow['chain'])}, walked from scan_out to scan_in, with {chained} of {flops} scan flops,",
        f"{sum(int(row[3]) for row in slow['chain'])} lockup latches and "
        f"{sum(int(row[4]) for row in slow['chain'])} partition passes.",
        "",
        "| class | crossings | with lockup | worst hold SS | worst hold FF |",
        "|---|---|---|---|---|",
    ]
    summary = []
    for kind, label in CLASSES.items():
        members = [crossing for crossing in crossings if crossing["kind"] == kind]
        if kind != "tree" and not partitions:
            continue
        hold_ss = worst_of([crossing["hold_ss"] for crossing in members])
        hold_ff = worst_of([crossing["hold_ff"] for crossing in members])
        lockups = sum(crossing["lockup"] != "-" for crossing in members)
        lines.append(f"| {label} | {len(members)} | {lockups} | {ps(hold_ss)} | {ps(hold_ff)} |")
        summary.append(f"{label} {len(members)} (SS {ps(hold_ss)}, FF {ps(hold_ff)})")
    if partitions and not any(crossing["kind"] == "top_partition" for crossing in crossings):
        lines += ["", "No top register feeds a partition's scan_in pin: each chain enters its partition",
                  "from a scan_in port or from the same partition's previous chain."]
    if partitions:
        lines += ["", "A partition pin's tree is the partition's clock pin that times it. In shift the",
                  "partition's src_clk tree runs from its scan_clk pin and its trc_clk tree from its",
                  "trc_clk pin, and the crossing between them is in the partition's own report."]

    lines += [
        "",
        f"Crossings: {len(crossings)}",
        "",
        "| class | from | from tree | to | to tree | lockup or reason | hold SS | hold FF | setup SS | setup FF | worst hold at FF |",
        "|---|---|---|---|---|---|---|---|---|---|---|",
    ]
    order = list(CLASSES)
    for crossing in sorted(crossings, key=lambda crossing: order.index(crossing["kind"]) if crossing["kind"] in order else len(order)):
        lines.append(f"| {CLASSES.get(crossing['kind'], crossing['kind'])} | {crossing['launch']} | {crossing['launch_tree']} | "
                     f"{crossing['capture']} | {crossing['capture_tree']} | {reason_text(crossing)} | "
                     f"{cell(crossing['hold_ss'])} | {cell(crossing['hold_ff'])} | {cell(crossing['setup_ss'])} | "
                     f"{cell(crossing['setup_ff'])} | {crossing['pin_ff']} |")

    sram_worst = None
    if args.func:
        sram_worst = worst_of([row[3] for row in srams])
        lines += [
            "",
            f"SRAM input pins at FF in functional mode (clock excluded), worst pin of each of {len(srams)} macros:",
            "",
            "| SRAM | input pins | worst pin | hold FF |",
            "|---|---|---|---|",
        ]
        for instance, pins, pin, hold in srams:
            lines.append(f"| {instance} | {pins} | {pin} | {cell(hold)} |")

    figures = (f"hold buffers {share:.1f}% (limit {args.limit:g}%); crossings " + ", ".join(summary)
               + f"; worst crossing hold SS {ps(worst.get('SS'))} ps, FF {ps(worst.get('FF'))} ps")
    if args.func:
        figures += f"; SRAM input hold at FF {ps(sram_worst)} ps"
    if reasons:
        shown = "; ".join(reasons[:5]) + (f"; {len(reasons) - 5} more" if len(reasons) > 5 else "")
        verdict = f"FAIL {name}: {shown}; {figures}"
    else:
        verdict = f"PASS {name}: {figures}"
    lines += ["", verdict]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:-1]))
    print(f"Written to {args.report}")
    print(verdict)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
