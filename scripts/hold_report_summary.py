#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_table(path):
    rows = {"crossing": [], "sram": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in rows:
            rows[kind].append(fields[1:])
        elif kind in ("corner", "clocking", "area", "end"):
            rows[kind] = fields[1:]
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line}")
    if "end" not in rows:
        raise ValueError(f"{path}: table ends early")
    return rows


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def cell(value):
    return value if number(value) is None else f"{float(value):.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slow", type=Path, required=True, help="table of the SS session")
    parser.add_argument("--fast", type=Path, required=True, help="table of the FF session")
    parser.add_argument("--limit", type=float, required=True, help="hold-buffer share, percent")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    name = f"hold report {args.level}"
    tables = {}
    for corner, path in (("SS", args.slow), ("FF", args.fast)):
        if not path.is_file():
            print(f"FAIL {name}: no {corner} table {path} (the timing session failed)")
            return 1
        try:
            tables[corner] = read_table(path)
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            return 1
    slow, fast = tables["SS"], tables["FF"]
    reasons = []

    # Hold buffer share
    cell_area, hold_area = float(slow["area"][0]), float(slow["area"][1])
    hold_count, hold_mix = int(slow["area"][2]), slow["area"][3] if len(slow["area"]) > 3 else ""
    if cell_area <= 0:
        print(f"FAIL {name}: no standard cells in {slow['corner'][1]}")
        return 1
    share = 100.0 * hold_area / cell_area
    if share > args.limit:
        reasons.append(f"hold buffers {share:.1f}% over {args.limit:g}%")

    for corner, table in tables.items():
        flops, untimed = (int(value) for value in table["clocking"])
        if untimed:
            reasons.append(f"{untimed} of {flops} scan flops have no clock edge at {corner}")

    # Crossings at both corners, matched by capture pin
    fast_crossings = {row[2]: row for row in fast["crossing"]}
    crossings = []
    for row in slow["crossing"]:
        launch, lockup, capture, launch_tree, capture_tree, hold_ss, setup_ss, pin_ss = row
        other = fast_crossings.pop(capture, None)
        if other is None:
            reasons.append(f"{capture} is missing at FF")
            continue
        crossings.append((launch, lockup, capture, launch_tree, capture_tree,
                          hold_ss, other[5], setup_ss, other[6], pin_ss, other[7]))
    for capture in fast_crossings:
        reasons.append(f"{capture} is missing at SS")

    fast_srams = {row[0]: row for row in fast["sram"]}
    srams = []
    for instance, pin_ss, hold_ss, setup_ss in slow["sram"]:
        other = fast_srams.get(instance)
        if other is None:
            reasons.append(f"SRAM {instance} is missing at FF")
            continue
        srams.append((instance, pin_ss, hold_ss, other[1], other[2], setup_ss, other[3]))

    # Every slack must be a number, and no hold slack may be negative. Setup
    # is listed, not judged.
    worst = {"SS": None, "FF": None}
    def judge(label, corner, kind, value):
        slack = number(value)
        if slack is None:
            reasons.append(f"{label} {kind} {value} at {corner}")
        elif kind == "hold":
            worst[corner] = slack if worst[corner] is None else min(worst[corner], slack)
            if slack < 0:
                reasons.append(f"{label} hold {slack:.1f} ps at {corner}")

    for launch, lockup, capture, _, _, hold_ss, hold_ff, setup_ss, setup_ff, pin_ss, pin_ff in crossings:
        judge(pin_ss, "SS", "hold", hold_ss)
        judge(pin_ff, "FF", "hold", hold_ff)
        judge(capture, "SS", "setup", setup_ss)
        judge(capture, "FF", "setup", setup_ff)
    for instance, pin_ss, hold_ss, pin_ff, hold_ff, setup_ss, setup_ff in srams:
        judge(pin_ss, "SS", "hold", hold_ss)
        judge(pin_ff, "FF", "hold", hold_ff)
        judge(instance, "SS", "setup", setup_ss)
        judge(instance, "FF", "setup", setup_ff)

    # REPORT
    lines = [
        f"Hold report {args.level}",
        "",
        f"Design {slow['corner'][1]}, parasitics {slow['corner'][2]}, constraints {slow['corner'][3]}.",
        "Shift mode, one session at SS and one at FF. Slacks are in ps. A crossing's",
        "slack is the worst of its segments (into the lockup latch and out of it).",
        "Hold is judged, setup is listed.",
        "",
        f"Standard-cell area {cell_area:.1f} um2 (no macros, partitions, taps, fill or decaps).",
        f"Hold buffers {hold_count} cells, {hold_area:.1f} um2, {share:.2f}% (limit {args.limit:g}%): {hold_mix or 'none'}",
        "",
        f"Cross-domain scan crossings: {len(crossings)}",
        "",
        "| from | lockup | to | trees | hold SS | hold FF | setup SS | setup FF | worst hold at FF |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    for launch, lockup, capture, launch_tree, capture_tree, hold_ss, hold_ff, setup_ss, setup_ff, _, pin_ff in crossings:
        lines.append(f"| {launch} | {lockup} | {capture} | {launch_tree} > {capture_tree} | "
                     f"{cell(hold_ss)} | {cell(hold_ff)} | {cell(setup_ss)} | {cell(setup_ff)} | {pin_ff} |")
    if srams:
        lines += [
            "",
            f"SRAM input pins (clock excluded), worst pin of each of {len(srams)} macros:",
            "",
            "| SRAM | worst pin SS | hold SS | worst pin FF | hold FF | setup SS | setup FF |",
            "|---|---|---|---|---|---|---|",
        ]
        for instance, pin_ss, hold_ss, pin_ff, hold_ff, setup_ss, setup_ff in srams:
            lines.append(f"| {instance} | {pin_ss} | {cell(hold_ss)} | {pin_ff} | {cell(hold_ff)} | "
                         f"{cell(setup_ss)} | {cell(setup_ff)} |")

    def ps(value):
        return "none" if value is None else f"{value:.1f}"

    figures = (f"hold buffers {share:.1f}% (limit {args.limit:g}%), {len(crossings)} cross-domain scan crossings, "
               f"worst hold SS {ps(worst['SS'])} ps, FF {ps(worst['FF'])} ps")
    if reasons:
        shown = "; ".join(reasons[:5]) + (f"; {len(reasons) - 5} more" if len(reasons) > 5 else "")
        summary = f"FAIL {name}: {shown}; {figures}"
    else:
        summary = f"PASS {name}: {figures}"
    lines += ["", summary]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:-1]))
    print(f"Written to {args.report}")
    print(summary)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
