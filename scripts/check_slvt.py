#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF of novara_rpl."""

import argparse
import re
import sys
from collections import Counter

from def_cells import fail, read_def, read_lef

LIMIT_PCT = 28.0
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    masters, _ = read_lef(args.lef)
    design = read_def(args.def_path)

    flavors = Counter()
    left_out = Counter()
    for name, master_name, _ in design["components"]:
        master = masters.get(master_name)
        if master is None:
            fail(f"no LEF view of {master_name} (instance {name})")
        if master["class"] == "BLOCK":
            left_out["macros"] += 1
            continue
        if master["class"] != "CORE" or PHYSICAL_ONLY.match(master_name):
            left_out["tap, fill and decap cells"] += 1
            continue
        flavor = FLAVOR.search(master_name)
        if flavor is None:
            fail(f"cannot tell the threshold of {master_name} (instance {name})")
        flavors[flavor.group(1)] += 1

    total = sum(flavors.values())
    if total == 0:
        fail("the DEF holds no standard cells")
    share = 100.0 * flavors["SL"] / total
    print(f"{total} standard cells: RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']}")
    print("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    if share <= LIMIT_PCT:
        print(f"PASS SLVT {share:.2f}% of cells, at most {LIMIT_PCT:g}%")
        return 0
    print(f"FAIL SLVT {share:.2f}% of cells, at most {LIMIT_PCT:g}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
