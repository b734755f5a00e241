#!/usr/bin/env python3
"""Prints the RTL files of a design file (design.json unless named) in their order, one a line,
with the patterns expanded."""

import glob
import json
import sys


def main():
    design = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    with open(design) as handle:
        patterns = json.load(handle)["files"]
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            print(f"{design}: no file matches {pattern}", file=sys.stderr)
            return 1
        files += [name for name in matches if name not in files]
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
