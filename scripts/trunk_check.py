#!/usr/bin/env python3
"""Clock trunk arrival at each region's clock pin against a reference, from a clock report.

Fails when a pin is missing from the report or from the reference, when a line cannot be
read, or when an arrival lies further from its reference than the tolerance.

Seen to fail: with a tolerance of 0.010 ns on the first layout of this top (pins 25 to 28 ps
later than in release 1.3), and on a report with the region pins' lines cut out.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--reference", nargs="+", required=True, help="PIN=NS, one a region pin")
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    reference = {}
    for item in args.reference:
        pin, _, value = item.partition("=")
        reference[pin] = float(value)

    arrivals = {}
    with open(args.report) as handle:
        for line in handle:
            if re.match(r"^u_region\d/clk_core\s", line):
                fields = line.split()
                try:
                    arrivals[fields[0]] = float(fields[1])
                except (IndexError, ValueError):
                    print(f"FAIL unreadable line: {line.rstrip()}")
                    return 1

    failed = False
    print(f"trunk arrival at the region clock pins, {args.report}, tolerance {args.tolerance:.3f} ns")
    for pin in sorted(set(reference) | set(arrivals)):
        if pin not in arrivals or pin not in reference:
            print(f"FAIL {pin}: {'not in the report' if pin not in arrivals else 'no reference'}")
            failed = True
            continue
        moved = arrivals[pin] - reference[pin]
        verdict = "PASS" if abs(moved) <= args.tolerance + 1e-9 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {pin:18s} {arrivals[pin]:.3f} ns, reference {reference[pin]:.3f} ns, {moved * 1000:+.0f} ps")
    print("TRUNK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
