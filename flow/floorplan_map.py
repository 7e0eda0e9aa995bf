#!/usr/bin/env python3
"""Draw the placed units, macros and pin bands of a layout, coloured by unit and by interface."""

import argparse
import re
from collections import Counter, defaultdict

from layout_draw import Canvas, axes, digest, lef_sizes, read_def

UNITS = [
    ("matrix", ("u_matrix",), 0x1f5fbf),
    ("slot tracker", ("u_slot_tracker",), 0x17becf),
    ("cancel picker", ("u_cancel_picker",), 0xff8c00),
    ("list bank 0", ("u_list_manager.g_bank[0]",), 0x9ad07a),
    ("list bank 1", ("u_list_manager.g_bank[1]",), 0x6aa84f),
    ("list bank 2", ("u_list_manager.g_bank[2]",), 0xc5c94a),
    ("list bank 3", ("u_list_manager.g_bank[3]",), 0x8f9a2c),
    ("list manager", ("u_list_manager",), 0x2e8b3e),
    ("reissue path", ("u_reissue",), 0xd62728),
    ("BIST", ("u_mbist",), 0x9467bd),
    ("ring node", ("u_ring_node", "u_ring_core"), 0xe377c2),
]
OTHER = ("clock tree, resets, unassigned", 0xbdbdbd)
PIN_GROUPS = [
    ("iq_ wake, cancel, pick", ("iq_wake_", "iq_cancel_", "iq_entry_thread", "iq_load_grant", "iq_pick_"), 0x1a237e),
    ("iq_ payload", ("iq_payload_",), 0x00897b),
    ("iq_ reissue", ("iq_reissue_",), 0xb71c1c),
    ("dc_", ("dc_",), 0x8d5524),
    ("clocks, ring, scan, resets", ("clk", "ring_", "scan_", "rst_n"), 0x6a1b9a),
]
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|DECAP)")
# nets wider than this (clock, reset, scan enable trees) carry no unit
WIDE_NET = 40
SKIPPED_PINS = {"CLK", "SE", "SI"}


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in (".", "[", "$", ""):
                return index
    return None


def read_netlist(path):
    """Nets of each instance, from a flat Verilog netlist."""
    text = open(path).read()
    nets = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        connected = [net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
                     if pin not in SKIPPED_PINS and net.strip()]
        nets[name.lstrip("\\")] = connected
    return nets


def assign_units(nets):
    """Units of named instances, spread to the unnamed logic by majority over shared nets."""
    members = defaultdict(list)
    for instance, connected in nets.items():
        for net in connected:
            members[net].append(instance)
    members = {net: group for net, group in members.items() if len(group) <= WIDE_NET}
    units = {instance: unit_of(instance) for instance in nets}
    net_unit = {net: unit_of(net) for net in members}
    for _ in range(40):
        changes = {}
        for instance, unit in units.items():
            if unit is not None:
                continue
            votes = Counter()
            for net in nets[instance]:
                if net not in members:
                    continue
                if net_unit[net] is not None:
                    votes[net_unit[net]] += 2
                for other in members[net]:
                    if other != instance and units[other] is not None:
                        votes[units[other]] += 1
            if votes:
                changes[instance] = votes.most_common(1)[0][0]
        if not changes:
            break
        units.update(changes)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's own netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--pixels-per-um", type=float, default=4.5)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components, pins = read_def(args.layout)
    units = assign_units(read_netlist(args.netlist))
    canvas = Canvas()

    # cells by unit
    area = Counter()
    density = defaultdict(Counter)
    macros = []
    for name, cell, x, y, orient in components:
        if PHYSICAL.match(cell) or cell not in sizes:
            continue
        width, height = sizes[cell]
        if cell.startswith("fakeram"):
            macros.append((name, x, y, width, height))
            continue
        unit = units.get(name)
        colour = UNITS[unit][2] if unit is not None else OTHER[1]
        canvas.box(colour, x, y, x + width, y + height)
        area[unit] += width * height
        if unit is not None:
            density[unit][(int(x / 10.0), int(y / 10.0))] += width * height

    # macros with their instance names
    black = 0x000000
    for name, x, y, width, height in macros:
        canvas.box(0x6d6d6d, x, y, x + width, y + height, plane=1)
        canvas.frame(black, x, y, x + width, y + height, 0.3, plane=2)
        label = name.replace(".u_macro", "").replace("u_payload_", "payload ").replace("u_link_", "link ").replace("_", " ")
        if width > height:
            canvas.text(0xffffff, x + width / 2, y + height / 2, label, 1.9, "centre", "middle")
        else:
            for index, word in enumerate(label.split()):
                canvas.text(0xffffff, x + width / 2, y + height - 4.0 - 3.0 * index, word, 1.9, "centre", "middle")

    # pins outside the die edge, one lane per interface so that interleaved groups stay apart
    lane = 1.0
    for name, x, y in pins:
        index = next((index for index, group in enumerate(PIN_GROUPS) if name.startswith(group[1])), None)
        if index is None:
            continue
        colour = PIN_GROUPS[index][2]
        near, far = 0.5 + lane * index, 0.5 + lane * (index + 1)
        if x <= die[0] + 0.5:
            canvas.box(colour, die[0] - far, y - 0.1, die[0] - near, y + 0.1, plane=1)
        elif x >= die[2] - 0.5:
            canvas.box(colour, die[2] + near, y - 0.1, die[2] + far, y + 0.1, plane=1)
        elif y <= die[1] + 0.5:
            canvas.box(colour, x - 0.1, die[1] - far, x + 0.1, die[1] - near, plane=1)
        else:
            canvas.box(colour, x - 0.1, die[3] + near, x + 0.1, die[3] + far, plane=1)
    canvas.frame(black, die[0] - 0.3, die[1] - 0.3, die[2] + 0.3, die[3] + 0.3, 0.3, plane=2)
    axes(canvas, die, 20.0, 3.0)


    # unit names in the densest 10 um square of each unit
    for unit, squares in density.items():
        if area[unit] < 60.0 or UNITS[unit][0].startswith("list bank"):
            continue
        (column, row), _ = squares.most_common(1)[0]
        x, y = 10.0 * column + 5.0, 10.0 * row + 5.0
        label = UNITS[unit][0]
        canvas.box(0xffffff, x - 0.9 * 1.5 * len(label), y - 2.2, x + 0.9 * 1.5 * len(label), y + 2.2, plane=2)
        canvas.text(black, x, y, label, 3.0, "centre", "middle")

    # legend
    legend_x = die[2] + 10.0
    row = die[3] - 2.0
    canvas.text(black, legend_x, row + 3.0, "cells by unit (cell area, um2)", 3.0)
    for index, (label, _, colour) in enumerate(UNITS):
        row -= 5.0
        canvas.box(colour, legend_x, row - 1.6, legend_x + 4.0, row + 1.6)
        canvas.text(black, legend_x + 6.0, row, f"{label} ({area[index]:,.0f})", 2.8, "left", "middle")
    row -= 5.0
    canvas.box(OTHER[1], legend_x, row - 1.6, legend_x + 4.0, row + 1.6)
    canvas.text(black, legend_x + 6.0, row, f"{OTHER[0]} ({area[None]:,.0f})", 2.8, "left", "middle")
    row -= 5.0
    canvas.box(0x6d6d6d, legend_x, row - 1.6, legend_x + 4.0, row + 1.6)
    canvas.text(black, legend_x + 6.0, row, "SRAM macro", 2.8, "left", "middle")
    row -= 12.0
    canvas.text(black, legend_x, row + 3.0, "pins by interface", 3.0)
    for label, prefixes, colour in PIN_GROUPS:
        row -= 5.0
        count = sum(1 for name, _, _ in pins if name.startswith(prefixes))
        canvas.box(colour, legend_x, row - 1.6, legend_x + 4.0, row + 1.6)
        canvas.text(black, legend_x + 6.0, row, f"{label} ({count})", 2.8, "left", "middle")

    canvas.text(black, die[0] - 22.0, die[3] + 15.0, "Novara-RPL floorplan: cells by unit, macros and pins", 4.2)
    source = f"{args.title}, DEF sha256 {digest(args.layout)}" if args.title else f"DEF sha256 {digest(args.layout)}"
    canvas.text(black, die[0] - 22.0, die[3] + 9.0, source, 3.0)
    canvas.save(args.png, die[0] - 24.0, die[1] - 16.0, die[2] + 98.0, die[3] + 22.0, args.pixels_per_um)
    print(f"{args.png}: " + ", ".join(f"{UNITS[unit][0] if unit is not None else 'other'} {value:.0f} um2"
                                      for unit, value in area.most_common()))


if __name__ == "__main__":
    main()
