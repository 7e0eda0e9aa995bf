#!/usr/bin/env python3
"""Write a copy of a gate netlist in which two instance pins have swapped nets.

It makes a broken netlist on which an equivalence proof has to fail, such as
two flops of release 1.2's clear mask that take each other's data.
Usage: netlist_swap.py IN OUT INSTANCE:PIN INSTANCE:PIN
"""

import re
import sys
from pathlib import Path


def connection(text, instance, pin):
    """Span of the net on INSTANCE's PIN."""
    cell = re.search(rf"\s{re.escape(instance)}\s*\((.*?)\);", text, re.S)
    if not cell:
        sys.exit(f"no instance {instance}")
    net = re.search(rf"\.{re.escape(pin)}\(\s*(\\?\S+?\s*?)\s*\)", cell[1])
    if not net:
        sys.exit(f"{instance} has no pin {pin}")
    start = cell.start(1) + net.start(1)
    return start, cell.start(1) + net.end(1)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    (first_instance, first_pin), (second_instance, second_pin) = (arg.split(":") for arg in sys.argv[3:5])
    first = connection(text, first_instance, first_pin)
    second = connection(text, second_instance, second_pin)
    first_net, second_net = text[first[0]:first[1]], text[second[0]:second[1]]
    if first_net.strip() == second_net.strip():
        sys.exit(f"both pins are on {first_net.strip()}: nothing to swap")
    low, high = sorted([(first, second_net), (second, first_net)])
    text = text[:low[0][0]] + low[1] + text[low[0][1]:high[0][0]] + high[1] + text[high[0][1]:]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"{first_instance}:{first_pin} now on {second_net.strip()}, {second_instance}:{second_pin} on {first_net.strip()}")


if __name__ == "__main__":
    main()
