#!/usr/bin/env python3
"""Cells by stage and class, from the CSV files of scripts/cell_growth.tcl, as an RST table."""

import csv
import sys
from collections import defaultdict

SPARES = "spares"


def main():
    if len(sys.argv) < 2:
        print("usage: cell_growth_table.py STAGE.csv ...", file=sys.stderr)
        return 1
    stages = []
    counts = defaultdict(dict)
    for path in sys.argv[1:]:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows:
            print(f"{path}: no rows", file=sys.stderr)
            return 1
        for row in rows:
            if len(row) != 5:
                print(f"{path}: unparsed row {row}", file=sys.stderr)
                return 1
            stage, kind, group, cells, _ = row
            if stage not in stages:
                stages.append(stage)
            counts[(kind, group)][stage] = int(cells)

    # Spare cells are counted apart, below the total of the placed design.
    header = ["class", "group"] + stages
    lines = []
    placed = [key for key in sorted(counts) if key[0] != SPARES]
    spares = [key for key in sorted(counts) if key[0] == SPARES]
    for key in placed:
        lines.append(list(key) + [str(counts[key].get(stage, 0)) for stage in stages])
    lines.append(["all", "spares aside" if spares else ""]
                 + [str(sum(counts[key].get(stage, 0) for key in placed)) for stage in stages])
    for key in spares:
        lines.append(list(key) + [str(counts[key].get(stage, 0)) for stage in stages])
    if spares:
        lines.append([SPARES, "all"] + [str(sum(counts[key].get(stage, 0) for key in spares)) for stage in stages])
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
