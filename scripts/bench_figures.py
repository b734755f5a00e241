#!/usr/bin/env python3
"""Checks the FIGURE lines and the verdict of a workload run against the latency limits."""

import re
import sys
from pathlib import Path

# the goals of signoff/weymouth.limits.toml
LIMITS = {"hit_to_stub_cycles": ("at most", 16), "latency_spread_cycles": ("at most", 0)}


def main():
    if len(sys.argv) != 2:
        print("usage: bench_figures.py WORKLOAD_LOG")
        return 2
    path = Path(sys.argv[1])
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        return 1

    failures = 0
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    for name, (_, limit) in LIMITS.items():
        if name not in figures:
            print(f"FAIL {path}: no FIGURE {name}")
            failures += 1
            continue
        try:
            value = float(figures[name])
        except ValueError:
            print(f"FAIL {path}: FIGURE {name} is {figures[name]}, not a number")
            failures += 1
            continue
        ok = value <= limit
        print(f"{'PASS' if ok else 'FAIL'} {name} {figures[name]}, at most {limit}")
        failures += 0 if ok else 1

    # Verilator's closing lines start with "- ".
    verdict = [line for line in lines if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if re.search(r"%Error|Error:|BENCH FAIL", line)]
    if not verdict or verdict[-1] != "BENCH PASS" or errors:
        print(f"FAIL {path}: the run did not end with BENCH PASS{': ' + errors[0] if errors else ''}")
        failures += 1
    else:
        print("PASS BENCH PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
