#!/usr/bin/env python3
"""Draw the static drop of both rails from a sign-off run's IR solution as one PNG."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SUPPLY_V = 0.63
RAILS = {"VDD": SUPPLY_V, "VSS": 0.0}


def read_drops(path, nominal):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            volts = float(row["Voltage"])
            drop = nominal - volts if nominal else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{path} holds no pin")
    return points


# blue for no drop through green and yellow to red at the scale's top
def colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of a sign-off run that holds ir/")
    parser.add_argument("--png", required=True)
    parser.add_argument("--bin-um", type=float, default=1.5)
    parser.add_argument("--zoom", type=int, default=2, help="pixels a bin")
    args = parser.parse_args()

    rails = {rail: read_drops(Path(args.out) / "ir" / f"{rail}.voltage.csv", nominal) for rail, nominal in RAILS.items()}
    width_um = max(x for points in rails.values() for x, _, _ in points)
    height_um = max(y for points in rails.values() for _, y, _ in points)
    columns = int(width_um / args.bin_um) + 1
    lines = int(height_um / args.bin_um) + 1
    top = max(drop for points in rails.values() for _, _, drop in points)

    # worst drop in each bin, both rails side by side with a gap
    gap = 4
    image = [[(0, 0, 0)] * (2 * columns + gap) for _ in range(lines)]
    for index, (rail, points) in enumerate(rails.items()):
        worst = {}
        for x, y, drop in points:
            key = (int(x / args.bin_um), int(y / args.bin_um))
            worst[key] = max(worst.get(key, 0.0), drop)
        for (column, line), drop in worst.items():
            image[lines - 1 - line][index * (columns + gap) + column] = colour(drop / top if top else 0.0)
        print(f"{rail}: worst drop {1e3 * max(worst.values()):.2f} mV")
    print(f"scale: 0 (blue) to {1e3 * top:.2f} mV (red), bins of {args.bin_um} um, VDD left, VSS right")

    rows = [[value for pixel in row for _ in range(args.zoom) for value in pixel] for row in image for _ in range(args.zoom)]
    write_png(args.png, (2 * columns + gap) * args.zoom, lines * args.zoom, rows)


if __name__ == "__main__":
    main()
