#!/usr/bin/env python3
"""Chain record of a changed layout: the base record with the new flops put in after the flop that the change names."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain record of the base layout")
    parser.add_argument("--insert", required=True, help="lines of chain, flop before, new flops in chain order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)
    by_index = {int(chain["chain"]): chain for chain in chains}
    with open(args.insert) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines:
        sys.exit(f"FAIL {args.insert} names no flops")

    for words in lines:
        if len(words) < 3:
            sys.exit(f"FAIL {args.insert}: '{' '.join(words)}' needs a chain, a flop and new flops")
        index, before, added = int(words[0]), words[1], words[2:]
        if index not in by_index:
            sys.exit(f"FAIL there is no chain {index}")
        flops = by_index[index]["flops"]
        if before not in flops:
            sys.exit(f"FAIL chain {index} has no flop {before}")
        taken = [flop for flop in added if any(flop in chain["flops"] for chain in chains)]
        if taken:
            sys.exit(f"FAIL {taken[0]} is already in a chain")
        position = flops.index(before) + 1
        flops[position:position] = added
        by_index[index]["length"] = len(flops)
        print(f"chain {index}: {len(added)} flops after {before}, {len(flops)} flops")

    with open(args.out, "w") as handle:
        json.dump(chains, handle, indent=1)


if __name__ == "__main__":
    main()
