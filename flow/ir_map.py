#!/usr/bin/env python3
"""Draw the static drop of one rail at 1.25 times virus power from a sign-off run's IR solution."""

import argparse
import csv
import sys
from pathlib import Path

from layout_draw import Canvas, axes, digest, read_def

SUPPLY_V = 0.63
SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = {"VDD": SUPPLY_V, "VSS": 0.0}
LEVELS = 30
MACRO_SIZES = {"fakeram7_128x64": (16.72, 21.6), "fakeram7_256x32": (8.36, 42.0)}


def read_drops(path, nominal):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if not (row["Instance"] or "").strip():
                continue
            volts = float(row["Voltage"])
            drop = nominal - volts if nominal else volts
            points.append((float(row["X location"]), float(row["Y location"]), SCALE * drop * 1e3, row["Instance"]))
    if not points:
        sys.exit(f"{path} holds no instance pin")
    return points


# blue for no drop through cyan, green and yellow to red at the scale's top
def colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            red, green, blue = (int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
            return (red << 16) | (green << 8) | blue
    return 0xdc1e1e


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of a sign-off run that holds ir/")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the run judged")
    parser.add_argument("--rail", choices=RAILS, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="", help="second title line, naming the layout and the bump phase")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    args = parser.parse_args()

    points = read_drops(Path(args.out) / "ir" / f"{args.rail}.voltage.csv", RAILS[args.rail])
    die, components, _ = read_def(args.layout)
    macros = [(name, cell, x, y, orient) for name, cell, x, y, orient in components if cell in MACRO_SIZES]
    limit_mv = 1e3 * SUPPLY_V * LIMIT_PCT / 100
    worst = max(points, key=lambda point: point[2])
    top_mv = max(limit_mv, worst[2])

    # worst pin drop in each bin, in discrete colour steps
    bins = {}
    for x, y, drop, _ in points:
        key = (int(x / args.bin_um), int(y / args.bin_um))
        bins[key] = max(bins.get(key, 0.0), drop)

    # A macro reports one pin for its whole supply port, so its box is filled with that pin's drop,
    # and the bins under it are left out.
    covered = set()
    macro_drop = {}
    for name, cell, x, y, orient in macros:
        width, height = MACRO_SIZES[cell]
        macro_drop[name] = max(drop for _, _, drop, instance in points if instance.startswith(name))
        for column in range(int(x / args.bin_um), int((x + width) / args.bin_um) + 1):
            for row in range(int(y / args.bin_um), int((y + height) / args.bin_um) + 1):
                covered.add((column, row))

    # bins without a pin (under straps and blockages) take their worst neighbour
    columns, rows = int(die[2] / args.bin_um) + 1, int(die[3] / args.bin_um) + 1
    for _ in range(3):
        filled = {}
        for column in range(columns):
            for row in range(rows):
                key = (column, row)
                if key in bins or key in covered:
                    continue
                around = [bins[(column + dx, row + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1) if (column + dx, row + dy) in bins]
                if around:
                    filled[key] = max(around)
        bins.update(filled)

    canvas = Canvas()
    palette = [colour((level + 0.5) / LEVELS) for level in range(LEVELS)]
    def shade(drop):
        return palette[min(LEVELS - 1, int(drop / top_mv * LEVELS))]
    for (column, row), drop in bins.items():
        if (column, row) in covered:
            continue
        x0, y0 = column * args.bin_um, row * args.bin_um
        canvas.box(shade(drop), x0, y0, min(x0 + args.bin_um, die[2]), min(y0 + args.bin_um, die[3]))

    # macros and die
    black = 0x000000
    for name, cell, x, y, orient in macros:
        width, height = MACRO_SIZES[cell]
        canvas.box(shade(macro_drop[name]), x, y, x + width, y + height)
        canvas.frame(0xffffff, x, y, x + width, y + height, 0.8)
        canvas.frame(black, x + 0.2, y + 0.2, x + width - 0.2, y + height - 0.2, 0.4)
    canvas.frame(black, die[0] - 0.4, die[1] - 0.4, die[2] + 0.4, die[3] + 0.4, 0.4)
    axes(canvas, die, 20.0, 3.2)

    # worst pin
    x, y, drop, instance = worst
    share = 100 * drop / (1e3 * SUPPLY_V)
    canvas.ring(0xffffff, x, y, 4.2, 1.4)
    canvas.ring(black, x, y, 3.8, 0.6)
    label = f"{drop:.2f} mV"
    label_x = x - 6.0 if x > die[2] / 2 else x + 6.0
    label_y = y + 6.0 if y < die[3] / 2 else y - 9.0
    label_width = 0.9 * 3.4 * len(label)
    box_x = label_x - label_width if label_x < x else label_x
    canvas.box(0xffffff, box_x - 0.8, label_y - 0.8, box_x + label_width + 0.8, label_y + 4.2, plane=2)
    canvas.text(black, box_x, label_y, label, 3.4)
    canvas.text(black, die[0], die[1] - 16.0,
                f"worst pin {drop:.2f} mV ({share:.2f}%) at {instance}, ({x:.1f}, {y:.1f}) um", 3.0)
    canvas.text(black, die[0], die[1] - 20.5,
                f"outlined: the twelve SRAM macros. Bins of {args.bin_um:g} um show their worst pin.", 3.0)

    # colour scale in mV and percent of the supply
    bar_x = die[2] + 8.0
    bar_height = die[3] - die[1]
    for level in range(LEVELS):
        canvas.box(palette[level], bar_x, die[1] + bar_height * level / LEVELS, bar_x + 7.0,
                   die[1] + bar_height * (level + 1) / LEVELS)
    canvas.frame(black, bar_x - 0.3, die[1] - 0.3, bar_x + 7.3, die[3] + 0.3, 0.3)
    step_pct = 0.25
    value_pct = 0.0
    while value_pct * SUPPLY_V * 10 <= top_mv + 1e-6:
        millivolts = value_pct * SUPPLY_V * 10
        height = die[1] + bar_height * millivolts / top_mv
        canvas.line(black, [(bar_x + 7.0, height), (bar_x + 9.0, height)], 0.3)
        canvas.text(black, bar_x + 10.0, height, f"{millivolts:5.2f} mV", 3.0, "left", "middle")
        canvas.text(black, bar_x + 36.0, height, f"{value_pct:.2f}%", 3.0, "left", "middle")
        value_pct += step_pct
    canvas.text(black, bar_x, die[3] + 2.5, "drop, % of 0.63 V", 3.0)

    canvas.text(black, die[0] - 22.0, die[3] + 15.0, f"{args.rail} static drop at {SCALE:g} times virus power "
                f"(limit {limit_mv:.1f} mV, {LIMIT_PCT:g}%)", 4.2)
    source = f"{args.title}, DEF sha256 {digest(args.layout)}" if args.title else f"DEF sha256 {digest(args.layout)}"
    canvas.text(black, die[0] - 22.0, die[3] + 9.0, source, 3.0)
    canvas.save(args.png, die[0] - 24.0, die[1] - 24.0, die[2] + 62.0, die[3] + 22.0, args.pixels_per_um)
    print(f"{args.png}: {args.rail} worst {drop:.2f} mV ({share:.2f}%) at {SCALE:g} times, {instance} ({x:.1f}, {y:.1f}) um")


if __name__ == "__main__":
    main()
