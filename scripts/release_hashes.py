#!/usr/bin/env python3
"""SHA-256 of the uncommitted hand-off views, for the release record."""

import hashlib
import sys
from pathlib import Path

NAMES = ["novara_rpl.gds", "novara_rpl.v", "novara_rpl_SS.spef", "novara_rpl_TT.spef", "novara_rpl_FF.spef"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views")
    missing = [name for name in NAMES if not (folder / name).is_file()]
    if missing:
        sys.exit(f"release_hashes: missing in {folder}: {' '.join(missing)}")
    for name in NAMES:
        print(f"{sha256(folder / name)}  {name}")


if __name__ == "__main__":
    main()
