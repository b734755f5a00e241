#!/usr/bin/env python3
"""Region utilization on the region's DEF and the channels between the regions on the top's DEF."""

import argparse
import re
import sys
from pathlib import Path

REGIONS = ["u_region0", "u_region1", "u_region2", "u_region3"]
FILL = re.compile(r"__(fill|decap)_\d+$")
TAP = re.compile(r"__tapvpwrvgnd_\d+$")
SPARE = re.compile(r"^spare_")
BAND_POINTS = 1.0
CHANNEL_UM = 30.0


class InputError(Exception):
    pass


def text_of(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def macro_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        found = 0
        text = text_of(path)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                found += 1
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size is None:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            found += 1
        if found == 0:
            raise InputError(f"{path}: no MACRO or SITE")
    return sizes, sites


def read_def(path):
    text = text_of(path)
    if not re.search(r"^END DESIGN", text, re.M):
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise InputError(f"{path}: no UNITS")
    dbu = int(units.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise InputError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "location": None, "orient": None}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                component["location"] = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu)
                component["orient"] = words[at + 5]
        components[words[1].replace("\\", "")] = component
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS says {section.group(1)}, {len(components)} read")
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        rows.append((match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu, int(match.group(4)),
                     int(match.group(5)), int(match.group(6)) / dbu, int(match.group(7)) / dbu))
    return components, rows


def target_utilization(settings):
    match = re.search(r"^\s*set\s+target_utilization\s+([\d.]+)", text_of(settings), re.M)
    if match is None:
        raise InputError(f"{settings}: no target_utilization")
    return float(match.group(1)) * 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--region-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs and the region abstract")
    parser.add_argument("--settings", required=True, help="flow/region/settings.tcl, for the target")
    args = parser.parse_args()

    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failures += 0 if ok else 1

    try:
        sizes, sites = macro_sizes(args.lef)
        target = target_utilization(args.settings)
        components, rows = read_def(args.region_def)
        if not rows:
            raise InputError(f"{args.region_def}: no ROW")
        top_components, _ = read_def(args.top_def)
    except InputError as error:
        print(f"FAIL {error}")
        print("UTILISATION FAIL")
        return 1

    # region: cells and taps over the rows, fill and decap fillers left out
    core = 0.0
    for site, _, _, count_x, count_y, _, _ in rows:
        if site not in sites:
            print(f"FAIL region: no LEF gives the site {site}")
            print("UTILISATION FAIL")
            return 1
        width, height = sites[site]
        core += count_x * count_y * width * height
    cells = taps = spare_area = 0.0
    cell_count = unplaced = spare_count = 0
    missing = set()
    for name, component in components.items():
        master = component["master"]
        if FILL.search(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if component["location"] is None:
            unplaced += 1
        width, height = sizes[master]
        if TAP.search(master):
            taps += width * height
        else:
            cells += width * height
            cell_count += 1
            if SPARE.match(name):
                spare_area += width * height
                spare_count += 1
    if missing:
        verdict(False, f"region: no LEF for {len(missing)} masters, {sorted(missing)[0]} first")
    verdict(unplaced == 0, f"region: {unplaced} cells unplaced")
    with_taps = 100 * (cells + taps) / core
    without_taps = 100 * cells / core
    print(f"NOTE region: {cell_count} cells, {cells:.0f} um2, taps {taps:.0f} um2, rows {core:.0f} um2")
    # Spare cells take rows like any other, so they count towards utilization.
    print(f"NOTE region: {spare_count} of these are spare cells, {spare_area:.0f} um2")
    verdict(abs(with_taps - target) <= BAND_POINTS,
            f"region utilization {with_taps:.1f}% with taps ({without_taps:.1f}% without), "
            f"target {target:.0f}% within {BAND_POINTS:.0f} point")

    # top: gaps between the regions' outlines, west to east
    boxes = []
    for name in REGIONS:
        component = top_components.get(name)
        if component is None or component["location"] is None:
            verdict(False, f"top: {name} is missing or unplaced")
            continue
        if component["master"] not in sizes:
            verdict(False, f"top: no LEF for {component['master']}")
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        boxes.append((name, x, y, x + width, y + height))
    boxes.sort(key=lambda box: box[1])
    if [box[0] for box in boxes] != REGIONS and len(boxes) == len(REGIONS):
        verdict(False, f"top: regions stand {' '.join(box[0] for box in boxes)} from west to east")
    for west, east in zip(boxes, boxes[1:]):
        gap = east[1] - west[3]
        inside = [name for name, component in top_components.items()
                  if component["location"] is not None and not name.startswith("u_region")
                  and west[3] <= component["location"][0] < east[1]
                  and component["location"][1] < max(west[4], east[4])
                  and not FILL.search(component["master"])]
        verdict(0 < gap <= CHANNEL_UM + 1e-6,
                f"channel {west[0]} to {east[0]}: {gap:.2f} um, at most {CHANNEL_UM:.2f} um")
        tap_count = sum(1 for name in inside if TAP.search(top_components[name]["master"]))
        print(f"NOTE channel {west[0]} to {east[0]}: {tap_count} taps and {len(inside) - tap_count} other cells "
              f"stand in it")

    print(f"UTILISATION {'PASS' if failures == 0 else 'FAIL'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
