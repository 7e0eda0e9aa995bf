#!/usr/bin/env python3
"""Utilization of the floorplan of novara_rpl against the outline's 48%."""

import argparse
import sys

from def_cells import core_box, fail, read_def, read_lef

TARGET_PCT = 48.0
# the outline is sized from the synthesized cells at 48%; a point either side covers the rounding
# of the die to the row and track grids. buffers that placement, the tree and repair add come later
# and are reported by sign-off's placement figures, not held to this rule
ALLOWED_PCT = (TARGET_PCT - 1.0, TARGET_PCT + 1.0)
SPARE_PREFIX = "spare_"
COUNTED = ("CORE", "CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL", "BLOCK")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", action="store_true", help="cells need not be placed yet")
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design, sites)
    core_um2 = (x1 - x0) * (y1 - y0) / dbu / dbu

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    spare_area = 0.0
    spares = 0
    left_out = 0
    unplaced = 0
    for name, master_name, placed in design["components"]:
        master = masters.get(master_name)
        if master is None or master["width"] is None:
            fail(f"no LEF view of {master_name} (instance {name})")
        if not placed:
            unplaced += 1
        kind = master["class"]
        if kind not in COUNTED:
            left_out += 1
            continue
        size = master["width"] * master["height"]
        if kind == "BLOCK":
            area["macros"] += size
        elif kind == "CORE WELLTAP":
            area["taps"] += size
        else:
            area["cells"] += size
        if name.startswith(SPARE_PREFIX):
            spare_area += size
            spares += 1
    if unplaced and not args.floorplan:
        fail(f"{unplaced} components are not placed")
    if area["cells"] == 0.0 or area["macros"] == 0.0:
        fail("the DEF holds no standard cells or no macros")

    used = sum(area.values())
    utilization = 100.0 * used / core_um2
    print(f"core {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um, {core_um2:.1f} um2")
    print(f"cells {area['cells']:.1f} um2, taps {area['taps']:.1f} um2, macros {area['macros']:.1f} um2, "
          f"{left_out} fill and decap cells left out")
    print(f"spare cells {spare_area:.1f} um2 in {spares} cells, counted with the cells")
    low, high = ALLOWED_PCT
    if low <= utilization <= high:
        print(f"PASS utilization {utilization:.2f}%, {low:g} to {high:g}% allowed")
        return 0
    print(f"FAIL utilization {utilization:.2f}%, {low:g} to {high:g}% allowed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
