#!/usr/bin/env python3
"""Spare cells left after a change: the floorplan's list without the cells that the change used."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="spare cells of the floorplan")
    parser.add_argument("--used", required=True, help="cells that the change used, one a line after a header")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    with open(args.used) as handle:
        used = {line.split()[0] for line in list(handle)[1:] if line.strip()}
    if not used:
        sys.exit(f"FAIL {args.used} lists no cells")
    with open(args.spares) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    header, rows = rows[0], rows[1:]
    names = {row[0] for row in rows}
    unknown = sorted(used - names)
    if unknown:
        sys.exit(f"FAIL {unknown[0]} is not a spare cell of the floorplan")

    print(f"# spare cells left after release {args.release}, written by make eco-views")
    print(" ".join(header))
    for row in rows:
        if row[0] not in used:
            print(" ".join(row))
    print(f"{len(rows) - len(used)} of {len(rows)} spare cells left", file=sys.stderr)


if __name__ == "__main__":
    main()
