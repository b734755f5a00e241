#!/usr/bin/env python3
"""Print the runs/runs.csv row of the top's last layout run, from its reports and logs."""
import argparse
import csv
import datetime
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"run_row: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def figure(text, pattern, source):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{source} has no line matching {pattern!r}")
    return match.group(1)


def clock_pins(path):
    """Arrival and lead of each region pin, in pin order, from a clock report."""
    text = read(path)
    arrivals = {}
    leads = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 6 and re.fullmatch(r"u_region\d/clk_core", fields[0]):
            arrivals[fields[0]] = float(fields[1])
        match = re.match(r"(?:PASS|FAIL) (u_region\d/clk_core) leads by ([-\d.]+) ns", line)
        if match:
            leads[match.group(1)] = float(match.group(2))
    pins = sorted(arrivals)
    if len(pins) != 4 or sorted(leads) != pins:
        fail(f"{path} gives {len(pins)} region pins with arrivals and {len(leads)} with leads, not 4")
    return ("/".join(f"{arrivals[p]:.3f}" for p in pins), "/".join(f"{leads[p]:.3f}" for p in pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--build", default="build", type=Path)
    args = parser.parse_args()

    top = args.build / "weymouth"
    final = read(top / "reports" / "final.rpt")
    setup = figure(final, r"^worst slack max ([-\d.]+)", "final.rpt")
    hold = figure(final, r"^worst slack min ([-\d.]+)", "final.rpt")
    tns = figure(final, r"^tns max ([-\d.]+)", "final.rpt")
    drc = figure(final, r"^router violations: (\d+)", "final.rpt")
    groute = read(top / "logs" / "groute.log")
    report = groute.rfind("Final congestion report")
    total = re.search(r"^Total\s.*?(\d+)\s*$", groute[report:], re.M) if report >= 0 else None
    if not total:
        fail("groute.log has no final congestion report")
    overflow = total.group(1)

    cells = 0
    area = 0.0
    rows = list(csv.reader(open(args.build / "checks" / "cell_growth" / "top_final.csv")))
    if not rows:
        fail("the final cell table is empty")
    for stage, cell_class, _group, count, cell_area in rows:
        if stage != "final":
            fail(f"unexpected stage {stage} in the final cell table")
        if cell_class == "spares":
            continue
        cells += int(count)
        area += float(cell_area)

    trunk_slow, lead_slow = clock_pins(top / "reports" / "clock_final_slow.rpt")
    trunk_fast, lead_fast = clock_pins(top / "reports" / "clock_final_fast.rpt")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True, check=True).stdout.strip()
    row = [args.run, datetime.date.today().isoformat(), "top", "detailed route", setup, tns, hold, overflow,
           drc, f"{area:.0f}", commit + ("+" if dirty else ""), str(cells), trunk_slow, trunk_fast, lead_slow,
           lead_fast]
    csv.writer(sys.stdout, lineterminator="\n").writerow(row)


if __name__ == "__main__":
    main()
