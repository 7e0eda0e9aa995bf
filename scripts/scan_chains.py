#!/usr/bin/env python3
"""Chain lengths for the scan shift bench, and netlist copies with one chain link cut."""

import argparse
import json
import re
import sys

CHAINS = 16


def read_chains(path):
    try:
        with open(path) as handle:
            chains = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cannot read the chain record {path}: {error}")
    if not isinstance(chains, list) or len(chains) != CHAINS:
        sys.exit(f"FAIL {path} holds no list of {CHAINS} chains")
    by_index = {}
    for chain in chains:
        try:
            index = int(chain["chain"])
            length = int(chain["length"])
            flops = chain["flops"]
        except (KeyError, TypeError, ValueError):
            sys.exit(f"FAIL {path}: a chain entry lacks chain, length or flops")
        if length != len(flops) or length < 1:
            sys.exit(f"FAIL {path}: chain {index} gives length {length} for {len(flops)} flops")
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            sys.exit(f"FAIL {path}: chain {index} is not between scan_in[{index}] and scan_out[{index}]")
        by_index[index] = chain
    if sorted(by_index) != list(range(CHAINS)):
        sys.exit(f"FAIL {path}: chains {sorted(by_index)} instead of 0 to {CHAINS - 1}")
    return [by_index[index] for index in range(CHAINS)]


def write_lengths(chains, path):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"{chain['length']}\n")
    for chain in chains:
        print(f"chain {chain['chain']:2d} {chain['clock']:4s} {chain['length']:4d} flops")


# the database escapes brackets in instance names, and the netlist writes the name as an escaped identifier
def instance_pattern(name):
    escaped = "\\" + name.replace("\\", "") + " "
    return re.compile(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", re.MULTILINE)


def cut_link(chains, netlist, chain_index, path):
    if not 0 <= chain_index < CHAINS:
        sys.exit(f"FAIL there is no chain {chain_index}")
    flops = chains[chain_index]["flops"]
    position = len(flops) // 2
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {netlist}: {error}")
    found = instance_pattern(flops[position]).search(text)
    if found is None:
        sys.exit(f"FAIL flop {flops[position]} is not in {netlist}")
    start = found.start()
    end = text.index(";", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance)
    if count != 1:
        sys.exit(f"FAIL flop {flops[position]} has {count} scan inputs in {netlist}")
    with open(path, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"chain {chain_index} cut ahead of flop {position}, {flops[position]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain record written at stitching")
    parser.add_argument("--lengths", help="lengths file for the bench")
    parser.add_argument("--netlist", help="netlist to copy with one link cut")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="chain whose middle link is cut")
    parser.add_argument("--out", help="netlist copy")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.lengths:
        write_lengths(chains, args.lengths)
    if args.cut is not None:
        if not args.netlist or not args.out:
            sys.exit("FAIL --cut needs --netlist and --out")
        cut_link(chains, args.netlist, args.cut, args.out)


if __name__ == "__main__":
    main()
