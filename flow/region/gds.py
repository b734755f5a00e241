"""Region GDS: the routed DEF streamed by KLayout, merged with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--cells", action="append", required=True, help="GDS of the cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file names its LEF relative to the DEF's folder, which loses every via of
# the LEF without an error when the DEF lies elsewhere. The LEF files are given in full here.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
# The cells that the DEF places hold their LEF abstracts. They are emptied, so that each
# holds only its own layout from the cells' GDS (via cells stay).
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA"):
        cell.clear()
for path in args.cells:
    layout.read(path)

# every cell that the DEF places has a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_ghost_cell() or layout.cell(index).bbox().empty()})
if empty:
    sys.exit(f"cells without a layout: {', '.join(empty[:20])}")

# Pin shapes come on datatype 16, and the top's wires and the DRC deck look for the metal on
# datatype 20, so each pin is drawn there too.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

# vias of the DEF against via cells in the GDS
via_names = set()
for path in args.lef:
    with open(path) as lef:
        via_names.update(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.MULTILINE))
with open(args.def_file) as def_text:
    text = def_text.read()
vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
if vias_section:
    via_names.update(re.findall(r"^\s*-\s+(\S+)", vias_section.group(1), re.MULTILINE))

# A name right after a point of a route is a via, whether or not a LEF defines it.
keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "TAPER", "STYLE"}
wanted = 0
unknown = set()
for section in ("SPECIALNETS", "NETS"):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not body:
        sys.exit(f"{args.def_file}: no {section} section")
    pattern = r"\)\s+([A-Za-z_][^\s()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?"
    for match in re.finditer(pattern, body.group(1)):
        name = match.group(1)
        if name in keywords:
            continue
        if name not in via_names:
            unknown.add(name)
        wanted += int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
if unknown:
    sys.exit(f"vias that no LEF or the DEF defines: {', '.join(sorted(unknown))}")

found = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        found += instance.size() if instance.is_regular_array() else 1
print(f"vias: {wanted} in the DEF, {found} in the GDS; pin shapes copied: {copied}")
if wanted == 0 or found != wanted:
    sys.exit("the GDS does not hold every via of the DEF")

# no time stamps, so that the same layout always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
