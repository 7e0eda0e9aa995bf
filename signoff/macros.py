#!/usr/bin/env python3
"""Write run-time copies of the SRAM Liberty views without their power groups.

The macros' power is counted from the figures that the specification states, so the internal and
leakage power of the kit's views must not be added on top.
"""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["fakeram7_128x64", "fakeram7_256x32"]
POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def group_end(text, start):
    """Index just past the closing brace of the group whose header starts at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces after offset {start}")


def without_power(text):
    header = re.compile(r"^[ \t]*(" + "|".join(POWER_GROUPS) + r")\s*\([^)]*\)\s*\{", re.M)
    while match := header.search(text):
        end = group_end(text, match.start())
        if text[end:end + 1] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
    attribute = re.compile(r"^[ \t]*(" + "|".join(POWER_ATTRIBUTES) + r")\s*:[^;]*;[ \t]*\n", re.M)
    return attribute.sub("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/synth/views")
    args = parser.parse_args()

    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        kit = source / f"{name}.lib"
        text = kit.read_text()
        if "internal_power" not in text:
            sys.exit(f"{kit} has no internal_power group, so the kit view is not the one expected")
        copy = without_power(text)
        left = [word for word in POWER_GROUPS + POWER_ATTRIBUTES if re.search(rf"\b{word}\b", copy)]
        if left:
            sys.exit(f"{name}: {', '.join(left)} still in the copy")
        if copy.count("{") != copy.count("}") or not re.search(rf"cell\s*\(\s*{name}\s*\)", copy):
            sys.exit(f"{name}: the copy is no longer a whole library")
        (out / f"{name}.lib").write_text(copy)
        print(f"{out / name}.lib: {len(text.splitlines())} lines in the kit's view, {len(copy.splitlines())} without power")


if __name__ == "__main__":
    main()
