"""Top GDS: the final DEF with the layouts of its cells, SRAMs and regions merged in."""

import argparse
import os
import sys

import klayout.db as db

# drawn metal and pin datatypes of li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20


def read_def(path, lyt, lefs):
    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def merge(layout, gds_files, region_gds, top_name):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {top_name}")

    # Cell views from the DEF's LEF are emptied and filled again from GDS; via cells stay.
    abstracts = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            cell.clear()
            abstracts.add(cell.name)

    # The region's GDS comes first, and its cells replace those of the same name, so that the
    # region's tree is its own GDS: merged into the DEF's via cells, its vias were drawn twice.
    # The kit's GDS then replaces the cells of the kit, which the region holds unchanged.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(region_gds, options)
    for path in gds_files:
        layout.read(path, options)

    empty = sorted(name for name in abstracts
                   if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    return empty


def copy_pins(layout, cell):
    copied = 0
    for layer in METAL_LAYERS:
        pin = layout.find_layer(layer, PIN)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING)
        for shape in cell.shapes(pin).each():
            cell.shapes(drawing).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--region-gds", required=True)
    parser.add_argument("--region", default="region")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lyt, args.lef)
    empty = merge(layout, args.gds, args.region_gds, args.top)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {', '.join(empty[:10])}")

    # The top's own pins are drawn on datatype 16 only, so the top's wires would otherwise end
    # short of them. The region's GDS carries its pins on datatype 20 already.
    if layout.cell(args.region) is None:
        sys.exit(f"gds: no cell {args.region}")
    pins = {}
    for name in (args.top,):
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds: no cell {name}")
        pins[name] = copy_pins(layout, cell)

    # Only the top cell's tree goes out; the kits' unused cells stay behind.
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(layout.cell(args.top))
    out.write(args.out)

    cells = sum(1 for _ in out.each_cell())
    print(f"gds: {args.out}: {cells} cells, pin shapes copied to datatype {DRAWING}: "
          + ", ".join(f"{name} {count}" for name, count in pins.items()))


if __name__ == "__main__":
    main()
