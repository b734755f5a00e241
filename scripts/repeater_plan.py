#!/usr/bin/env python3
"""Repeater cell, spacing and count of the top's long buses, written into the bus plan."""

import argparse
import csv
import io
import math
import re
import sys
from pathlib import Path

# the long buses, by name
PLANNED = re.compile(r"^(stub_\d|ctrl_\d|write_(inner|outer)_\d|read_command|read_address_\w+|read_bus_\d)$")
COLUMNS = ["repeater_cell", "repeater_um", "repeaters"]
CANDIDATES = ["buf_2", "buf_4", "buf_6", "buf_8", "buf_12"]
# What drives the first stretch of a bus: a station flip-flop as synthesis leaves it, and the
# size to which repair takes it on a net too short for a repeater. A region output leaves
# through a buf_4 of the region, which repair cannot size.
FIRST_DRIVER = "dfrtp_1"
SIZED_DRIVER = "dfrtp_4"
REGION_DRIVER = "buf_4"


class InputError(Exception):
    pass


def read_set_rc(path):
    layers = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            # pF/um and kohm/um to fF/um and ohm/um
            layers[match.group(1)] = (float(match.group(3)) * 1e3, float(match.group(2)) * 1e3)
    if not layers:
        raise InputError(f"{path}: no set_layer_rc lines")
    return layers


def read_lef_rc(path):
    layers = {}
    name = None
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name, values = words[1], {}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            if {"WIDTH", "RPERSQ", "CPERSQDIST", "EDGECAPACITANCE"} <= values.keys():
                width = values["WIDTH"]
                layers[name] = (values["RPERSQ"] / width,
                                1e3 * (values["CPERSQDIST"] * width + 2 * values["EDGECAPACITANCE"]))
            name = None
        elif name and words:
            if words[0] == "WIDTH" and "WIDTH" not in values:
                values["WIDTH"] = float(words[1])
            elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
                values["RPERSQ"] = float(words[2])
            elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
                values["CPERSQDIST"] = float(words[2])
            elif words[0] == "EDGECAPACITANCE":
                values["EDGECAPACITANCE"] = float(words[1])
    if not layers:
        raise InputError(f"{path}: no routing layer with resistance and capacitance")
    return layers


def floats(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, text):
        self.index_1 = floats(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", text).group(1))
        self.index_2 = floats(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", text).group(1))
        values = floats(re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1))
        width = len(self.index_2)
        self.values = [values[row * width:(row + 1) * width] for row in range(len(self.index_1))]
        if len(values) != len(self.index_1) * width:
            raise InputError("a Liberty table does not fit its indices")

    @staticmethod
    def bracket(axis, value):
        for position in range(len(axis) - 2):
            if value <= axis[position + 1]:
                return position
        return len(axis) - 2

    # bilinear, extrapolated past the table's edges
    def __call__(self, slew, load):
        i = self.bracket(self.index_1, slew)
        j = self.bracket(self.index_2, load)
        x0, x1 = self.index_1[i], self.index_1[i + 1]
        y0, y1 = self.index_2[j], self.index_2[j + 1]
        u = (slew - x0) / (x1 - x0)
        v = (load - y0) / (y1 - y0)
        row0 = self.values[i][j] * (1 - v) + self.values[i][j + 1] * v
        row1 = self.values[i + 1][j] * (1 - v) + self.values[i + 1][j + 1] * v
        return row0 * (1 - u) + row1 * u


def cell_block(text, name):
    start = text.find(f'cell ("{name}")')
    if start < 0:
        raise InputError(f"the Liberty file has no cell {name}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise InputError(f"cell {name} is cut short")


def group(text, kind):
    start = text.find(f"{kind} (")
    if start < 0:
        raise InputError(f"no {kind} table")
    return text[start:text.index("}", start)]


class Cell:
    def __init__(self, library, name, output):
        block = cell_block(library, name)
        self.name = name
        self.area = float(re.search(r"\barea\s*:\s*([0-9.]+)", block).group(1))
        pins = {match.group(1): match.start() for match in re.finditer(r'\bpin \("(\w+)"\)', block)}
        if output not in pins:
            raise InputError(f"{name} has no pin {output}")
        out = block[pins[output]:]
        self.input_cap = None
        if "A" in pins:
            self.input_cap = 1e3 * float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", block[pins["A"]:]).group(1))
        timing = out[out.index("timing ()"):]
        self.delay = [Table(group(timing, kind)) for kind in ("cell_rise", "cell_fall")]
        self.slew = [Table(group(timing, kind)) for kind in ("rise_transition", "fall_transition")]

    # delay and output slew in ns for a slew in ns and a load in fF, worst of both edges
    def drive(self, slew, load):
        return (max(table(slew, load / 1e3) for table in self.delay),
                max(table(slew, load / 1e3) for table in self.slew))


# Far-end slew and delay of one stretch: the driver's own slew and delay at the stretch's whole
# load, with the wire's Elmore delay on top (ln 9 of it for the slew), added as root of squares.
def stretch(cell, slew_in, length, r, c, load_cap):
    wire_cap = c * length
    delay, slew = cell.drive(slew_in, wire_cap + load_cap)
    elmore = r * length * (wire_cap / 2 + load_cap) * 1e-6
    return delay + elmore, math.hypot(slew, math.log(9) * elmore)


def reach(cell, slew_in, target, r, c, load_cap):
    low, high = 0.0, 20000.0
    if stretch(cell, slew_in, 1.0, r, c, load_cap)[1] > target:
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        if stretch(cell, slew_in, middle, r, c, load_cap)[1] <= target:
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", required=True, help="the slow corner's cell library")
    parser.add_argument("--sdc", required=True, help="constraints that set the slew limit")
    parser.add_argument("--slew-margin", type=float, required=True, help="repair's margin on the slew limit, %%")
    parser.add_argument("--margin", type=float, default=0.7, help="share of a cell's reach that is planned")
    parser.add_argument("--write", action="store_true", help="write the columns into the plan")
    args = parser.parse_args()

    try:
        set_rc = read_set_rc(args.set_rc)
        lef_rc = read_lef_rc(args.tech_lef)
        limit = None
        for line in Path(args.sdc).read_text().splitlines():
            match = re.match(r"\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]", line)
            if match:
                limit = float(match.group(1))
        if limit is None:
            raise InputError(f"{args.sdc}: no set_max_transition on the design")
        target = limit * (1 - args.slew_margin / 100)
        library = Path(args.liberty).read_text()
        cells = {name: Cell(library, f"sky130_fd_sc_hd__{name}", "X") for name in CANDIDATES}
        first = Cell(library, f"sky130_fd_sc_hd__{FIRST_DRIVER}", "Q")
        sized = Cell(library, f"sky130_fd_sc_hd__{SIZED_DRIVER}", "Q")
        with open(args.plan, newline="") as handle:
            text = handle.read()
        reader = csv.DictReader(io.StringIO(text))
        rows = list(reader)
        fields = [field for field in reader.fieldnames if field not in COLUMNS]
    except (OSError, InputError, AttributeError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    print(f"slew limit {limit:.3f} ns, repair keeps {args.slew_margin:.0f}% in hand: {target:.3f} ns at every pin")
    print("layer   set_rc ohm/um fF/um   LEF ohm/um fF/um   used ohm/um fF/um")
    layer_rc = {}
    for layer in ("met2", "met3", "met4"):
        if layer not in set_rc or layer not in lef_rc:
            print(f"FAIL {layer} lacks a resistance or capacitance", file=sys.stderr)
            return 1
        layer_rc[layer] = tuple(max(a, b) for a, b in zip(set_rc[layer], lef_rc[layer]))
        print(f"{layer:<7} {set_rc[layer][0]:10.3f} {set_rc[layer][1]:6.3f} {lef_rc[layer][0]:10.3f} "
              f"{lef_rc[layer][1]:6.3f} {layer_rc[layer][0]:11.3f} {layer_rc[layer][1]:6.3f}")

    plans = {}
    for row in rows:
        if not PLANNED.match(row["bus"]):
            continue
        layers = row["layers"].split()
        if any(layer not in layer_rc for layer in layers):
            print(f"FAIL {row['bus']}: layers {' '.join(layers)} without figures", file=sys.stderr)
            return 1
        # A long bit runs on every planned layer in turn, so the mean of the layers is taken.
        r = sum(layer_rc[layer][0] for layer in layers) / len(layers)
        c = sum(layer_rc[layer][1] for layer in layers) / len(layers)
        key = (r, c)
        if key not in plans:
            options = []
            for name, cell in cells.items():
                span = reach(cell, target, target, r, c, cell.input_cap) * args.margin
                delay, _ = stretch(cell, target, span, r, c, cell.input_cap)
                options.append((name, span, delay / span * 1000, cell.area / span * 1000))
            # the fastest per mm, unless a smaller cell is within 5% of it
            fastest = min(option[2] for option in options)
            chosen = min((option for option in options if option[2] <= 1.05 * fastest), key=lambda option: option[3])
            head = reach(first, target, target, r, c, cells[chosen[0]].input_cap) * args.margin
            shortest = reach(sized, target, target, r, c, 3.0) * args.margin
            from_region = reach(cells[REGION_DRIVER], target, target, r, c, 3.0) * args.margin
            plans[key] = (chosen, head, shortest, from_region, options)
            print(f"\nwire of {' '.join(layers)}: {r:.3f} ohm/um, {c:.3f} fF/um")
            print("cell     reach um  delay ns/mm  area um2/mm")
            for name, span, delay, area in options:
                print(f"{name:<8} {span:8.0f}  {delay:11.3f}  {area:11.1f}{'  chosen' if name == chosen[0] else ''}")
            print(f"first stretch from a {FIRST_DRIVER}: {head:.0f} um")
            print(f"longest net without a repeater, from a {SIZED_DRIVER} into a flip-flop: {shortest:.0f} um")
            print(f"longest net without a repeater, from a region's {REGION_DRIVER}: {from_region:.0f} um")
        (name, span, _, _), head, shortest, from_region, _ = plans[key]
        if row["source"].startswith("u_region"):
            shortest = from_region
        length = float(row["planned_um"])
        count = 0 if length <= shortest else math.ceil((length - head) / span)
        # spacing rounded down to 10 um, so the count still covers the planned length
        row["repeater_cell"] = f"sky130_fd_sc_hd__{name}"
        row["repeater_um"] = f"{math.floor(span / 10) * 10:.0f}"
        row["repeaters"] = str(count)

    print(f"\n{'bus':<20} {'planned um':>10}  {'cell':<24} {'spacing':>7} {'count':>5}")
    for row in rows:
        if row.get("repeater_cell"):
            print(f"{row['bus']:<20} {row['planned_um']:>10}  {row['repeater_cell']:<24} "
                  f"{row['repeater_um']:>7} {row['repeaters']:>5}")
    if args.write:
        out = io.StringIO()
        writer = csv.DictWriter(out, fieldnames=fields + COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row.get(field) or "" for field in fields + COLUMNS})
        Path(args.plan).write_text(out.getvalue())
    return 0


if __name__ == "__main__":
    sys.exit(main())
