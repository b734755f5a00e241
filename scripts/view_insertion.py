#!/usr/bin/env python3
"""Insertion delay of the region's clock pin in its timing views, against a committed list.

The top's clock groups and trunk are balanced to the region's insertion delay, which each
view gives as the rising max_clock_tree_path of clk_core, the arrival at its latest register,
and min_clock_tree_path, the earliest one. --write reads the views and writes both at a few
input slews, one line per corner, path and slew. A check reads the views again and fails when
either path lies further from the list than the tolerance, when a view, its pin or a table is
missing, or when a line cannot be read.
flow/region/insertion.txt was written from release 1.5's views (run of 0f55bc7).

Seen to fail, with exit 1: with a tolerance of 5 ps on the rebuilt region of release 1.6
(insertion 12 to 17 ps under the list), and on a list without the fast corner's lines ("not
in the list"). make check-region-insertion-tests makes both cases. With a pending row for the
item, a miss ends OPEN (seen on the release 1.6 region with its row).
"""

import argparse
import re
import sys

PIN = "clk_core"
SLEWS = (0.05, 0.15, 0.30)
PATHS = ("min_clock_tree_path", "max_clock_tree_path")


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def table(lib_text, template):
    match = re.search(r"lu_table_template\s*\(\s*" + re.escape(template) + r"\s*\)\s*\{([^}]*)\}", lib_text)
    if not match:
        raise ValueError(f"no template {template}")
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(1))
    if not index:
        raise ValueError(f"template {template} has no index_1")
    return numbers(index.group(1))


def at(index, values, slew):
    if len(index) != len(values):
        raise ValueError("a table does not match its template")
    if slew <= index[0]:
        return values[0]
    for i in range(1, len(index)):
        if slew <= index[i]:
            share = (slew - index[i - 1]) / (index[i] - index[i - 1])
            return values[i - 1] + share * (values[i] - values[i - 1])
    return values[-1]


def insertion(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'time_unit\s*:\s*"1ns"', text):
        raise ValueError(f"{path} does not give times in ns")
    start = re.search(r'pin\s*\(\s*"?' + PIN + r'"?\s*\)\s*\{', text)
    if not start:
        raise ValueError(f"{path} has no pin {PIN}")
    end = re.search(r'\n\s*pin\s*\(', text[start.end():])
    body = text[start.end():start.end() + (end.start() if end else len(text))]
    figures = {}
    for kind in PATHS:
        match = re.search(r"timing_type\s*:\s*" + kind + r"\s*;[^{}]*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"",
                          body)
        if not match:
            raise ValueError(f"{path}: {PIN} has no rising {kind}")
        index = table(text, match.group(1))
        values = numbers(match.group(2))
        for slew in SLEWS:
            figures[(kind, slew)] = at(index, values, slew)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", nargs="+", required=True, metavar="CORNER=LIB")
    parser.add_argument("--list", required=True)
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--tolerance", type=float, default=0.020)
    parser.add_argument("--pending", help="the pending list; a row for --item leaves a miss OPEN")
    parser.add_argument("--item", default="region-insertion")
    args = parser.parse_args()

    measured = {}
    try:
        for item in args.view:
            corner, _, path = item.partition("=")
            for (kind, slew), value in insertion(path).items():
                measured[(corner, kind, slew)] = value
    except (OSError, ValueError) as error:
        print(f"INSERTION FAIL: {error}")
        return 1

    if args.write:
        with open(args.list, "w") as handle:
            handle.write("# written by scripts/view_insertion.py --write: corner, path, input slew (ns), insertion (ns)\n")
            for (corner, kind, slew), value in sorted(measured.items()):
                handle.write(f"{corner} {kind} {slew:.3f} {value:.4f}\n")
        print(f"{args.list}: {len(measured)} figures")
        return 0

    reference = {}
    with open(args.list) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                corner, kind, slew, value = fields[0], fields[1], float(fields[2]), float(fields[3])
            except (IndexError, ValueError):
                print(f"INSERTION FAIL: unparsed line in {args.list}: {line.rstrip()}")
                return 1
            reference[(corner, kind, slew)] = value

    failed = False
    print(f"region clock pin insertion against {args.list}, tolerance {args.tolerance * 1000:.0f} ps")
    for key in sorted(set(reference) | set(measured)):
        corner, kind, slew = key
        if key not in measured or key not in reference:
            print(f"FAIL {corner} {kind} at {slew:.3f} ns: {'not in the views' if key not in measured else 'not in the list'}")
            failed = True
            continue
        moved = measured[key] - reference[key]
        verdict = "PASS" if abs(moved) <= args.tolerance + 1e-9 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {corner:8s} {kind:20s} slew {slew:.3f}: {measured[key]:.4f} ns, "
              f"list {reference[key]:.4f} ns, {moved * 1000:+.1f} ps")
    pending = False
    if failed and args.pending:
        with open(args.pending) as handle:
            pending = any(line.split()[:1] == [args.item] for line in handle)
    if pending:
        print(f"the misses stand on the pending row {args.item}")
        print("INSERTION OPEN")
        return 0
    print("INSERTION " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
