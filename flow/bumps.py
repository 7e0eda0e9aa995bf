#!/usr/bin/env python3
"""Write the supply feed points of the bump array for the IR drop check.

Bumps sit on a 50 um array centred on the die, VDD and VSS in a checkerboard with VDD at the
centre (the signed-off phase) or, with --centre VSS, the other phase. Each bump is a 20 um square pad, fed where its own rail's M9 straps pass under it, so a
pad becomes points along each such strap across the pad.
"""

import argparse
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def read_def(path):
    """Die box in um and the straps of each rail on the layer: {net: [(x0, y0, x1, y1, width)]}."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units[1])
    box = tuple(int(value) / scale for value in die.groups())

    straps = {rail: [] for rail in RAILS}
    for net in re.split(r"^\s*-\s+", section[0], flags=re.M)[1:]:
        name = net.split()[0]
        if name not in straps:
            continue
        for wire in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", net)[1:]:
            words = wire.split()
            if len(words) < 2 or not words[1].isdigit():
                continue
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", wire):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) != 2 or int(words[1]) == 0:
                continue
            (x0, y0), (x1, y1) = points
            straps[name].append((words[0], x0 / scale, y0 / scale, x1 / scale, y1 / scale, int(words[1]) / scale))
    return box, straps


def feed_points(box, straps, layer, pitch, pad, step, centre_rail):
    x_low, y_low, x_high, y_high = box
    centre = ((x_low + x_high) / 2, (y_low + y_high) / 2)
    reach = [math.ceil(((high - low) / 2 + pad / 2) / pitch) for low, high in ((x_low, x_high), (y_low, y_high))]
    found = {rail: [] for rail in RAILS}
    bumps = {rail: 0 for rail in RAILS}
    order = RAILS if centre_rail == RAILS[0] else RAILS[::-1]
    for column in range(-reach[0], reach[0] + 1):
        for row in range(-reach[1], reach[1] + 1):
            rail = order[(column + row) % 2]
            middle = (centre[0] + column * pitch, centre[1] + row * pitch)
            under = []
            for name, x0, y0, x1, y1, _ in straps[rail]:
                if name != layer:
                    continue
                upright = x0 == x1
                across, along, start, end = (x0, 1, min(y0, y1), max(y0, y1)) if upright else (y0, 0, min(x0, x1), max(x0, x1))
                if abs(across - middle[1 - along]) > pad / 2:
                    continue
                low, high = max(start, middle[along] - pad / 2), min(end, middle[along] + pad / 2)
                count = max(1, round((high - low) / step))
                for index in range(count + 1) if high > low else ():
                    place = low + (high - low) * index / count
                    under.append((across, place) if upright else (place, across))
            inside = [(x, y) for x, y in under if x_low <= x <= x_high and y_low <= y <= y_high]
            if inside:
                bumps[rail] += 1
                found[rail] += inside
    return found, bumps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/route/novara_rpl.def")
    parser.add_argument("--out", default="signoff/power_sources.toml")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=20.0, help="pad side in um")
    parser.add_argument("--centre", choices=RAILS, default="VDD", help="rail of the bump at the die's centre")
    parser.add_argument("--step", type=float, default=5.0, help="spacing of the points along a strap in um")
    args = parser.parse_args()

    box, straps = read_def(args.layout)
    for rail in RAILS:
        if not any(strap[0] == args.layer for strap in straps[rail]):
            sys.exit(f"{args.layout}: {rail} has no {args.layer} straps")
    found, bumps = feed_points(box, straps, args.layer, args.pitch, args.pad, args.step, args.centre)
    for rail in RAILS:
        if not found[rail]:
            sys.exit(f"no {rail} bump lies over a {rail} strap")

    lines = [f"# from {args.layout} by flow/bumps.py: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps "
             f"on a {args.pitch:g} um array centred on the {box[2] - box[0]:g} x {box[3] - box[1]:g} um die, {args.centre} at the centre", "[power.sources]"]
    for rail in RAILS:
        lines.append(f"{rail} = [")
        lines += [f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in found[rail]]
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: " + ", ".join(f"{rail} {bumps[rail]} bumps, {len(found[rail])} points" for rail in RAILS))


if __name__ == "__main__":
    main()
