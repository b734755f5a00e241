#!/usr/bin/env python3
"""Supply feed points at the ends of the top's met5 straps, for sign-off's [power] sources"""

import argparse
import difflib
import re
import sys
from pathlib import Path

GENERATOR = "scripts/strap_ends.py"
LAYER = "met5"

# Each end names the side of the die that it faces, so a horizontal strap has a west and an
# east end and a vertical one a south and a north end.
ENDS = ("both", "west", "east", "south", "north")

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class LayoutError(Exception):
    pass


def read_straps(def_path):
    text = Path(def_path).read_text()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and units and die):
        raise LayoutError(f"{def_path}: no DESIGN, UNITS or rectangular DIEAREA line")
    dbu = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    section = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{def_path}: no complete SPECIALNETS section")

    # statements end with ';', nets start with '-'
    nets = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise LayoutError(f"{def_path}: unparsed special net statement '{statement[:80]}'")
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        nets[name] = read_net(def_path, name, statement)

    if not nets:
        raise LayoutError(f"{def_path}: no power or ground net in SPECIALNETS")
    for name, straps in nets.items():
        if not straps:
            raise LayoutError(f"{def_path}: net {name} has no {LAYER} strap")
    return design.group(1), dbu, die_box, nets


def read_net(def_path, name, statement):
    straps = []
    # wiring pieces start at ROUTED, FIXED, COVER, SHIELD or NEW
    pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\+ SHIELD \S+|\bNEW\b", statement)
    for piece in pieces[1:]:
        piece = piece.strip()
        if not re.match(rf"{LAYER}\b", piece):
            if re.search(rf"\b{LAYER}\b", piece):
                raise LayoutError(f"{def_path}: unparsed {LAYER} wiring of {name}: '{piece[:80]}'")
            continue
        shape = re.match(rf"{LAYER} (\d+)(?: \+ SHAPE \S+)?(?: \+ STYLE \d+)? (.*)$", piece)
        if not shape:
            raise LayoutError(f"{def_path}: unparsed {LAYER} wiring of {name}: '{piece[:80]}'")
        width = int(shape.group(1))
        rest = shape.group(2)
        points = POINT.findall(rest)
        leftover = POINT.sub("", rest).strip()
        if leftover or len(points) != 2:
            raise LayoutError(f"{def_path}: {LAYER} wiring of {name} is not one straight strap: '{piece[:80]}'")
        (x1, y1, ext1), (x2, y2, ext2) = points
        if "*" in (x1, y1):
            raise LayoutError(f"{def_path}: {LAYER} wiring of {name} starts with '*': '{piece[:80]}'")
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        ext1 = int(ext1) if ext1 else 0
        ext2 = int(ext2) if ext2 else 0
        if x1 != x2 and y1 != y2:
            raise LayoutError(f"{def_path}: {LAYER} wiring of {name} is diagonal: '{piece[:80]}'")
        if (x1, y1) == (x2, y2):
            raise LayoutError(f"{def_path}: {LAYER} wiring of {name} has no length: '{piece[:80]}'")
        if y1 == y2:
            (low, ext_low), (high, ext_high) = sorted([(x1, ext1), (x2, ext2)])
            straps.append(("horizontal", width, (low - ext_low, y1), (high + ext_high, y1)))
        else:
            (low, ext_low), (high, ext_high) = sorted([(y1, ext1), (y2, ext2)])
            straps.append(("vertical", width, (x1, low - ext_low), (x1, high + ext_high)))
    return straps


def feed_points(nets, ends):
    points = {}
    for name, straps in nets.items():
        chosen = set()
        for direction, _width, low, high in straps:
            if ends == "both":
                chosen.update((low, high))
            elif direction == "horizontal" and ends in ("west", "east"):
                chosen.add(low if ends == "west" else high)
            elif direction == "vertical" and ends in ("south", "north"):
                chosen.add(low if ends == "south" else high)
            else:
                raise LayoutError(f"net {name} has a {direction} {LAYER} strap, which has no {ends} end")
        points[name] = sorted(chosen, key=lambda point: (point[1], point[0]))
    return points


def microns(value, dbu):
    text = f"{value / dbu:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def render(def_name, design, dbu, die_box, nets, ends):
    points = feed_points(nets, ends)
    width = microns(die_box[2] - die_box[0], dbu)
    height = microns(die_box[3] - die_box[1], dbu)
    where = "both ends" if ends == "both" else f"the {ends} end"
    lines = [
        f"# Written by {GENERATOR} from the {LAYER} straps of {def_name}",
        f"# ({design}, {width} x {height} um). Do not edit by hand.",
        f"# Feed points at {where} of every {LAYER} strap, one line each.",
    ]
    for name, straps in nets.items():
        lines.append(f"# {name}: {len(straps)} straps, {len(points[name])} points")
    lines.append("[power]")
    for name in nets:
        lines.append(f"sources.{name} = [")
        for x, y in points[name]:
            lines.append(f'  ["{LAYER}", {microns(x, dbu)}, {microns(y, dbu)}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--ends", choices=ENDS, default="both")
    parser.add_argument("--out", help="write the source list here")
    parser.add_argument("--check", help="fail unless this committed file equals the source list")
    args = parser.parse_args()

    try:
        design, dbu, die_box, nets = read_straps(args.def_path)
        text = render(args.def_path, design, dbu, die_box, nets, args.ends)
    except (OSError, LayoutError) as error:
        print(f"FAIL {error}")
        return 1

    if args.out:
        Path(args.out).write_text(text)
        counts = ", ".join(f"{name} {len(straps)}" for name, straps in nets.items())
        print(f"wrote {args.out}: straps {counts}")

    if args.check:
        try:
            committed = Path(args.check).read_text()
        except OSError as error:
            print(f"FAIL {error}")
            return 1
        if committed != text:
            diff = difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                        args.check, f"from {args.def_path}", lineterm="", n=1)
            print("\n".join(list(diff)[:40]))
            print(f"FAIL {args.check} differs from the straps of {args.def_path} (make strap-ends)")
            return 1
        print(f"PASS {args.check} equals the straps of {args.def_path}")

    if not args.out and not args.check:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
