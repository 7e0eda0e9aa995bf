#!/usr/bin/env python3
"""Holds a placed DEF of novara_rpl and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 48.0
# the outline holds the synthesized cells at 48%, and placement then adds port and repair buffers
UTILIZATION_RANGE = (47.0, 53.0)
ASPECT_RANGE = (1.49, 1.51)
MACRO_COUNT = 12
CHAINS = 16
CORE_CHAINS = 15
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
CHANNEL_FILL = 0.6
TOP_SIGNAL_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
HORIZONTAL = ("M2", "M4", "M6", "M8")
VERTICAL = ("M1", "M3", "M5", "M7", "M9")
FOLLOW_THROUGH = re.compile(r"^(BUF|INV)")
CLOCK_THROUGH = re.compile(r"^(BUF|INV|ICG)")
OUTPUT_PINS = {"Y", "GCLK"}
SPARE_PREFIX = "spare_"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ok(message):
    print(f"ok   {message}")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    views = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    views[name] = {"width": 0.0, "height": 0.0, "class": "", "inputs": 0, "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    views[name]["width"] = float(words[1])
                    views[name]["height"] = float(words[3])
                elif words[0] == "CLASS" and not views[name]["class"]:
                    views[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "INPUT":
                    views[name]["inputs"] += 1
                elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                    views[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return views


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": defaultdict(lambda: defaultdict(list))}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.match(r"^-?\d+$", w)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = int(words[i + 2])
                entry["y"] = int(words[i + 3])
                entry["orient"] = words[i + 5]
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"layer": None, "use": None}
        for i, word in enumerate(words):
            if word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[i + 1]
                entry["box"] = [int(words[i + 3]), int(words[i + 4]), int(words[i + 7]), int(words[i + 8])]
            elif word in ("PLACED", "FIXED") and "x" not in entry:
                entry["x"] = int(words[i + 2])
                entry["y"] = int(words[i + 3])
            elif word == "USE":
                entry["use"] = words[i + 1]
        design["pins"][name] = entry
    elif section == "NETS":
        connections = []
        for i, word in enumerate(words):
            if word == "(" and i + 2 < len(words) and words[i + 3] == ")":
                connections.append((words[i + 1], words[i + 2]))
        routed = [words[i + 1] for i, w in enumerate(words) if w in ("ROUTED", "NEW", "FIXED", "COVER")]
        design["nets"][name] = {"connections": connections, "layers": routed}
    elif section == "SPECIALNETS":
        for i, word in enumerate(words):
            if word not in ("ROUTED", "NEW", "FIXED", "COVER") or i + 2 >= len(words):
                continue
            layer = words[i + 1]
            j = i + 2
            points = []
            while j < len(words) and words[j] not in ("NEW", ";"):
                if words[j] == "(" and j + 3 < len(words) and words[j + 3] == ")":
                    points.append((words[j + 1], words[j + 2]))
                    j += 4
                else:
                    j += 1
            if "STRIPE" not in words[i:j] or len(points) != 2:
                continue
            (ax, ay), (bx, by) = points
            if "RECT" in words[i:j]:
                ax, ay, bx, by = int(ax), int(ay), int(bx), int(by)
                center = (ax + bx) // 2 if abs(bx - ax) < abs(by - ay) else (ay + by) // 2
            elif bx in ("*", ax):
                center = int(ax)
            elif by in ("*", ay):
                center = int(ay)
            else:
                continue
            design["special"][name][layer].append((center, words[i + 2]))


def check_settings(settings):
    expected = {
        "MAX_ROUTING_LAYER": TOP_SIGNAL_LAYER,
        "FLOORPLAN_UTILIZATION": str(int(UTILIZATION_TARGET)),
        "FLOORPLAN_ASPECT": "1.5",
    }
    for key, value in expected.items():
        if settings.get(key) != value:
            fail(f"setting {key} is {settings.get(key)!r}, {value} expected")
        else:
            ok(f"setting {key} = {value}")
    if int(settings.get("HOLD_BUFFERS_PER_INPUT", "0")) < HOLD_BUFFERS_PER_INPUT:
        fail(f"setting HOLD_BUFFERS_PER_INPUT below {HOLD_BUFFERS_PER_INPUT}")


def check_outline(design, views):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = height / width
    if ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        ok(f"die {width:.3f} x {height:.3f} um, west edge {aspect:.4f} times the north edge")
    else:
        fail(f"die aspect {aspect:.4f} outside {ASPECT_RANGE}")
    area = 0.0
    for component in design["components"].values():
        view = views.get(component["master"])
        if view is None:
            fail(f"no LEF view for {component['master']}")
            return
        if view["class"] in ("CORE", "BLOCK", "ENDCAP"):
            area += view["width"] * view["height"]
    utilization = 100.0 * area / (width * height)
    if UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        ok(f"utilization {utilization:.2f}% within {UTILIZATION_RANGE[0]} to {UTILIZATION_RANGE[1]}%")
    else:
        fail(f"utilization {utilization:.2f}% outside {UTILIZATION_RANGE[0]} to {UTILIZATION_RANGE[1]}%")


def macro_box(component, view, dbu):
    return (component["x"], component["y"],
            component["x"] + round(view["width"] * dbu), component["y"] + round(view["height"] * dbu))


def check_macros(design, views, settings):
    dbu = design["dbu"]
    die = design["die"]
    macros = {n: c for n, c in design["components"].items() if views.get(c["master"], {}).get("class") == "BLOCK"}
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} macros, {MACRO_COUNT} expected")
    rows = {"north": [], "south": []}
    for name, component in macros.items():
        view = views[component["master"]]
        box = macro_box(component, view, dbu)
        thread = re.search(r"_t([01])_", name)
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"macro {name} is not fixed")
        if not thread:
            fail(f"macro {name} names no thread")
            continue
        edge = "north" if thread.group(1) == "0" else "south"
        if edge == "north" and box[3] != die[3]:
            fail(f"macro {name} of thread 0 is not flush with the north edge")
        if edge == "south" and box[1] != die[1]:
            fail(f"macro {name} of thread 1 is not flush with the south edge")
        rows[edge].append((box[0], name, component, view, box))

    # pin edges face each other in pairs: mirrored (pins east) on the west, unmirrored (pins west) on the east
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    hold = views[HOLD_BUFFER]
    for edge, row in rows.items():
        row.sort()
        if len(row) % 2:
            fail(f"odd number of macros on the {edge} edge")
            continue
        for west, east in zip(row[0::2], row[1::2]):
            if west[2]["orient"] != "FN" or east[2]["orient"] != "N":
                fail(f"macro orientation on the {edge} edge: {west[1]} {west[2]['orient']} beside "
                     f"{east[1]} {east[2]['orient']}, MY (FN) beside R0 (N) expected")
                continue
            if max(west[3]["pin_x"]) > 0.1 or max(east[3]["pin_x"]) > 0.1:
                fail(f"macro {west[1]} has pins away from its left edge")
            channel = (east[4][0] - west[4][2]) / dbu
            need = 0.0
            for view in (west[3], east[3]):
                side = HOLD_BUFFERS_PER_INPUT * view["inputs"] * hold["width"] * hold["height"] / (view["height"] * CHANNEL_FILL)
                need = max(need, 2 * halo_x + 2 * side)
            if channel + 1e-6 < need:
                fail(f"channel of {channel:.2f} um between {west[1]} and {east[1]}, {need:.2f} um needed")
            else:
                ok(f"{west[1]} and {east[1]} face each other across {channel:.2f} um")

    # keep-outs: no cell inside a macro or its halo
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    boxes = [(r[4][0] - halo_x * dbu, r[4][1] - halo_y * dbu, r[4][2] + halo_x * dbu, r[4][3] + halo_y * dbu, r[1])
             for row in rows.values() for r in row]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component.get("x") is None:
            continue
        view = views[component["master"]]
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + round(view["width"] * dbu), cy0 + round(view["height"] * dbu)
        for bx0, by0, bx1, by1, macro in boxes:
            if cx0 < bx1 and cx1 > bx0 and cy0 < by1 and cy1 > by0:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} inside the keep-out of {macro}")
    if intruders == 0:
        ok(f"no cell inside a macro keep-out of {halo_x} by {halo_y} um")
    elif intruders > 5:
        fail(f"{intruders} cells inside macro keep-outs in all")
    return rows


def bus_bit(name):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_pins(design, rows):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    north_bottom = min(r[4][1] for r in rows["north"]) if rows["north"] else (y0 + y1) / 2
    south_top = max(r[4][3] for r in rows["south"]) if rows["south"] else (y0 + y1) / 2
    north_west = min(r[4][0] for r in rows["north"]) if rows["north"] else x1
    wrong = 0
    places = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in SUPPLY_ONLY_LAYERS:
                fail(f"supply pin {name} on {pin['layer']}")
            continue
        if pin["layer"] in SUPPLY_ONLY_LAYERS or pin["layer"] not in HORIZONTAL + VERTICAL:
            fail(f"signal pin {name} on {pin['layer']}")
            wrong += 1
        bus, bit = bus_bit(name)
        x, y = pin["x"], pin["y"]
        side = "west" if x <= x0 + 100 else "east" if x >= x1 - 100 else "south" if y <= y0 + 100 else "north" if y >= y1 - 100 else "inside"
        if side in ("west", "east") and pin["layer"] not in HORIZONTAL:
            fail(f"pin {name} on the {side} edge on {pin['layer']}, which runs across the edge")
            wrong += 1
        if side in ("north", "south") and pin["layer"] not in VERTICAL:
            fail(f"pin {name} on the {side} edge on {pin['layer']}, which runs across the edge")
            wrong += 1
        if bus.startswith("iq_") or bus == "clk":
            expected = "west"
        elif bus.startswith("dc_"):
            expected = "south"
        else:
            expected = "north"
        if side != expected:
            fail(f"pin {name} on the {side} edge, the floorplan puts it on the {expected} edge")
            wrong += 1
            continue
        part = None
        if bus in ("iq_payload_valid", "iq_payload_index", "iq_payload_data"):
            width = {"iq_payload_valid": 1, "iq_payload_index": 7, "iq_payload_data": 128}[bus]
            part = "north" if bit // width < 2 else "south"
        elif bus in ("iq_reissue_valid", "iq_reissue_thread", "iq_reissue_ready", "iq_reissue_payload"):
            width = 128 if bus == "iq_reissue_payload" else 1
            part = "north" if bit // width == 0 else "south"
        elif bus in ("iq_wake_vector", "iq_cancel_vector", "iq_entry_thread"):
            part = "middle"
        if part == "north" and y < north_bottom:
            fail(f"pin {name} below the north part of the west edge")
            wrong += 1
        if part == "south" and y > south_top:
            fail(f"pin {name} above the south part of the west edge")
            wrong += 1
        if part == "middle" and not south_top <= y <= north_bottom:
            fail(f"pin {name} outside the middle band of the west edge")
            wrong += 1
        if expected == "north" and x >= north_west:
            fail(f"pin {name} east of the west end of the north edge")
            wrong += 1
        key = (pin["layer"], x if side in ("north", "south") else y, side)
        if key in places:
            fail(f"pins {name} and {places[key]} share a track")
            wrong += 1
        places[key] = name
    clk = design["pins"].get("clk")
    if clk and abs(clk["y"] - (y0 + y1) / 2) > dbu:
        fail(f"clk at {clk['y'] / dbu:.2f} um, not at the middle of the west edge")
        wrong += 1

    # wake and cancel pins by entry along the band
    cancel = {bus_bit(n)[1]: p["y"] for n, p in design["pins"].items() if bus_bit(n)[0] == "iq_cancel_vector"}
    order = [cancel[e] for e in sorted(cancel)]
    if not (all(a > b for a, b in zip(order, order[1:])) or all(a < b for a, b in zip(order, order[1:]))):
        fail("cancel pins are not ordered by entry along the west edge")
        wrong += 1
    entries = len(cancel)
    for name, pin in design["pins"].items():
        bus, bit = bus_bit(name)
        if bus in ("iq_wake_vector", "iq_entry_thread"):
            entry = bit % entries if entries else 0
            if entries and abs(pin["y"] - cancel[entry]) > 2 * dbu:
                fail(f"pin {name} is not beside the cancel pin of entry {entry}")
                wrong += 1
    if wrong == 0:
        ok(f"{len(design['pins'])} pins on the sides and in the order of the floorplan")


def trace_loads(design, net_of, net, through):
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, {}).get("connections", []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if through.match(master) and pin not in OUTPUT_PINS:
                stack.extend(net_of[(inst, out)] for out in OUTPUT_PINS if (inst, out) in net_of)
            elif pin not in OUTPUT_PINS and pin != "QN":
                found.append((inst, pin))
    return found


def check_scan(design, settings):
    net_of = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["connections"]:
            net_of[(inst, pin)] = net
    pin_net = {pin: net for (inst, pin), net in net_of.items() if inst == "PIN"}
    # spare flops are tied off and stay off the chains until a change uses them
    flops = {n for n, c in design["components"].items()
             if c["master"].startswith("SDFH") and not n.startswith(SPARE_PREFIX)}
    sync_pattern = settings.get("SCAN_SYNC_PATTERN", "")

    # flops clocked from ring_clk
    ring = set()
    if "ring_clk" in pin_net:
        for inst, pin in trace_loads(design, net_of, pin_net["ring_clk"], CLOCK_THROUGH):
            if pin == "CLK" and inst in flops:
                ring.add(inst)
    if not ring:
        fail("no scan flop is clocked from ring_clk")

    chained = set()
    lengths = []
    for chain in range(CHAINS):
        start = pin_net.get(f"scan_in[{chain}]")
        order = []
        net = start
        end = None
        while net is not None and len(order) <= len(flops):
            loads = trace_loads(design, net_of, net, FOLLOW_THROUGH)
            scan = [inst for inst, pin in loads if pin == "SI" and inst in flops]
            outputs = [pin for inst, pin in loads if inst == "PIN" and pin.startswith("scan_out")]
            if len(scan) > 1:
                fail(f"chain {chain} forks after {len(order)} flops")
                break
            if outputs:
                end = outputs[0]
                break
            if not scan:
                break
            order.append(scan[0])
            net = net_of.get((scan[0], "QN"))
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} from scan_in[{chain}] ends at {end or 'no port'} after {len(order)} flops")
            lengths.append(len(order))
            continue
        if chained & set(order):
            fail(f"chain {chain} shares flops with another chain")
        chained |= set(order)
        lengths.append(len(order))
        in_ring = sum(1 for f in order if f in ring)
        if chain < CORE_CHAINS and in_ring:
            fail(f"chain {chain} holds {in_ring} ring_clk flops")
        if chain >= CORE_CHAINS and in_ring != len(order):
            fail(f"chain {chain} holds {len(order) - in_ring} flops of another clock")
        if order and sync_pattern and fnmatch.fnmatchcase(order[-1], sync_pattern):
            fail(f"chain {chain} ends on synchronizer stage {order[-1]}")
    core = lengths[:CORE_CHAINS]
    if core and max(core) - min(core) > 1:
        fail(f"core chains range from {min(core)} to {max(core)} flops")
    missing = flops - chained
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    if not any(f.startswith("chain") for f in failures):
        ok(f"16 chains from scan_in to scan_out, core lengths {min(core)} to {max(core)}, ring {lengths[-1]}")

    # scan enable on a tree of its own
    if "scan_en" in pin_net:
        loads = trace_loads(design, net_of, pin_net["scan_en"], FOLLOW_THROUGH)
        strays = [f"{i}/{p}" for i, p in loads if p != "SE" and (i, p) != ("PIN", "scan_en")]
        enables = sum(1 for i, p in loads if p == "SE" and i in flops)
        if strays:
            fail(f"scan_en reaches {len(strays)} pins other than scan enables, such as {strays[:3]}")
        if enables != len(flops):
            fail(f"scan_en reaches {enables} of {len(flops)} scan flops")
        if not strays and enables == len(flops):
            ok("scan_en reaches every scan flop through buffers and inverters alone")


def check_supply(design, settings):
    straps = design["special"]
    for net in ("VDD", "VSS"):
        for layer in SUPPLY_ONLY_LAYERS:
            if not straps.get(net, {}).get(layer):
                fail(f"no {net} straps on {layer}")
    for net, layers in straps.items():
        if net not in ("VDD", "VSS") and any(l in SUPPLY_ONLY_LAYERS for l in layers):
            fail(f"special net {net} on {SUPPLY_ONLY_LAYERS}")
    for name, net in design["nets"].items():
        used = [l for l in net["layers"] if l in SUPPLY_ONLY_LAYERS]
        if used:
            fail(f"signal net {name} routed on {used[0]}")
            break

    # M9 pitch halved over the matrix, which lies against the west edge
    x0, y0, x1, y1 = design["die"]
    centers = sorted(x for x, _ in straps.get("VDD", {}).get("M9", []))
    west = [b - a for a, b in zip(centers, centers[1:]) if b < (x0 + x1) / 3]
    east = [b - a for a, b in zip(centers, centers[1:]) if a > 2 * (x0 + x1) / 3]
    if west and east and max(west) * 2 <= min(east) + 1:
        ok(f"M9 VDD straps every {max(west) / design['dbu']:g} um over the matrix, {min(east) / design['dbu']:g} um elsewhere")
    else:
        fail("M9 strap pitch is not halved over the matrix")
    if not [f for f in failures if "straps" in f or "routed on" in f or "special net" in f]:
        ok(f"signals below {TOP_SIGNAL_LAYER}, supply straps on {' and '.join(SUPPLY_ONLY_LAYERS)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    views = read_lef(args.lef)
    design = read_def(args.def_file)
    if "die" not in design or not design["components"]:
        fail(f"{args.def_file} holds no placed design")
        sys.exit(1)

    check_settings(settings)
    check_outline(design, views)
    rows = check_macros(design, views, settings)
    check_pins(design, rows)
    check_scan(design, settings)
    check_supply(design, settings)

    if failures:
        print(f"layout check: {len(failures)} failures")
        sys.exit(1)
    print("layout check: passed")


if __name__ == "__main__":
    main()
