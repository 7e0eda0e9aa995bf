#!/usr/bin/env python3
"""Pins of the routed novara_rpl by edge and layer, read from its DEF."""

import re
import sys
from collections import defaultdict


def read_pins(path):
    pins = []
    die = None
    dbu = 1000
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / dbu, numbers[3] / dbu)
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
                if match:
                    current = {"name": match.group(1), "layers": set(), "at": None, "shapes": 0,
                               "direction": re.search(r"DIRECTION (\w+)", match.group(2)).group(1),
                               "use": re.search(r"USE (\w+)", match.group(2)).group(1)}
                    pins.append(current)
                    continue
                layer = re.search(r"\+ LAYER (\w+)", line)
                if layer:
                    current["layers"].add(layer.group(1))
                    current["shapes"] += 1
                place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if place:
                    current["at"] = (int(place.group(2)) / dbu, int(place.group(3)) / dbu)
    return die, pins


def edge(at, die):
    x, y = at
    gaps = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(gaps, key=gaps.get)


def main():
    die, pins = read_pins(sys.argv[1] if len(sys.argv) > 1 else "build/route/novara_rpl.def")
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        side = edge(pin["at"], die)
        along = pin["at"][1] if side in ("west", "east") else pin["at"][0]
        groups[(side, base, pin["direction"].lower(), "/".join(sorted(pin["layers"])))].append(along)

    print(f"die {die[0]:.3f} x {die[1]:.3f} um")
    print(f"{'edge':6} {'port':20} {'dir':6} {'layer':6} {'bits':>5}  span along the edge (um)")
    order = {"west": 0, "north": 1, "south": 2, "east": 3}
    for (side, base, direction, layers), positions in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
        print(f"{side:6} {base:20} {direction:6} {layers:6} {len(positions):>5}  {min(positions):8.3f} to {max(positions):8.3f}")
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            print(f"supply {pin['name']:13} {pin['use'].lower():6} {'/'.join(sorted(pin['layers'])):8} {pin['shapes']} shapes")


if __name__ == "__main__":
    main()
