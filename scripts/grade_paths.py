#!/usr/bin/env python3
"""Failing endpoints of novara_rpl by unit and path class, and what each stage of the worst paths costs."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# a report rounds each figure to 0.1 ps, so sums may drift by a few rounding steps
TOLERANCE_PS = 0.35

NUMBER = r"-?\d+\.\d"
PIN_LINE = re.compile(
    rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
STEP_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(\S.*)$")
TIME_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:VIOLATED|MET)\))$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
STEPS = {
    "clock source latency": "latency",
    "clock network delay (ideal)": "latency",
    "clock network delay (propagated)": "latency",
    "input external delay": "input_delay",
    "output external delay": "output_delay",
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "setup",
    "clock gating setup time": "setup",
    "max_delay": "bound",
}
DERATE = re.compile(
    r"^set_timing_derate\s+-(early|late)\s+(\d+(?:\.\d+)?)\s+-(cell|net)_delay(?:\s+\[get_lib_cells\s+(\S+)\])?\s*$")

CLASSES = {
    ("port", "register"): "input port to register",
    ("port", "sram"): "input port to SRAM",
    ("port", "port"): "input port to output port",
    ("register", "port"): "register to output port",
    ("sram", "port"): "SRAM to output port",
    ("sram", "register"): "SRAM to register",
    ("register", "sram"): "register to SRAM",
    ("sram", "sram"): "SRAM to SRAM",
}
ENDPOINT_COLUMNS = ["slack", "launch", "capture", "endpoint", "end_cell", "startpoint", "start_cell"]
COSTS = ["launch", "clock_to_q", "cells", "wires", "port", "setup", "uncertainty", "crpr", "capture"]


class ReportError(Exception):
    pass


def lines_of(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: missing report")
    return list(enumerate(path.read_text().splitlines(), start=1))


def bad_line(path, number, line, reason):
    return ReportError(f"{path}:{number}: {reason}: {line.strip()!r}")


def to_float(text, path, number, line):
    try:
        return float(text)
    except ValueError:
        raise bad_line(path, number, line, "not a number") from None


def read_summary(path):
    figures = {"focus": {}}
    for number, line in lines_of(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "sdc" and len(words) == 2:
            figures["sdc"] = words[1]
        elif words[0] in ("period", "wns", "tns") and len(words) == 2:
            figures[words[0]] = to_float(words[1], path, number, line)
        elif words[0] == "failing" and len(words) == 2 and words[1].isdigit():
            figures["failing"] = int(words[1])
        elif words[0] == "focus" and len(words) == 3:
            figures["focus"][words[1]] = to_float(words[2], path, number, line)
        else:
            raise bad_line(path, number, line, "unknown summary line")
    for key in ("sdc", "period", "wns", "tns", "failing"):
        if key not in figures:
            raise ReportError(f"{path}: no {key} line")
    return figures


def read_endpoints(path):
    rows = []
    lines = lines_of(path)
    if not lines or lines[0][1].split() != ENDPOINT_COLUMNS:
        raise ReportError(f"{path}:1: header is not {' '.join(ENDPOINT_COLUMNS)}")
    for number, line in lines[1:]:
        words = line.split()
        if len(words) != len(ENDPOINT_COLUMNS):
            raise bad_line(path, number, line, f"expected {len(ENDPOINT_COLUMNS)} columns")
        row = dict(zip(ENDPOINT_COLUMNS, words))
        row["slack"] = to_float(row["slack"], path, number, line)
        rows.append(row)
    return rows


def read_derates(sdc):
    derates = []
    for number, line in lines_of(sdc):
        if not line.startswith("set_timing_derate"):
            continue
        match = DERATE.match(line)
        if match is None:
            raise bad_line(sdc, number, line, "derate form not understood")
        side, factor, kind, cells = match.groups()
        derates.append((side, kind, cells.rsplit("/", 1)[-1] if cells else None, float(factor)))
    return derates


def derate_factor(derates, side, kind, cell):
    factor = 1.0
    for derate_side, derate_kind, pattern, value in derates:
        if derate_side != side or derate_kind != kind:
            continue
        if pattern is None and factor == 1.0:
            factor = value
        elif pattern is not None and cell is not None and fnmatch.fnmatch(cell, pattern):
            return value
    return factor


def cell_kind(cell):
    if cell in ("port", "in", "out"):
        return "port"
    if cell.startswith("fakeram7_"):
        return "sram"
    return "register"


def unit_of(name, kind):
    if kind == "port":
        return "ports"
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    parts = instance.split(".")
    if len(parts) == 1:
        return "top"
    # the banks and walkers are units of their own inside the list manager
    if parts[0] == "u_list_manager" and re.match(r"g_(bank|thread)\[\d+\]$", parts[1]):
        return ".".join(parts[:2])
    return parts[0]


def path_class(start_name, start_kind, end_name, end_kind):
    if (start_kind, end_kind) in CLASSES:
        return CLASSES[(start_kind, end_kind)]
    if unit_of(start_name, start_kind) == unit_of(end_name, end_kind):
        return "register to register, inside a unit"
    return "register to register, between units"


def read_paths(path):
    paths = []
    state = "idle"
    focus = None
    current = None
    for number, line in lines_of(path):
        text = line.strip()
        if state == "idle":
            if not text:
                continue
            if text.startswith("Focus: "):
                focus = text.split(None, 1)[1]
                continue
            match = re.match(r"^Startpoint: (\S+)(?: \((.+)\))?$", text)
            if match is None:
                raise bad_line(path, number, line, "expected a startpoint")
            current = {"focus": focus, "start": match.group(1), "arrival": [], "required": [], "line": number}
            focus = None
            state = "head"
        elif state == "head":
            match = re.match(r"^Endpoint: (\S+)(?: \((.+)\))?$", text)
            if match:
                current["end"] = match.group(1)
            elif (re.match(r"^\(.+\)$", text) or text.startswith("Path Group: ") or text == "Path Type: max"
                  or not text or re.match(r"^-+$", text)):
                pass
            elif text.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
                if "end" not in current:
                    raise bad_line(path, number, line, "no endpoint before the path")
                state = "arrival"
            else:
                raise bad_line(path, number, line, "unexpected path header line")
        elif state in ("arrival", "required"):
            if re.match(r"^-+$", text):
                continue
            if not text:
                continue
            step = parse_step(path, number, line)
            if step["kind"] == "total":
                if state == "arrival" and step["label"] == "data arrival time":
                    current["arrival_time"] = step["time"]
                    state = "required"
                    continue
                if state == "required" and step["label"] == "data required time":
                    current["required_time"] = step["time"]
                    state = "tail"
                    continue
                raise bad_line(path, number, line, "total out of place")
            current[state].append(step)
        elif state == "tail":
            if not text or re.match(r"^-+$", text):
                continue
            match = TIME_LINE.match(line)
            if match is None:
                raise bad_line(path, number, line, "unexpected line after the required time")
            if match.group(2).startswith("slack"):
                current["slack"] = float(match.group(1))
                paths.append(current)
                state = "idle"
    if state != "idle":
        raise ReportError(f"{path}: report ends inside the path that starts on line {current['line']}")
    if not paths:
        raise ReportError(f"{path}: no path in the report")
    return paths


def parse_step(path, number, line):
    match = PIN_LINE.match(line)
    if match:
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        return {"kind": "pin", "output": fanout is not None, "delay": float(delay), "time": float(time),
                "pin": pin, "cell": cell, "line": number, "text": line}
    match = TIME_LINE.match(line)
    if match:
        return {"kind": "total", "label": match.group(2), "time": float(match.group(1)), "line": number}
    match = STEP_LINE.match(line)
    if match:
        delay, time, label = float(match.group(1)), float(match.group(2)), match.group(3).strip()
        edge = EDGE.match(label)
        if edge:
            return {"kind": "edge", "clock": edge.group(1), "delay": delay, "time": time, "line": number,
                    "text": line}
        if label in STEPS:
            return {"kind": STEPS[label], "delay": delay, "time": time, "line": number, "text": line}
    raise bad_line(path, number, line, "line not understood")


def stage_costs(path, report, derates):
    arrival = path["arrival"]
    if not arrival:
        raise ReportError(f"{report}:{path['line']}: no arrival")
    costs = dict.fromkeys(COSTS, 0.0)
    costs["levels"] = 0
    costs["hold"] = 0.0
    costs["buffers"] = 0.0
    derate = 0.0
    start_instance = path["start"]
    phase = "clock"
    start_kind = end_kind = "register"

    # a bound set with -ignore_clock_latency starts the path at its first pin, with no clock
    check_chain(arrival, report)
    if arrival[0]["kind"] == "edge":
        launch_edge = arrival[0]["time"]
        steps = arrival[1:]
    else:
        launch_edge = arrival[0]["time"] - arrival[0]["delay"]
        arrival[0]["cost"] = arrival[0]["delay"]
        steps = arrival
    for step in steps:
        if phase == "clock":
            if step["kind"] == "input_delay":
                clock_derate = derate
                costs["start_pin"] = start_instance
                costs["port"] += step["cost"]
                phase = "port"
                start_kind = "port"
            elif step["kind"] == "latency":
                costs["launch"] += step["cost"]
            elif step["kind"] == "pin" and step["output"] and step["pin"].rsplit("/", 1)[0] == start_instance:
                clock_derate = derate
                costs["start_pin"] = step["pin"]
                costs["clock_to_q"] += step["cost"]
                start_kind = cell_kind(step["cell"])
                derate += late_share(derates, step)
                phase = "data"
            elif step["kind"] == "pin":
                costs["launch"] += step["cost"]
                derate += late_share(derates, step)
            else:
                raise ReportError(f"{report}:{path['line']}: {step['kind']} inside the launch clock")
        elif step["kind"] != "pin":
            raise ReportError(f"{report}:{path['line']}: {step['kind']} inside the data path")
        elif phase == "port":
            costs["port"] += step["cost"]
            derate += late_share(derates, step)
            phase = "data"
        else:
            costs["cells" if step["output"] else "wires"] += step["cost"]
            costs["levels"] += step["output"]
            # hold buffers that the repair put on the path are named hold<n>
            if step["output"] and step["pin"].startswith("hold"):
                costs["hold"] += step["cost"]
            elif step["output"] and re.match(r"(BUF|INV)", step["cell"]):
                costs["buffers"] += step["cost"]
            costs["end_pin"] = step["pin"]
            derate += late_share(derates, step)
            if step["cell"] == "out":
                end_kind = "port"
            elif not step["output"]:
                end_kind = cell_kind(step["cell"])
    if phase != "data":
        raise ReportError(f"{report}:{path['line']}: no launch found for {start_instance}")

    required = path["required"]
    if not required or required[0]["kind"] not in ("edge", "bound"):
        raise ReportError(f"{report}:{path['line']}: required time starts at neither a clock edge nor a bound")
    check_chain(required, report)
    capture_edge = required[0]["time"]
    in_clock = True
    for step in required[1:]:
        if step["kind"] in ("pin", "latency") and in_clock:
            costs["capture"] += step["cost"]
            if step["kind"] == "pin":
                share = early_share(derates, step)
                derate += share
                clock_derate += share
            continue
        in_clock = False
        if step["kind"] == "uncertainty":
            costs["uncertainty"] -= step["cost"]
        elif step["kind"] == "crpr":
            costs["crpr"] += step["cost"]
        elif step["kind"] == "setup":
            costs["setup"] -= step["cost"]
        elif step["kind"] == "output_delay":
            costs["port"] -= step["cost"]
        else:
            raise ReportError(f"{report}:{path['line']}: {step['kind']} after the capture clock")

    costs["period"] = capture_edge - launch_edge
    costs["skew"] = costs["capture"] - costs["launch"]
    costs["derate_clock"] = clock_derate
    costs["derate_data"] = derate - clock_derate
    costs["nominal_skew"] = costs["skew"] + clock_derate
    costs["slack"] = path["slack"]
    costs["class"] = path_class(path["start"], start_kind, path["end"], end_kind)

    # the stages must give back the report's own totals
    input_delay = costs["port"] if start_kind == "port" else 0.0
    arrival = launch_edge + costs["launch"] + input_delay + costs["clock_to_q"] + costs["cells"] + costs["wires"]
    required = (capture_edge + costs["capture"] + costs["crpr"] - costs["uncertainty"] - costs["setup"]
                - (costs["port"] - input_delay))
    for name, total, reported in (("arrival", arrival, path["arrival_time"]),
                                  ("required", required, path["required_time"]),
                                  ("slack", required - arrival, path["slack"])):
        if abs(total - reported) > TOLERANCE_PS:
            raise ReportError(f"{report}:{path['line']}: stages give {name} {total:.1f}, the report {reported:.1f}")
    return costs


# Each stage is costed by the step of the Time column, which adds up exactly where the rounded delays drift.
def check_chain(steps, report):
    for previous, step in zip(steps, steps[1:]):
        step["cost"] = step["time"] - previous["time"]
        if abs(step["cost"] - step["delay"]) > TOLERANCE_PS:
            raise ReportError(f"{report}:{step['line']}: time does not follow from the delay: {step['text'].strip()!r}")


def late_share(derates, step):
    kind = "cell" if step["output"] else "net"
    factor = derate_factor(derates, "late", kind, step["cell"] if step["output"] else None)
    return step["cost"] * (factor - 1.0) / factor


def early_share(derates, step):
    kind = "cell" if step["output"] else "net"
    factor = derate_factor(derates, "early", kind, step["cell"] if step["output"] else None)
    return step["cost"] * (1.0 - factor) / factor


def print_groups(title, rows, key):
    groups = defaultdict(list)
    for row in rows:
        groups[key(row)].append(row["slack"])
    print(f"\n{title:<40} {'count':>6} {'worst':>8}")
    for name, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{name:<40} {len(slacks):>6} {min(slacks):>8.1f}")
    print(f"{'all':<40} {len(rows):>6} {min((row['slack'] for row in rows), default=0.0):>8.1f}")


def print_costs(title, paths, report, derates):
    print(f"\n{title}")
    header = ["slack", "launch", "c-q", "cells", "levels", "buffers", "hold", "wires", "port", "setup", "unc", "crpr",
              "capture", "skew", "nom.skew", "der.clk", "der.data"]
    print(f"{'':>4} " + " ".join(f"{name:>8}" for name in header))
    for rank, path in enumerate(paths, start=1):
        costs = stage_costs(path, report, derates)
        label = path["focus"] or str(rank)
        print(f"{label}: {costs['start_pin']} -> {costs['end_pin']} ({costs['class']})")
        values = [costs[name] for name in ("slack", "launch", "clock_to_q", "cells", "levels", "buffers", "hold",
                                           "wires", "port", "setup", "uncertainty", "crpr", "capture", "skew",
                                           "nominal_skew", "derate_clock", "derate_data")]
        print(f"{'':>4} " + " ".join(f"{value:>8.1f}" if isinstance(value, float) else f"{value:>8}"
                                     for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", help="folder of the timing reports")
    parser.add_argument("modes", nargs="*", help="modes to compare; the first is analysed in full")
    parser.add_argument("--paths", type=int, default=10, help="worst paths to break down")
    parser.add_argument("--report", help="one path report alone, read with the derates of --sdc")
    parser.add_argument("--sdc", help="constraints of --report")
    args = parser.parse_args()

    try:
        if args.report:
            if not args.sdc:
                parser.error("--report needs --sdc")
            paths = read_paths(args.report)
            print_costs(f"stage costs in ps, {args.report}", paths[:args.paths], args.report, read_derates(args.sdc))
            return 0
        if not args.folder or not args.modes:
            parser.error("name the folder and at least one mode")

        folder = Path(args.folder)
        summaries = {mode: read_summary(folder / f"summary_{mode}.txt") for mode in args.modes}
        mode = args.modes[0]
        endpoints = read_endpoints(folder / f"endpoints_{mode}.txt")
        derates = read_derates(summaries[mode]["sdc"])
        paths = read_paths(folder / f"paths_{mode}.txt")
        focus = read_paths(folder / f"focus_{mode}.txt")
        if len(endpoints) != summaries[mode]["failing"]:
            raise ReportError(f"endpoints_{mode}.txt lists {len(endpoints)} endpoints, "
                              f"the summary counts {summaries[mode]['failing']}")

        print(f"{'mode':<12} {'period':>8} {'WNS':>8} {'TNS':>10} {'failing':>8}")
        for name, summary in summaries.items():
            print(f"{name:<12} {summary['period']:>8.1f} {summary['wns']:>8.1f} {summary['tns']:>10.1f} "
                  f"{summary['failing']:>8}")

        for row in endpoints:
            row["start_kind"] = cell_kind(row["start_cell"])
            row["end_kind"] = cell_kind(row["end_cell"])
        print_groups(f"failing endpoints of {mode} by unit", endpoints,
                     lambda row: unit_of(row["endpoint"], row["end_kind"]))
        print_groups(f"failing endpoints of {mode} by class", endpoints,
                     lambda row: path_class(row["startpoint"], row["start_kind"], row["endpoint"], row["end_kind"]))

        report = folder / f"paths_{mode}.txt"
        print_costs(f"stage costs in ps of the {min(args.paths, len(paths))} worst paths of {mode}",
                    paths[:args.paths], report, derates)
        print_costs(f"stage costs in ps of the focus paths of {mode}", focus, folder / f"focus_{mode}.txt", derates)

        # paths beyond those printed are checked all the same
        for path in paths:
            stage_costs(path, report, derates)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
