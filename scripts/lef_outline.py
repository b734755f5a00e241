#!/usr/bin/env python3
"""Outline, pins and blockages of the region's abstract against a committed list.

--write LEF writes the list: the macro's class and size, every pin in the LEF's order with its
direction, use, layers and shapes, and every blockage layer with its shapes. --check LEF
--list FILE compares a LEF with it and fails on any difference in those items. Antenna figures
may differ, since the top is laid out again on them, and the pins whose figures changed are
listed. flow/region/outline.txt was written from release 1.5's region.lef (run of 0f55bc7).

Seen to fail, with exit 1:
- on a copy of that LEF with clk_core's pin one met2 pitch (0.46 um) east: "pin clk_core:
  shapes differ" (make check-lef-outline-tests makes this case)
- on a list cut off inside a shape: "unparsed line"
"""

import argparse
import re
import sys


def tokens(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            yield line


def read_lef(path):
    """The macro's items as a list of lines in a fixed form, and antenna lines by pin."""
    with open(path) as handle:
        lines = list(tokens(handle.read()))
    items = []
    antennas = {}
    macros = [line for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    pin = None
    in_obs = False
    layer = None
    for line in lines:
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword in ("MACRO", "CLASS", "SIZE") and pin is None and not in_obs:
            items.append(" ".join(words))
        elif keyword == "PIN":
            pin = words[1]
            layer = None
            items.append(f"PIN {pin}")
            antennas[pin] = []
        elif keyword == "OBS":
            in_obs = True
            layer = None
            items.append("OBS")
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif pin is not None or in_obs:
            if keyword.startswith("ANTENNA"):
                antennas[pin].append(" ".join(words))
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                items.append(f"  {' '.join(words)}")
            elif keyword == "LAYER":
                layer = words[1]
                items.append(f"  LAYER {layer}")
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise ValueError(f"{path}: a shape before any layer: {line}")
                items.append(f"    {keyword} " + " ".join(f"{float(value):.3f}" for value in words[1:]))
            elif keyword in ("PORT", "END"):
                continue
            else:
                raise ValueError(f"{path}: unparsed line: {line}")
    if not any(item.startswith("SIZE") for item in items):
        raise ValueError(f"{path}: the macro has no SIZE")
    if not any(item.startswith("PIN") for item in items):
        raise ValueError(f"{path}: the macro has no pins")
    if "OBS" not in items:
        raise ValueError(f"{path}: the macro has no blockages")
    return items, antennas


def sections(items):
    """The macro's head, each pin and the blockages, as lists of items."""
    groups = [["MACRO"]]
    for item in items:
        if item.startswith(("PIN ", "OBS")):
            groups.append([item])
        else:
            groups[-1].append(item)
    return groups


def check(lef, listed_path):
    items, antennas = read_lef(lef)
    with open(listed_path) as handle:
        listed = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    for line in listed:
        if not re.match(r"^(MACRO \S+|CLASS \S+|SIZE \S+ BY \S+|PIN \S+|OBS|  (DIRECTION|USE|SHAPE|LAYER) \S+|    RECT( -?\d+\.\d{3}){4}|    POLYGON( -?\d+\.\d{3})+)$", line):
            raise ValueError(f"{listed_path}: unparsed line: {line}")
    failures = []
    if items == listed:
        return failures, antennas
    ours = sections(items)
    theirs = sections(listed)
    ours_names = [group[0] for group in ours]
    theirs_names = [group[0] for group in theirs]
    if ours_names != theirs_names:
        missing = [name for name in theirs_names if name not in ours_names]
        extra = [name for name in ours_names if name not in theirs_names]
        if missing:
            failures.append(f"missing from the LEF: {', '.join(missing[:10])}")
        if extra:
            failures.append(f"not in the list: {', '.join(extra[:10])}")
        if not missing and not extra:
            failures.append("pins stand in another order")
    listed_groups = {group[0]: group for group in theirs}
    for group in ours:
        other = listed_groups.get(group[0])
        if other is None or other == group:
            continue
        if group[0] == "MACRO":
            failures.append(f"{' / '.join(group[1:])}, list {' / '.join(other[1:])}")
        else:
            failures.append(f"{group[0].lower()}: shapes differ")
    if not failures:
        failures.append("the items differ")
    return failures, antennas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", metavar="LEF")
    parser.add_argument("--check", metavar="LEF")
    parser.add_argument("--list", required=True)
    parser.add_argument("--antennas", metavar="LEF", help="a LEF whose antenna figures are compared and listed")
    args = parser.parse_args()
    if bool(args.write) == bool(args.check):
        parser.error("give --write or --check")

    if args.write:
        items, _ = read_lef(args.write)
        with open(args.list, "w") as handle:
            handle.write(f"# written by scripts/lef_outline.py --write from the region's abstract\n")
            handle.write("\n".join(items) + "\n")
        print(f"{args.list}: {sum(item.startswith('PIN ') for item in items)} pins")
        return 0

    try:
        failures, antennas = check(args.check, args.list)
    except (OSError, ValueError) as error:
        print(f"LEF OUTLINE FAIL: {error}")
        return 1
    pins = len(antennas)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL ... {len(failures) - 40} more")
    if args.antennas:
        try:
            _, before = read_lef(args.antennas)
        except (OSError, ValueError) as error:
            print(f"LEF OUTLINE FAIL: {error}")
            return 1
        changed = [pin for pin in antennas if antennas[pin] != before.get(pin)]
        print(f"NOTE antenna figures differ on {len(changed)} of {pins} pins"
              + (f" (first: {', '.join(changed[:8])})" if changed else ""))
    if failures:
        print(f"LEF OUTLINE FAIL: {len(failures)} differences in outline, pins or blockages")
        return 1
    print(f"LEF OUTLINE PASS: size, {pins} pins and blockages as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
