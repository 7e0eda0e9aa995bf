#!/usr/bin/env python3
"""Worst instance drop of each rail at 1.25 times virus power, from the sign-off run's static IR solution."""

import argparse
import csv
import math
import sys
from pathlib import Path

SUPPLY_V = 0.63
SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = {"VDD": SUPPLY_V, "VSS": 0.0}
# no pin may sit above its own rail's supply by more than the solver's rounding
ROUNDING_V = 1e-6


def worst_drop(path, nominal):
    try:
        handle = open(path, newline="")
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    worst = None
    count = 0
    with handle:
        reader = csv.DictReader(handle)
        missing = {"Instance", "Voltage", "X location", "Y location"} - set(reader.fieldnames or [])
        if missing:
            return None, f"{path} lacks the columns {', '.join(sorted(missing))}"
        for row in reader:
            instance = (row["Instance"] or "").strip()
            if not instance:
                continue
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                return None, f"{path}: voltage {row['Voltage']!r} at {instance}"
            if not math.isfinite(volts):
                return None, f"{path}: voltage {row['Voltage']!r} at {instance}"
            drop = volts - nominal if nominal == 0.0 else nominal - volts
            if drop < -ROUNDING_V:
                return None, f"{path}: {instance} at {volts} V lies beyond the rail's {nominal} V"
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, instance, row["X location"], row["Y location"])
    if count == 0:
        return None, f"{path} holds no instance pin"
    return (worst, count), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of a sign-off run that holds ir/")
    args = parser.parse_args()

    limit_mv = 1e3 * SUPPLY_V * LIMIT_PCT / 100.0
    failed = False
    for rail, nominal in RAILS.items():
        result, error = worst_drop(Path(args.out) / "ir" / f"{rail}.voltage.csv", nominal)
        if error:
            print(f"FAIL {rail}: {error}")
            failed = True
            continue
        (drop, instance, x, y), count = result
        scaled_mv = 1e3 * drop * SCALE
        share = 100.0 * scaled_mv / (1e3 * SUPPLY_V)
        verdict = "PASS" if scaled_mv <= limit_mv else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} {rail}: {1e3 * drop:.2f} mV at virus power, {scaled_mv:.2f} mV ({share:.2f}%) at "
              f"{SCALE:g} times, limit {limit_mv:.1f} mV ({LIMIT_PCT:g}%), worst of {count} pins at {instance} ({x}, {y}) um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
