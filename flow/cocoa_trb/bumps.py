#!/usr/bin/env python3
"""Writes the bump model of signoff/cocoa_trb.toml: feed points on the M9
straps of each rail under every bump's pad."""
import argparse
import re
from pathlib import Path

# BUMP MAP
# A 50 um checkerboard, 11 columns by 4 rows, VDD where the column and row
# indices have the same parity. The pad's diameter is the assumption that
# the integration notes state with the pitch.
PITCH = 50.0
FIRST = 25.0
COLUMNS = 11
ROWS = 4
PAD_DIAMETER = 16.0

# M9 STRAPS
# VDD centred on every multiple of 5 um, VSS 2.5 um further (pdn.tcl).
STRAP_PITCH = 5.0
STRAP_OFFSET = {"VDD": 0.0, "VSS": 2.5}
POINT_STEP = 2.5

BEGIN = "# BUMP MODEL (written by flow/cocoa_trb/bumps.py)"
END = "# END OF BUMP MODEL"


def bumps(net):
    for column in range(COLUMNS):
        for row in range(ROWS):
            if ((column + row) % 2 == 0) == (net == "VDD"):
                yield FIRST + column * PITCH, FIRST + row * PITCH


def points(net):
    radius = PAD_DIAMETER / 2
    offset = STRAP_OFFSET[net]
    result = []
    for x0, y0 in bumps(net):
        first = int((x0 - radius - offset) // STRAP_PITCH)
        for k in range(first, first + int(PAD_DIAMETER // STRAP_PITCH) + 2):
            x = offset + k * STRAP_PITCH
            steps = int(radius // POINT_STEP)
            for j in range(-steps, steps + 1):
                y = y0 + j * POINT_STEP
                if (x - x0) ** 2 + (y - y0) ** 2 <= radius ** 2:
                    result.append((x, y))
    return result


def section():
    lines = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.1f}, {y:.1f}]' for x, y in points(net)]
        lines.append(f"sources.{net} = [")
        for i in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[i:i + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("toml", type=Path)
    parser.add_argument("--check", action="store_true", help="fail if the file differs")
    args = parser.parse_args()
    text = args.toml.read_text()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        raise SystemExit(f"{args.toml}: no bump model section")
    updated = pattern.sub(lambda _: section(), text)
    if args.check:
        if updated != text:
            raise SystemExit(f"{args.toml}: bump model differs from bumps.py")
        return
    args.toml.write_text(updated)


if __name__ == "__main__":
    main()
