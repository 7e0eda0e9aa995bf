#!/usr/bin/env python3
"""Floorplan of novara_rpl from the synthesized netlist: outline, macro rows, pin bands, grid bands and spare cells."""

import argparse
import json
import math
import os
import re
import sys


def fail(message):
    print(f"floorplan.py: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    macros = {}
    sites = {}
    layers = {}
    for path in paths:
        kind = None
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if kind is None:
                    if words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        kind, name = words[0], words[0]
                    elif words[0] in ("MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                        kind, name = words[0], words[1]
                        if kind == "MACRO":
                            macros[name] = {"width": 0.0, "height": 0.0, "class": "", "inputs": 0}
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = None
                    continue
                if kind == "MACRO":
                    view = macros[name]
                    if words[0] == "SIZE" and len(words) >= 4:
                        view["width"] = float(words[1])
                        view["height"] = float(words[3])
                    elif words[0] == "CLASS" and not view["class"]:
                        view["class"] = " ".join(w for w in words[1:] if w != ";")
                    elif words[0] == "DIRECTION" and words[1] == "INPUT":
                        view["inputs"] += 1
                elif kind == "SITE" and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif kind == "LAYER":
                    entry = layers.setdefault(name, {})
                    if words[0] == "DIRECTION":
                        entry["direction"] = words[1]
                    elif words[0] == "PITCH" and "pitch" not in entry:
                        entry["pitch"] = float(words[1])
    return macros, sites, layers


def read_netlist(path, top):
    """Count leaf cells per master, through any hierarchy the netlist keeps."""
    modules = {}
    current = None
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = re.match(r"module\s+(\\\S+|[\w$]+)", stripped).group(1)
                modules[current] = {}
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                counts = modules[current]
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if top not in modules:
        fail(f"module {top} not found in {path}")

    def flatten(name, depth=0):
        if depth > 64:
            fail("netlist hierarchy too deep")
        leaves = {}
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in flatten(master, depth + 1).items():
                    leaves[leaf] = leaves.get(leaf, 0) + count * inner
            else:
                leaves[master] = leaves.get(master, 0) + count
        return leaves

    return flatten(top)


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", master)
    return f"SDFHx{match.group(1)}{match.group(2)}" if match else None


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def lcm(*values):
    return math.lcm(*[int(round(v * 1000)) for v in values]) / 1000


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def spare_sites(width, height, blocked, group, count, margin, row_height, site_width):
    """Regular grid of spare groups clear of the blocked boxes, with the pitch that comes nearest the count."""
    best = None
    pitch = 2 * group[0]
    while pitch < min(width, height) / 2:
        columns = int((width - 2 * margin - group[0]) / pitch) + 1
        rows = int((height - 2 * margin - group[1]) / pitch) + 1
        sites = []
        for row in range(rows):
            y = height / 2 + (row - (rows - 1) / 2) * pitch
            y = round(round(y / row_height) * row_height, 3)
            for column in range(columns):
                x = width / 2 + (column - (columns - 1) / 2) * pitch - group[0] / 2
                x = round(round(x / site_width) * site_width, 3)
                box = (x, y, x + group[0], y + group[1])
                if not any(overlaps(box, keepout) for keepout in blocked):
                    sites.append((x, y))
        if best is None or abs(len(sites) - count) < abs(len(best) - count):
            best = sites
        pitch += row_height
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="novara_rpl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--utilization", type=float, required=True, help="percent of the core")
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die frozen at this size, um, in place of the one sized from --utilization")
    parser.add_argument("--halo", type=float, required=True, help="row keep-out around macros, um")
    parser.add_argument("--hold-buffers", type=int, default=5, help="hold buffers per macro input")
    parser.add_argument("--hold-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--channel-fill", type=float, default=0.6)
    parser.add_argument("--spare-cells", nargs="+", default=[], help="cells of one spare group")
    parser.add_argument("--spare-share", type=float, default=1.0, help="spare groups, percent of the cell area")
    parser.add_argument("--spare-margin", type=float, default=5.0,
                        help="spare groups keep this far from the die edges and beyond the macro halos, um")
    parser.add_argument("--matrix-share", type=float, default=0.5, help="west share of the width under the matrix")
    parser.add_argument("--out", required=True, help="folder for plan.tcl and plan.json")
    args = parser.parse_args()

    macros, sites, layers = read_lef(args.lef)
    if args.site not in sites:
        fail(f"site {args.site} not in the LEF files")
    site_width, row_height = sites[args.site]
    cells = read_netlist(args.netlist, args.top)

    # measured area
    missing = sorted(m for m in cells if m not in macros)
    if missing:
        fail(f"no LEF view for {', '.join(missing[:5])}")
    std_area = 0.0
    macro_area = 0.0
    flops = 0
    for master, count in cells.items():
        view = macros[master]
        if view["class"].startswith("BLOCK"):
            macro_area += count * view["width"] * view["height"]
            continue
        # flops are counted at their scan twin's area, because the swap follows the floorplan
        twin = scan_twin(master)
        if twin:
            if twin not in macros:
                fail(f"no LEF view for {twin}")
            view = macros[twin]
            flops += count
        std_area += count * view["width"] * view["height"]
    block_instances = sum(c for m, c in cells.items() if macros[m]["class"].startswith("BLOCK"))
    if block_instances != 12:
        fail(f"expected 12 macros, found {block_instances}")

    # spare groups count as cells from the start
    for master in args.spare_cells:
        if master not in macros:
            fail(f"no LEF view for spare cell {master}")
    spare_width = round(sum(macros[m]["width"] for m in args.spare_cells), 3)
    spare_group_area = spare_width * row_height
    spare_count = round(args.spare_share / 100.0 * std_area / spare_group_area) if args.spare_cells else 0

    # outline
    # the north and south macro rows sit flush with the edge, so the height keeps their
    # pins on the M4 tracks as well as whole row pairs
    m4_pitch = layers["M4"]["pitch"]
    height_grid = lcm(2 * row_height, m4_pitch)
    core_area = (std_area + spare_count * spare_group_area + macro_area) / (args.utilization / 100.0)
    height = round(math.sqrt(core_area * args.aspect) / height_grid) * height_grid
    width = round(height / args.aspect / site_width) * site_width
    if args.outline:
        width, height = args.outline
        if abs(height / height_grid - round(height / height_grid)) > 1e-6 or \
           abs(width / site_width - round(width / site_width)) > 1e-6:
            fail(f"outline {width} x {height} um is off the row and site grid")
    height = round(height, 3)
    width = round(width, 3)
    aspect = height / width
    if not 1.49 <= aspect <= 1.51:
        fail(f"aspect {aspect:.4f} outside 1.49 to 1.51")

    # macro rows
    hold_view = macros.get(args.hold_buffer)
    if not hold_view:
        fail(f"no LEF view for {args.hold_buffer}")
    hold_area = hold_view["width"] * hold_view["height"]
    payload = macros["fakeram7_128x64"]
    link = macros["fakeram7_256x32"]
    channels = []
    for view in (payload, link):
        side = args.hold_buffers * view["inputs"] * hold_area / (view["height"] * args.channel_fill)
        channels.append(2 * args.halo + 2 * snap_up(side, site_width))
    channel = round(max(channels), 3)

    # payload pairs nearest the west edge, the link pair at the east end
    pairs = [
        (("even_lo", payload, "payload"), ("even_hi", payload, "payload")),
        (("odd_lo", payload, "payload"), ("odd_hi", payload, "payload")),
        (("even", link, "link"), ("odd", link, "link")),
    ]
    row_width = sum(a[1]["width"] + channel + b[1]["width"] for a, b in pairs)
    row_start = round(width - row_width, 3)
    slots = []
    for thread, edge in ((0, "north"), (1, "south")):
        x = row_start
        for west, east in pairs:
            for (suffix, view, kind), orient in ((west, "MY"), (east, "R0")):
                y = height - view["height"] if edge == "north" else 0.0
                slots.append({
                    "name": f"u_{kind}_t{thread}_{suffix}",
                    "master": "fakeram7_128x64" if kind == "payload" else "fakeram7_256x32",
                    "x": round(x, 3),
                    "y": round(y, 3),
                    "orient": orient,
                    "width": view["width"],
                    "height": view["height"],
                    "edge": edge,
                })
                x += view["width"] + (channel if orient == "MY" else 0.0)

    # pin bands
    north_row = max(s["height"] for s in slots if s["edge"] == "north")
    south_row = max(s["height"] for s in slots if s["edge"] == "south")
    west_north = [round(height - north_row, 3), height]
    west_south = [0.0, round(south_row, 3)]
    west_middle = [west_south[1], west_north[0]]
    if row_start < 8.0:
        fail(f"only {row_start:.2f} um west of the macro rows for the north and south pins")
    north_span = [0.0, row_start]
    south_span = [0.0, row_start]

    # spare groups on a regular grid, clear of the pin edges, the macro pairs with their channels, and the halos
    blocked = [(0.0, 0.0, args.spare_margin, height), (0.0, 0.0, width, args.spare_margin),
               (0.0, height - args.spare_margin, width, height), (width - args.spare_margin, 0.0, width, height)]
    keepout = args.halo + args.spare_margin
    for west, east in zip(slots[0::2], slots[1::2]):
        top = max(west["y"] + west["height"], east["y"] + east["height"])
        bottom = min(west["y"], east["y"])
        blocked.append((west["x"] - keepout, bottom - keepout, east["x"] + east["width"] + keepout, top + keepout))
    spares = []
    if spare_count:
        spares = spare_sites(width, height, blocked, (spare_width, row_height), spare_count,
                             args.spare_margin, row_height, site_width)
    spare_area = len(spares) * spare_group_area
    utilization = 100.0 * (std_area + spare_area + macro_area) / (width * height)

    # grid bands: M8 pitch halved over the middle band, M9 over the west share that holds the matrix
    grid = {
        "band_m8": west_middle,
        "band_m9": [0.0, round(width * args.matrix_share, 3)],
    }

    plan = {
        "top": args.top,
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "utilization_target": args.utilization,
        "utilization_estimate": round(utilization, 2),
        "aspect": round(aspect, 4),
        "std_area": round(std_area, 2),
        "macro_area": round(macro_area, 2),
        "flops": flops,
        "spare_area": round(spare_area, 2),
        "spare_cells": args.spare_cells,
        "spare_groups": [list(site) for site in spares],
        "halo": args.halo,
        "channel": channel,
        "macros": slots,
        "pins": {
            "west_north": west_north,
            "west_middle": west_middle,
            "west_south": west_south,
            "north": north_span,
            "south": south_span,
        },
        "grid": grid,
    }

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")

    with open(os.path.join(args.out, "plan.tcl"), "w") as handle:
        handle.write(f"set ::plan_die {{0 0 {width} {height}}}\n")
        handle.write(f"set ::plan_halo {args.halo}\n")
        handle.write(f"set ::plan_channel {channel}\n")
        handle.write("set ::plan_macros {\n")
        for s in slots:
            handle.write(f"  {{{s['name']} {s['master']} {s['x']} {s['y']} {s['orient']}}}\n")
        handle.write("}\n")
        for band, span in plan["pins"].items():
            handle.write(f"set ::plan_pins_{band} {{{span[0]} {span[1]}}}\n")
        handle.write(f"set ::plan_band_m8 {{{grid['band_m8'][0]} {grid['band_m8'][1]}}}\n")
        handle.write(f"set ::plan_band_m9 {{{grid['band_m9'][0]} {grid['band_m9'][1]}}}\n")
        handle.write(f"set ::plan_spare_cells {{{' '.join(args.spare_cells)}}}\n")
        handle.write("set ::plan_spare_groups {\n")
        for x, y in spares:
            handle.write(f"  {{{x} {y}}}\n")
        handle.write("}\n")

    print(f"cells {sum(c for m, c in cells.items() if not macros[m]['class'].startswith('BLOCK'))}, "
          f"flops {flops}, std area {std_area:.1f} um2 (scan flops), macro area {macro_area:.1f} um2")
    print(f"die {width} x {height} um, area {width * height:.1f} um2, aspect {aspect:.4f}, "
          f"utilization {utilization:.2f}%")
    print(f"macro rows start at x {row_start} um, channel {channel} um")
    print(f"{len(spares)} spare groups of {spare_width} um, {spare_area:.1f} um2 for {spare_count} asked")


if __name__ == "__main__":
    main()
