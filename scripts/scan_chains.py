#!/usr/bin/env python3
"""Chain lengths for the scan shift bench, the chains' order traced through a netlist against the record,
and netlist copies with one chain link cut or a record with two flops swapped."""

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


# Cells that carry a scan path unchanged in order: buffers, inverters, hold cells and lockup latches, with
# the pin in and the pin out. Any other cell ends the trace.
PASS_CELLS = (("BUF", "A", "Y"), ("HB", "A", "Y"), ("INV", "A", "Y"), ("CKINV", "A", "Y"), ("DLL", "D", "Q"),
              ("DHL", "D", "Q"))
SCAN_FLOP = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.MULTILINE)


def plain(name):
    """A name as the record and the netlist both give it, without escapes."""
    return name.replace("\\", "").strip()


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    start = text.find("module novara_rpl")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL {path} holds no module novara_rpl")
    body = text[start:end]
    instances = {}
    loads = {}
    for cell, name, pins_text in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(pins_text)}
        if not pins:
            sys.exit(f"FAIL {path}: instance {plain(name)} of {cell} has no pins that can be read")
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(name), pin))
    aliases = {}
    for left, right in ASSIGN.findall(body):
        aliases.setdefault(plain(right), []).append(plain(left))
    if len(instances) < 1000:
        sys.exit(f"FAIL {path}: only {len(instances)} instances read")
    return instances, loads, aliases


def pass_pins(cell):
    for prefix, pin_in, pin_out in PASS_CELLS:
        if cell.startswith(prefix):
            return pin_in, pin_out
    return None


def next_links(net, instances, loads, aliases):
    """Scan inputs and output ports that a net reaches through pass cells."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in aliases.get(current, []):
            found.append(("port", port))
            queue.append(port)
        if current.startswith("scan_out["):
            found.append(("port", current))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            through = pass_pins(cell)
            if through and pin == through[0] and through[1] in pins:
                queue.append(pins[through[1]])
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name))
    ports = sorted({item for kind, item in found if kind == "port" and item.startswith("scan_out[")})
    flops = sorted({item for kind, item in found if kind == "flop"})
    return flops, ports


def trace_chain(index, instances, loads, aliases, limit):
    order = []
    net = f"scan_in[{index}]"
    while True:
        flops, ports = next_links(net, instances, loads, aliases)
        if len(flops) + len(ports) != 1:
            return order, f"after {len(order)} flops the path reaches {len(flops)} scan inputs and ports {ports}"
        if ports:
            if ports[0] != f"scan_out[{index}]":
                return order, f"ends at {ports[0]}"
            return order, None
        flop = flops[0]
        if flop in order or len(order) > limit:
            return order, f"loops back to {flop}"
        order.append(flop)
        cell, pins = instances[flop]
        output = pins.get("QN", pins.get("Q"))
        if output is None:
            return order, f"flop {flop} has no Q or QN"
        net = output


def check_order(chains, netlist):
    instances, loads, aliases = read_netlist(netlist)
    failures = 0
    for chain in chains:
        index = chain["chain"]
        recorded = [plain(name) for name in chain["flops"]]
        order, problem = trace_chain(index, instances, loads, aliases, 2 * len(recorded) + 10)
        if problem is None and order != recorded:
            first = next((position for position, (a, b) in enumerate(zip(order, recorded)) if a != b),
                         min(len(order), len(recorded)))
            problem = (f"netlist order differs from the record at position {first} of {len(recorded)}: "
                       f"{order[first] if first < len(order) else 'end'} in the netlist, "
                       f"{recorded[first] if first < len(recorded) else 'end'} in the record")
        if problem:
            failures += 1
            print(f"chain {index:2d} FAIL {problem}")
        else:
            print(f"chain {index:2d} order matches the record, {len(order)} flops")
    if failures:
        print(f"ORDER FAIL: {failures} of {len(chains)} chains")
        return False
    print(f"ORDER PASS: {len(chains)} chains traced from scan_in to scan_out in the record's order")
    return True


def swap_flops(chains, chain_index, path):
    """A copy of the record with two neighbouring flops of one chain swapped."""
    flops = chains[chain_index]["flops"]
    position = len(flops) // 2
    flops[position], flops[position + 1] = flops[position + 1], flops[position]
    with open(path, "w") as handle:
        json.dump(chains, handle, indent=1)
    print(f"chain {chain_index}: flops {position} and {position + 1} swapped in the record copy")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain record written at stitching")
    parser.add_argument("--lengths", help="lengths file for the bench")
    parser.add_argument("--netlist", help="netlist to copy with one link cut")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="chain whose middle link is cut")
    parser.add_argument("--out", help="netlist copy")
    parser.add_argument("--order", action="store_true", help="trace each chain in --netlist against the record")
    parser.add_argument("--swap", type=int, metavar="CHAIN", help="write a record copy with two flops swapped")
    parser.add_argument("--swapped", help="record copy written by --swap")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.lengths:
        write_lengths(chains, args.lengths)
    if args.swap is not None:
        if not args.swapped or not 0 <= args.swap < CHAINS:
            sys.exit("FAIL --swap needs a chain from 0 to 15 and --swapped")
        swap_flops(chains, args.swap, args.swapped)
        return
    if args.order:
        if not args.netlist:
            sys.exit("FAIL --order needs --netlist")
        if not check_order(chains, args.netlist):
            sys.exit(1)
    if args.cut is not None:
        if not args.netlist or not args.out:
            sys.exit("FAIL --cut needs --netlist and --out")
        cut_link(chains, args.netlist, args.cut, args.out)


if __name__ == "__main__":
    main()
