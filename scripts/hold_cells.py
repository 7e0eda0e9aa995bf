#!/usr/bin/env python3
"""Hold cells of a flat routed netlist, by the kind of path that they delay."""

import argparse
import glob
import gzip
import os
import re
import sys

CLASSES = ("scan", "input", "output", "register")
DEFINITIONS = {
    "named": "hold<N> instances",
    "class": "hold cell class of make area",
    "delay": "every delay cell HB*",
    "named+ports": "hold<N> instances and resized port buffers",
}
HOLD_NAME = re.compile(r"hold\d+$")
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+$")
TREE_NAME = re.compile(r"clkbuf|clkload|clk_|cts")
DELAY_MASTER = re.compile(r"HB\d+x")
# the flow puts its port buffers in as BUFx3_ASAP7_75t_L (BUFFER_PORTS_ARGS), so any other master was resized
PORT_BUFFER_MASTER = "BUFx3_ASAP7_75t_L"
SCAN_PIN = "SI"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//.*)
  | (?P<open_comment>/\*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE)

LIBERTY_ITEM = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')

EPILOG = """\
definitions of a hold cell (--definition), with release 1.1's figures
  named        hold<N> instances, the cells that hold repair adds
               6,737 cells: scan 3,426, input 2,988, output 0, register 323
  class        every HB* delay cell and every hold* instance, clock tree cells
               left out, as make area counts them
               9,536 cells: scan 3,546, input 4,247, output 372, register 1,371
  delay        every HB* delay cell
               9,540 cells: scan 3,546, input 4,247, output 372, register 1,375
  named+ports  hold<N> instances and the port buffers input<N> and output<N>
               that were resized from the flow's BUFx3_ASAP7_75t_L
               8,500 cells: scan 3,426, input 4,285, output 473, register 316

Release 1.2 gives the same figures, since its change is metal-only on spare
cells. The design plan (section Area) gives 9,727 hold cells, 4,043 of them
on scan paths and 2,599 on input paths. Those are figures of release 1.0.1,
whose hold cells were counted as make area counts them, so no
definition gives them on release 1.1. The nearest total is class (9,536),
the nearest scan figure class or delay (3,546) and the nearest input figure
named (2,988).
"""


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


# pin directions
def liberty_files(paths):
    files = []
    for path in paths:
        if not os.path.isdir(path):
            files.append(path)
            continue
        # directions are the same at every corner, so one corner's files are enough
        found = sorted(glob.glob(os.path.join(path, "asap7sc7p5t_*_TT_*.lib*")))
        found += sorted(glob.glob(os.path.join(path, "fakeram7_*.lib")))
        if not found:
            fail(f"no Liberty files in {path}")
        files += found
    return files


def read_liberty(paths):
    directions = {}
    for path in liberty_files(paths):
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = None
        pin = None
        for item in LIBERTY_ITEM.finditer(text):
            kind, name, direction = item.groups()
            if kind == "cell":
                cell = name
                pin = None
                directions.setdefault(cell, {})
            elif kind:
                pin = name
            elif cell and pin:
                directions[cell].setdefault(pin, direction)
    if not directions:
        fail(f"no cells in the Liberty files {' '.join(paths)}")
    return directions


# netlist statements
def statements(path):
    tokens = []
    lines = {}
    in_comment = False
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            position = 0
            while position < len(text):
                if in_comment:
                    end = text.find("*/", position)
                    if end < 0:
                        break
                    in_comment = False
                    position = end + 2
                    continue
                match = TOKEN.match(text, position)
                if match is None:
                    raise NetlistError(f"cannot parse line {number}: {text.strip()}")
                position = match.end()
                kind = match.lastgroup
                if kind in ("space", "comment"):
                    continue
                if kind == "open_comment":
                    in_comment = True
                    continue
                word = match.group(kind)
                if kind == "escaped":
                    kind, word = "name", word[1:]
                if not tokens:
                    lines = {}
                lines[number] = text.strip()
                tokens.append((kind, word, number))
                if (kind, word) == ("symbol", ";") or (tokens == [("name", "endmodule", number)]):
                    yield tokens, lines
                    tokens = []
    if tokens:
        first = tokens[0][2]
        raise NetlistError(f"cannot parse line {first}, its statement has no end: {lines[first]}")


class Reader:
    def __init__(self, tokens, lines):
        self.tokens = tokens
        self.lines = lines
        self.index = 0

    def error(self):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return NetlistError(f"cannot parse line {line}: {self.lines[line]}")

    def at(self, symbol):
        return self.index < len(self.tokens) and self.tokens[self.index][:2] == ("symbol", symbol)

    def at_kind(self, *kinds):
        return self.index < len(self.tokens) and self.tokens[self.index][0] in kinds

    def take(self, kind=None, symbol=None):
        if self.index >= len(self.tokens):
            raise self.error()
        token_kind, word, _ = self.tokens[self.index]
        if (kind and token_kind != kind) or (symbol and (token_kind, word) != ("symbol", symbol)):
            raise self.error()
        self.index += 1
        return word

    def line(self):
        return self.tokens[max(self.index - 1, 0)][2]

    def end(self):
        self.take(symbol=";")
        if self.index != len(self.tokens):
            raise self.error()

    def names(self):
        found = [self.take("name")]
        while self.at(","):
            self.take()
            found.append(self.take("name"))
        return found

    def bit_range(self):
        if not self.at("["):
            return None
        self.take()
        high = int(self.take("number"))
        self.take(symbol=":")
        low = int(self.take("number"))
        self.take(symbol="]")
        return high, low

    # one net name a bit, None for a constant bit
    def expression(self):
        if self.at("{"):
            self.take()
            bits = self.expression()
            while self.at(","):
                self.take()
                bits += self.expression()
            self.take(symbol="}")
            return bits
        if self.at_kind("constant", "number"):
            width = self.take().split("'")[0]
            return [None] * (int(width) if width else 1)
        name = self.take("name")
        if not self.at("["):
            return [name]
        self.take()
        high = int(self.take("number"))
        low = high
        if self.at(":"):
            self.take()
            low = int(self.take("number"))
        self.take(symbol="]")
        return bits_of([name], (high, low))


def bits_of(names, bit_range):
    if bit_range is None:
        return list(names)
    high, low = bit_range
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self):
        self.net_ids = {}
        self.parent = []
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        self.aliases = []
        self.names = []
        self.masters = []
        self.pins_in = []
        self.pins_out = []

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.net_ids[name]

    def root(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def expand(self, bits):
        expanded = []
        for bit in bits:
            if bit is not None and bit in self.buses:
                expanded += self.buses[bit]
            else:
                expanded.append(bit)
        return expanded


def read_instance(reader, netlist, directions):
    master = reader.take("name")
    name = reader.take("name")
    pins = directions.get(master)
    if pins is None:
        raise NetlistError(f"line {reader.line()}: no Liberty view of {master} ({name})")
    reader.take(symbol="(")
    pins_in = []
    pins_out = []
    while reader.at("."):
        reader.take()
        pin = reader.take("name")
        direction = pins.get(pin)
        if direction is None:
            raise NetlistError(f"line {reader.line()}: {master} has no pin {pin} ({name})")
        reader.take(symbol="(")
        bits = [] if reader.at(")") else netlist.expand(reader.expression())
        reader.take(symbol=")")
        for position, bit in enumerate(bits):
            if bit is None:
                continue
            label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
            side = pins_out if direction == "output" else pins_in
            side.append((label, netlist.net(bit)))
        if not reader.at(","):
            break
        reader.take()
    reader.take(symbol=")")
    reader.end()
    netlist.names.append(name)
    netlist.masters.append(master)
    netlist.pins_in.append(pins_in)
    netlist.pins_out.append(pins_out)


def read_netlist(path, directions):
    netlist = Netlist()
    module = None
    ended = False
    for tokens, lines in statements(path):
        reader = Reader(tokens, lines)
        keyword = tokens[0][1] if tokens[0][0] == "name" else None
        if ended or (module is None) != (keyword == "module"):
            raise reader.error()

        if keyword == "module":
            reader.take()
            module = reader.take("name")
            reader.take(symbol="(")
            reader.names()
            reader.take(symbol=")")
            reader.end()
        elif keyword == "endmodule":
            ended = True
        elif keyword in ("input", "output", "inout", "wire"):
            reader.take()
            bit_range = reader.bit_range()
            names = reader.names()
            reader.end()
            if bit_range is not None:
                netlist.buses.update((name, bits_of([name], bit_range)) for name in names)
            bits = bits_of(names, bit_range)
            if keyword in ("input", "inout"):
                netlist.inputs.update(bits)
            if keyword in ("output", "inout"):
                netlist.outputs.update(bits)
        elif keyword == "assign":
            reader.take()
            left = netlist.expand(reader.expression())
            reader.take(symbol="=")
            right = netlist.expand(reader.expression())
            reader.end()
            if len(left) != len(right) or None in left:
                raise reader.error()
            netlist.aliases += [(target, source, reader.line()) for target, source in zip(left, right)]
        else:
            read_instance(reader, netlist, directions)

    if module is None:
        raise NetlistError("no module")
    if not ended:
        raise NetlistError(f"module {module} has no endmodule")
    if not netlist.names:
        raise NetlistError(f"module {module} holds no cells")
    return netlist


class Graph:
    """Driver and loads of every net, with the two sides of each assign joined into one net."""

    PORT = -1
    CONSTANT = -2

    def __init__(self, netlist):
        self.netlist = netlist
        for name in netlist.inputs | netlist.outputs:
            netlist.net(name)
        tied = []
        for target, source, line in netlist.aliases:
            if source is None:
                tied.append((netlist.net(target), line))
                continue
            first = netlist.root(netlist.net(target))
            second = netlist.root(netlist.net(source))
            if first != second:
                netlist.parent[first] = second
        root = netlist.root

        self.driver = {}
        self.loads = {}
        self.input_ports = {root(netlist.net_ids[name]) for name in netlist.inputs}
        self.output_ports = {root(netlist.net_ids[name]) for name in netlist.outputs}
        for net in self.input_ports:
            self.driver[net] = (self.PORT, None)
        for net, line in tied:
            self.set_driver(root(net), (self.CONSTANT, None), f"line {line}")
        for cell, pins in enumerate(netlist.pins_out):
            netlist.pins_out[cell] = [(pin, root(net)) for pin, net in pins]
            for pin, net in netlist.pins_out[cell]:
                self.set_driver(net, (cell, pin), f"cell {netlist.names[cell]}")
        for cell, pins in enumerate(netlist.pins_in):
            netlist.pins_in[cell] = [(pin, root(net)) for pin, net in pins]
            for pin, net in netlist.pins_in[cell]:
                self.loads.setdefault(net, []).append((cell, pin))

    def set_driver(self, net, driver, where):
        if net in self.driver:
            name = next(name for name, number in self.netlist.net_ids.items() if self.netlist.root(number) == net)
            raise NetlistError(f"{where}: net {name} has a second driver")
        self.driver[net] = driver

    def driver_of(self, cell):
        return self.driver.get(self.single_input(cell), (None, None))[0]

    def single_input(self, cell):
        pins = self.netlist.pins_in[cell]
        return pins[0][1] if len(pins) == 1 else None

    # a port buffer is a one-input cell straight behind an input port or ahead of an output port
    def is_input_buffer(self, cell):
        return self.single_input(cell) in self.input_ports

    def is_output_buffer(self, cell):
        if self.single_input(cell) is None:
            return False
        return any(net in self.output_ports for _, net in self.netlist.pins_out[cell])


def hold_set(netlist, definition):
    chosen = set()
    for cell, (name, master) in enumerate(zip(netlist.names, netlist.masters)):
        if definition == "delay":
            found = DELAY_MASTER.match(master)
        elif definition == "class":
            found = (master.startswith("HB") or name.startswith("hold")) and not TREE_NAME.match(name) \
                and not name.startswith("spare")
        else:
            found = HOLD_NAME.match(name) or (definition == "named+ports" and PORT_BUFFER_NAME.match(name)
                                              and master != PORT_BUFFER_MASTER)
        if found:
            chosen.add(cell)
    return chosen


def classify(graph, hold):
    """Classes that each hold cell serves, and the hold cells in series ahead of each path end."""
    netlist = graph.netlist
    for cell in hold:
        if graph.single_input(cell) is None or len(netlist.pins_out[cell]) != 1:
            fail(f"hold cell {netlist.names[cell]} ({netlist.masters[cell]}) has not one input and one output")
    scan_flops = {cell for cell, pins in enumerate(netlist.pins_in) if any(pin == SCAN_PIN for pin, _ in pins)}

    # back to the real driver
    starts = {}
    for cell in hold:
        chain = []
        current = cell
        while current in hold and current not in starts:
            chain.append(current)
            if len(chain) > len(hold):
                fail(f"hold cells loop through {netlist.names[cell]}")
            current = graph.driver_of(current)
        if current in starts:
            start = starts[current]
        elif current == Graph.PORT or (current is not None and current >= 0 and graph.is_input_buffer(current)):
            start = "input"
        else:
            start = "other"
        for member in chain:
            starts[member] = start

    # forward to the sinks, the cells further down first
    def sink_kind(cell, load, pin):
        if load in scan_flops and pin == SCAN_PIN:
            return "scan"
        if graph.is_output_buffer(load):
            return "output"
        return "input" if starts[cell] == "input" else "register"

    ends = {}
    for cell in hold:
        stack = [(cell, False)]
        while stack:
            current, ready = stack.pop()
            if current in ends:
                continue
            net = netlist.pins_out[current][0][1]
            loads = graph.loads.get(net, [])
            if not ready:
                stack.append((current, True))
                stack += [(load, False) for load, _ in loads if load in hold and load not in ends]
                continue
            kinds = {"output"} if net in graph.output_ports else set()
            for load, pin in loads:
                kinds |= ends[load] if load in hold else {sink_kind(current, load, pin)}
            ends[current] = kinds

    classes = {}
    for cell in hold:
        served = {kind for kind in ends[cell] if kind in ("scan", "output")}
        if starts[cell] == "input":
            served.add("input")
        elif "register" in ends[cell] or not served:
            served.add("register")
        classes[cell] = served

    # hold cells in series from the real driver to each sink
    series = {name: [] for name in CLASSES}
    for cell in hold:
        if graph.driver_of(cell) in hold:
            continue
        stack = [(cell, 1)]
        while stack:
            current, count = stack.pop()
            net = netlist.pins_out[current][0][1]
            if net in graph.output_ports:
                series["output"].append(count)
            for load, pin in graph.loads.get(net, []):
                if load in hold:
                    stack.append((load, count + 1))
                else:
                    series[sink_kind(current, load, pin)].append(count)
    return classes, series


def count(path, directions, definition):
    try:
        netlist = read_netlist(path, directions)
        graph = Graph(netlist)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except NetlistError as error:
        fail(f"{path}: {error}")
    hold = hold_set(netlist, definition)
    classes, series = classify(graph, hold)

    first = {name: 0 for name in CLASSES}
    combinations = {}
    for served in classes.values():
        first[next(name for name in CLASSES if name in served)] += 1
        if len(served) > 1:
            key = "+".join(name for name in CLASSES if name in served)
            combinations[key] = combinations.get(key, 0) + 1
    masters = {}
    for cell in hold:
        masters[netlist.masters[cell]] = masters.get(netlist.masters[cell], 0) + 1
    return {
        "path": path,
        "cells": len(netlist.names),
        "hold": len(hold),
        "classes": first,
        "several": sum(combinations.values()),
        "combinations": combinations,
        "masters": masters,
        "series": series,
    }


# report
def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def print_report(results, definition):
    for label, result in results:
        print(f"{label}: {result['path']}, {result['cells']} cells, "
              f"{result['hold']} hold cells ({DEFINITIONS[definition]})")
    print()

    width = 18
    if len(results) > 1:
        print(f"{'':{width}}" + "".join(f"{label:>15}" for label, _ in results))
    print(f"{'class':{width}}" + f"{'cells':>8} {'share':>6}" * len(results))
    rows = [(name, lambda result, name=name: result["classes"][name]) for name in CLASSES]
    rows += [("total", lambda result: result["hold"]), ("several classes", lambda result: result["several"])]
    for name, value in rows:
        print(f"{name:{width}}" + "".join(
            f"{value(result):8d} {share(value(result), result['hold']):>6}" for _, result in results))
    for key in sorted(set().union(*(result["combinations"] for _, result in results))):
        print(f"  {key:{width - 2}}" + "".join(
            f"{result['combinations'].get(key, 0):8d} {'':6}" for _, result in results))
    print("A cell that serves several classes is counted once, under the first of scan, input, output and")
    print("register that it serves. The row several classes counts those cells again and is not in the total.")
    print()

    latest = results[-1][1]["masters"]
    masters = sorted(set().union(*(result["masters"] for _, result in results)),
                     key=lambda master: (-latest.get(master, 0), master))
    width = max(len(master) for master in masters + ["master"]) + 2
    print(f"{'master':{width}}" + f"{'cells':>8} {'share':>6}" * len(results))
    for master in masters:
        print(f"{master:{width}}" + "".join(
            f"{result['masters'].get(master, 0):8d} {share(result['masters'].get(master, 0), result['hold']):>6}"
            for _, result in results))
    print()

    print(f"{'path ends':18}" + f"{'ends':>8} {'mean':>6} {'most':>5}" * len(results))
    for name in CLASSES:
        row = f"{name:18}"
        for _, result in results:
            counts = result["series"][name]
            mean = sum(counts) / len(counts) if counts else 0.0
            row += f"{len(counts):8d} {mean:6.2f} {max(counts, default=0):5d}"
        print(row)
    print("A path end is a sink pin or output port behind hold cells. Mean and most give the hold cells in")
    print("series from the real driver to it.")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(
        description="Counts the hold cells of a flat routed netlist by the path that they delay. Each chain of "
        "hold cells is followed back to its real driver and forward to its sink pins. A cell is scan where its "
        "chain ends on the SI pin of a scan flop, input where the chain starts at an input port or at a port's "
        "input buffer, output where it ends at an output port or its buffer, and register otherwise.",
        epilog=EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat Verilog netlist as the flow writes it")
    parser.add_argument("--compare", metavar="FILE", help="an earlier netlist, shown in the first column")
    parser.add_argument("--definition", choices=list(DEFINITIONS), default="named",
                        help="which cells are hold cells (default named)")
    parser.add_argument("--liberty", nargs="+", default=[os.path.join(flow_home, "platforms/asap7/lib/NLDM")],
                        help="Liberty files or folders, read for pin directions")
    args = parser.parse_args()

    paths = ([args.compare] if args.compare else []) + [args.netlist]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}: no such file")
    directions = read_liberty(args.liberty)
    labels = ["previous", "netlist"] if args.compare else ["netlist"]
    results = [(label, count(path, directions, args.definition)) for label, path in zip(labels, paths)]
    print_report(results, args.definition)
    return 0


if __name__ == "__main__":
    sys.exit(main())
