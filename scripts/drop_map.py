#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv", type=Path)
    parser.add_argument("--supply", type=float, required=True, help="supply in V (0 for a ground net)")
    parser.add_argument("--limit", type=float, required=True, help="drop at full scale, in percent of the supply voltage")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply voltage for percentages")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--png", type=Path, required=True)
    args = parser.parse_args()

    drops = {}
    width = height = 0
    with args.voltage_csv.open() as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"FAIL drop map: unreadable row in {args.voltage_csv}: {row}")
            drop = abs(args.supply - volts) / args.nominal * 100.0
            key = (int(x / args.bin), int(y / args.bin))
            drops[key] = max(drops.get(key, 0.0), drop)
            width = max(width, key[0] + 1)
            height = max(height, key[1] + 1)
    if not drops:
        sys.exit(f"FAIL drop map: no nodes in {args.voltage_csv}")

    rows = []
    for row in range(height - 1, -1, -1):
        pixels = []
        for column in range(width):
            drop = drops.get((column, row))
            pixels.extend((0, 0, 0) if drop is None else colour(drop / args.limit))
        rows.append(pixels)
    write_png(args.png, width, height, rows)
    worst = max(drops.items(), key=lambda item: item[1])
    print(f"drop map {args.png}: {width} x {height} pixels of {args.bin} um, worst {worst[1]:.2f}% "
          f"at ({worst[0][0] * args.bin:.0f}, {worst[0][1] * args.bin:.0f}) um, full scale {args.limit}%")


if __name__ == "__main__":
    main()
