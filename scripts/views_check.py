#!/usr/bin/env python3
"""Liberty model of novara_rpl against the flat routed block, port by port."""

import re
import sys
from pathlib import Path

# model minus block, in ps, below which a check counts as equal
TOLERANCE_PS = 0.5

# for each quantity, the sign of (model - block) that is on the safe side
SAFE_SIGN = {"setup": 1, "hold": 1, "out_max": 1, "out_min": -1}


def wrapper(netlist, out):
    header = Path(netlist).read_text().split(";", 1)[0]
    names = re.findall(r"[\w$]+", header.split("(", 1)[1])
    text = Path(netlist).read_text()
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        declared[name] = (direction, width.strip())
    lines = ["module novara_rpl_top (" + ", ".join(names) + ");"]
    for name in names:
        direction, width = declared[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += ["  novara_rpl block (", connections, "  );", "endmodule", ""]
    Path(out).write_text("\n".join(lines))


def read_figures(path, absent):
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["#"] and fields[-1:] == ["absent"]:
            absent.add((fields[1], fields[2]))
        if len(fields) != 4 or fields[0] == "#":
            continue
        interface, port, quantity, value = fields
        figures[(interface, port, quantity)] = None if value == "-" else float(value)
    return figures


def table(folder, corners):
    rows = []
    worst = {}
    absent = set()
    for corner in corners:
        flat = read_figures(Path(folder) / f"flat_{corner}.txt", absent)
        model = read_figures(Path(folder) / f"model_{corner}.txt", absent)
        for key in sorted(set(flat) | set(model)):
            interface, port, quantity = key
            block_ps, model_ps = flat.get(key), model.get(key)
            if block_ps is None and model_ps is None:
                continue
            if block_ps is None or model_ps is None:
                rows.append((corner, interface, port, quantity, block_ps, model_ps, None, "one side only"))
                continue
            delta = model_ps - block_ps
            if abs(delta) <= TOLERANCE_PS:
                verdict = "equal"
            elif delta * SAFE_SIGN[quantity] > 0:
                verdict = "safe"
            else:
                verdict = "optimistic"
            rows.append((corner, interface, port, quantity, block_ps, model_ps, delta, verdict))
            if (interface, corner) not in worst or abs(delta) > abs(worst[(interface, corner)][0]):
                worst[(interface, corner)] = (delta, port, quantity)

    def number(value):
        return "-" if value is None else f"{value:.1f}"

    print(f"{'corner':6} {'interface':9} {'port':24} {'quantity':8} {'block':>8} {'model':>8} {'diff':>7}  verdict")
    for corner, interface, port, quantity, block_ps, model_ps, delta, verdict in rows:
        print(f"{corner:6} {interface:9} {port:24} {quantity:8} {number(block_ps):>8} {number(model_ps):>8} "
              f"{number(delta):>7}  {verdict}")
    print()
    print("largest difference, model minus block (ps)")
    print(f"{'corner':6} {'interface':9} {'port':24} {'quantity':8} {'diff':>7}")
    for corner in corners:
        for interface in sorted({interface for interface, _ in worst}):
            if (interface, corner) in worst:
                delta, port, quantity = worst[(interface, corner)]
                print(f"{corner:6} {interface:9} {port:24} {quantity:8} {number(delta):>7}")
    for interface, name in sorted(absent):
        print(f"{interface}: no port {name} in this layout")
    optimistic = [row for row in rows if row[7] == "optimistic"]
    one_sided = [row for row in rows if row[7] == "one side only"]
    print()
    print(f"{len(rows)} checks, {len(optimistic)} optimistic by more than {TOLERANCE_PS} ps, "
          f"{len(one_sided)} timed on one side only")
    return not optimistic and not one_sided and rows


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "wrapper":
        wrapper(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 4 and sys.argv[1] == "table":
        sys.exit(0 if table(sys.argv[2], sys.argv[3:]) else 1)
    else:
        sys.exit("usage: views_check.py wrapper NETLIST OUT | table FOLDER CORNER...")


if __name__ == "__main__":
    main()
