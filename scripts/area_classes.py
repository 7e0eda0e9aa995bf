#!/usr/bin/env python3
"""Standard-cell area of a novara_rpl DEF by cell class, and of its registers by unit."""

import argparse
import re
import sys

from def_cells import fail, read_def, read_lef

CLASSES = ("scan flops", "flops", "clock gates", "tree", "hold cells", "buffers and inverters",
           "logic", "spare cells", "taps", "ties")

# registers keep their RTL names, so the first two levels of the name give the unit
UNITS = (
    ("matrix", r"u_matrix\."),
    ("cancel picker", r"u_cancel_picker\."),
    ("list manager", r"u_list_manager\."),
    ("reissue path", r"u_reissue\."),
    ("slot tracker", r"u_slot_tracker\."),
    ("memory BIST", r"u_mbist\."),
    ("ring node", r"u_ring_(node|core)\."),
)


def cell_class(instance, master, kind):
    if kind == "BLOCK" or kind.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
        return None
    if instance.startswith("spare"):
        return "spare cells"
    if master.startswith("TAPCELL") or kind == "CORE WELLTAP":
        return "taps"
    if master.startswith("TIE"):
        return "ties"
    if master.startswith("SDF"):
        return "scan flops"
    if master.startswith(("DFF", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if instance.startswith(("clkbuf", "clkload", "clk_", "cts")):
        return "tree"
    if master.startswith("HB") or instance.startswith("hold"):
        return "hold cells"
    if master.startswith(("BUF", "INV")):
        return "buffers and inverters"
    return "logic"


def unit_of(instance):
    name = instance.lstrip("\\")
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    masters, _ = read_lef(args.lef)
    design = read_def(args.def_path)

    area = {name: 0.0 for name in CLASSES}
    count = {name: 0 for name in CLASSES}
    unit_area = {}
    unit_count = {}
    macros = 0.0
    for instance, master, _ in design["components"]:
        if master not in masters:
            fail(f"{instance} is a {master}, which no LEF holds")
        size = masters[master]["width"] * masters[master]["height"]
        kind = masters[master]["class"]
        if kind == "BLOCK":
            macros += size
            continue
        name = cell_class(instance, master, kind)
        if name is None:
            continue
        area[name] += size
        count[name] += 1
        if name in ("scan flops", "flops"):
            unit = unit_of(instance)
            unit_area[unit] = unit_area.get(unit, 0.0) + size
            unit_count[unit] = unit_count.get(unit, 0) + 1

    total = sum(area.values())
    if total == 0.0:
        fail(f"{args.def_path} holds no standard cells")
    print(f"{'class':24} {'cells':>8} {'area_um2':>10} {'share':>7}")
    for name in CLASSES:
        print(f"{name:24} {count[name]:8d} {area[name]:10.1f} {100.0 * area[name] / total:6.1f}%")
    print(f"{'standard cells':24} {sum(count.values()):8d} {total:10.1f}")
    print(f"{'macros':24} {'':8} {macros:10.1f}")
    print()
    print(f"{'registers by unit':24} {'flops':>8} {'area_um2':>10}")
    for unit in sorted(unit_area, key=unit_area.get, reverse=True):
        print(f"{unit:24} {unit_count[unit]:8d} {unit_area[unit]:10.1f}")


if __name__ == "__main__":
    sys.exit(main())
