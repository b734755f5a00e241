#!/usr/bin/env python3
"""Reads a hand-off GDS back (check), or keeps only one cell's tree in a copy (tree)."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


class ViewError(Exception):
    pass


def read_layout(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise ViewError(f"{path} is missing or empty")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ViewError(f"{path}: {str(error).splitlines()[0]}")
    return layout


# SIZE and ORIGIN of one macro in a LEF, in microns
def lef_size(path, cell):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    if match is None:
        raise ViewError(f"{path}: no MACRO {cell}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(1), re.M)
    if size is None:
        raise ViewError(f"{path}: MACRO {cell} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", match.group(1), re.M)
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return float(size.group(1)), float(size.group(2)), offset


# cells of a tree with the number of shapes of each, to compare a copy with its source
def tree_contents(layout, cell):
    contents = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        contents[child.name] = sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    return contents


def check(args):
    layout = read_layout(args.gds)
    tops = sorted(cell.name for cell in layout.top_cells())
    if args.cell not in tops:
        present = layout.cell(args.cell) is not None
        raise ViewError(f"{args.gds}: {args.cell} is {'no top cell' if present else 'missing'}, "
                        f"top cells {', '.join(tops[:5]) or 'none'}")
    if len(tops) > 1:
        others = [top for top in tops if top != args.cell]
        raise ViewError(f"{args.gds}: {len(tops)} top cells, {args.cell} and {len(others)} more "
                        f"({', '.join(others[:3])}{', ...' if len(others) > 3 else ''})")
    cell = layout.cell(args.cell)
    if cell.is_empty():
        raise ViewError(f"{args.gds}: {args.cell} is empty")
    width, height, (origin_x, origin_y) = lef_size(args.lef, args.cell)
    dbu = layout.dbu
    box = cell.bbox()
    wanted = kdb.Box(round(-origin_x / dbu), round(-origin_y / dbu),
                     round((width - origin_x) / dbu), round((height - origin_y) / dbu))
    if box != wanted:
        raise ViewError(f"{args.gds}: {args.cell} spans {cell.dbbox()}, the abstract's SIZE gives "
                        f"{wanted.to_dtype(dbu)}")
    print(f"gds: {args.gds} has the one top cell {args.cell}, {len(list(cell.called_cells()))} cells below it, "
          f"spanning {width:.3f} by {height:.3f} um as the abstract's SIZE")


def tree(args):
    layout = read_layout(args.source)
    cell = layout.cell(args.cell)
    if cell is None:
        raise ViewError(f"{args.source}: no cell {args.cell}")
    before = tree_contents(layout, cell)
    others = [top for top in layout.top_cells() if top.name != args.cell]
    for top in others:
        layout.prune_cell(top.cell_index(), -1)
    layout.write(args.out)
    copy = read_layout(args.out)
    if tree_contents(copy, copy.cell(args.cell)) != before:
        raise ViewError(f"{args.out}: the tree of {args.cell} differs from that in {args.source}")
    print(f"gds: {args.out} holds the tree of {args.cell} ({len(before)} cells); "
          f"{len(others)} unplaced top cells of {args.source} left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    reader = commands.add_parser("check", help="read a GDS back against its abstract")
    reader.add_argument("--gds", required=True)
    reader.add_argument("--cell", required=True)
    reader.add_argument("--lef", required=True, help="the abstract, for the SIZE")
    copier = commands.add_parser("tree", help="copy only one cell's tree")
    copier.add_argument("--cell", required=True)
    copier.add_argument("source")
    copier.add_argument("out")
    args = parser.parse_args()
    try:
        check(args) if args.command == "check" else tree(args)
    except ViewError as error:
        print(f"FAIL {error}")
        print(f"GDS FAIL {args.cell}")
        return 1
    print(f"GDS PASS {args.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
