#!/usr/bin/env python3
"""Clock trunk arrival at each region's clock pin against a reference, from a clock report.

Fails when a pin is missing from the report or from the reference, when a line cannot be
read, or when an arrival lies further from its reference than the tolerance. Where the
pending list has a row for the item, a miss ends OPEN instead. A second report (--beside),
for example one on the router's own extraction of the same layout, is printed beside the
first and not judged, against the reference list's second figure where it has one.

Seen to fail: with a tolerance of 0.010 ns on the first layout of this top (pins 25 to 28 ps
later than in release 1.3), and on a report with the region pins' lines cut out. Seen OPEN
with a pending row for trunk, and failing again when the row names another item.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference", nargs="+", help="PIN=NS, one a region pin")
    source.add_argument("--reference-file", help="lines of PIN NS [NS beside], '#' for comments")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--beside", help="a clock report of the same layout, printed and not judged")
    parser.add_argument("--pending", help="the pending list")
    parser.add_argument("--item", default="trunk", help="the pending list's row for this check")
    args = parser.parse_args()

    reference = {}
    reference_beside = {}
    if args.reference_file:
        with open(args.reference_file) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    reference[fields[0]] = float(fields[1])
                    if len(fields) > 2:
                        reference_beside[fields[0]] = float(fields[2])
                except (IndexError, ValueError):
                    print(f"FAIL unreadable line in {args.reference_file}: {line.rstrip()}")
                    return 1
        if not reference:
            print(f"FAIL no pin in {args.reference_file}")
            return 1
    else:
        for item in args.reference:
            pin, _, value = item.partition("=")
            reference[pin] = float(value)

    arrivals = read_arrivals(args.report)
    beside = read_arrivals(args.beside) if args.beside else {}
    if arrivals is None or beside is None:
        return 1
    pending = False
    if args.pending:
        with open(args.pending) as handle:
            pending = any(line.split()[:1] == [args.item] for line in handle)

    failed = False
    print(f"trunk arrival at the region clock pins, {args.report}, tolerance {args.tolerance:.3f} ns")
    for pin in sorted(set(reference) | set(arrivals)):
        if pin not in arrivals or pin not in reference:
            print(f"FAIL {pin}: {'not in the report' if pin not in arrivals else 'no reference'}")
            failed = True
            continue
        moved = arrivals[pin] - reference[pin]
        verdict = "PASS" if abs(moved) <= args.tolerance + 1e-9 else ("OPEN" if pending else "FAIL")
        failed |= verdict != "PASS"
        text = f"{verdict} {pin:18s} {arrivals[pin]:.3f} ns, reference {reference[pin]:.3f} ns, {moved * 1000:+.0f} ps"
        if pin in beside:
            base = reference_beside.get(pin, reference[pin])
            text += f"; beside {beside[pin]:.3f} ns, {(beside[pin] - base) * 1000:+.0f} ps"
            if pin in reference_beside:
                text += f" on {base:.3f} ns"
        print(text)
    if args.beside:
        print(f"beside: {args.beside}, not judged")
    if failed and pending:
        print(f"the misses stand on the pending row {args.item}")
        print("TRUNK OPEN")
        return 0
    print("TRUNK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"^u_region\d/clk_core\s", line):
                fields = line.split()
                try:
                    arrivals[fields[0]] = float(fields[1])
                except (IndexError, ValueError):
                    print(f"FAIL unreadable line in {path}: {line.rstrip()}")
                    return None
    return arrivals


if __name__ == "__main__":
    sys.exit(main())
