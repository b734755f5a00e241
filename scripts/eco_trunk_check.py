#!/usr/bin/env python3
"""Hold the clock trunk's arrival at each region pin of the ECO top to the 1.3 top's.

Reads the clock reports that make writes for both tops at a corner and compares the arrival
at every u_region<N>/clk_core pin to the picosecond. A pin missing from either report, or a
report without any, fails. A difference ends OPEN rather than FAIL when signoff/pending has a
row named eco-trunk, as sign-off treats its pending items.

Seen to fail: on the ECO top of release 1.4 without the pending row, it printed
"MOVED u_region1/clk_core slow 1.528 -> 1.529 ns" and "FAIL 3 trunk arrivals moved" and
exited 1; with a report whose region lines were removed, it printed "FAIL ... names no region
clock pin".
"""

import argparse
import re
import sys

PIN = re.compile(r"^(u_region\d+/clk_core)\s+(-?\d+\.\d+)\s")


def arrivals(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                found[match.group(1)] = match.group(2)
    if not found:
        raise ValueError(f"{path} names no region clock pin")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("CORNER", "START", "ECO"), help="the corner and its two clock reports")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    moved = 0
    try:
        for corner, start, eco in args.pair:
            before, after = arrivals(start), arrivals(eco)
            if set(before) != set(after):
                print(f"FAIL {corner}: region pins differ, {sorted(before)} against {sorted(after)}")
                return 1
            for pin in sorted(before):
                same = before[pin] == after[pin]
                moved += not same
                print(f"{'PASS' if same else 'MOVED'} {pin} {corner} {before[pin]} -> {after[pin]} ns")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if moved == 0:
        print("ECO TRUNK PASS")
        return 0
    try:
        rows = [line.split()[0] for line in open(args.pending) if line.strip()]
    except OSError:
        rows = []
    if "eco-trunk" in rows:
        print(f"{moved} trunk arrivals moved, listed in {args.pending}")
        print("ECO TRUNK OPEN")
        return 0
    print(f"FAIL {moved} trunk arrivals moved")
    return 1


if __name__ == "__main__":
    sys.exit(main())
