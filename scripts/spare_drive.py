#!/usr/bin/env python3
"""Drive of the top-logic spare clusters' output cells, and the region's spare clusters.

The output stage (buf_4 and each inv_2) must drive a 35 fF branch and three inputs within
0.5 ns at the slow corner. Its input slew is the slowest that a gate of the cluster gives into
it over 10 um of wire at a detour of three, with a 0.5 ns slew at that gate's inputs. Tables
are looked up as the timer does, bilinear inside and linear beyond their edges.

The region's clusters are counted from its final DEF. Their reach and drive are judged by the
region reach check (scripts/region_reach.tcl), at the region's own branch.
"""

import argparse
import re
import sys
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd"
GATES = ["nand2_2", "nor2_2", "inv_2", "a21oi_2", "o21ai_2", "mux2_2"]
DRIVERS = {"buf_4": "X", "inv_2": "Y"}
WIRE_PF_PER_UM = 0.00023
DETOUR = 3.0
BRANCH_PF = 0.035
LOAD_INPUTS = 3
INPUT_SLEW = 0.5
INSIDE_UM = 10.0
LIMIT = 0.5


class LibertyError(Exception):
    pass


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise LibertyError("unbalanced braces")


def subgroups(body, kind):
    """(name, body) of each group of a kind directly or further inside body."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, body):
        yield match.group(1), group_body(body, match.start())


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, template, body, templates):
        variables = templates.get(template)
        if variables is None:
            raise LibertyError(f"no template {template}")
        index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (index_1 and index_2 and values):
            raise LibertyError(f"table of template {template} is not two-dimensional")
        first, second = numbers(index_1.group(1)), numbers(index_2.group(1))
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            raise LibertyError(f"table of template {template} has the wrong size")
        if variables == ("input_net_transition", "total_output_net_capacitance"):
            self.slews, self.loads, self.values = first, second, rows
        elif variables == ("total_output_net_capacitance", "input_net_transition"):
            self.slews, self.loads = second, first
            self.values = [list(column) for column in zip(*rows)]
        else:
            raise LibertyError(f"template {template} has variables {variables}")

    @staticmethod
    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        low, high = axis[index], axis[index + 1]
        return index, (value - low) / (high - low)

    def lookup(self, slew, load):
        i, u = self.bracket(self.slews, slew)
        j, v = self.bracket(self.loads, load)
        grid = self.values
        return ((1 - u) * (1 - v) * grid[i][j] + u * (1 - v) * grid[i + 1][j]
                + (1 - u) * v * grid[i][j + 1] + u * v * grid[i + 1][j + 1])


class Cell:
    def __init__(self, name, body, templates):
        self.name = name
        self.inputs = {}
        self.transitions = {}
        test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
        if test is not None:
            body = body[:test.start()] + body[test.start() + len(group_body(body, test.start())) + 2:]
        for pin, pin_body in subgroups(body, "pin"):
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_body)
                if capacitance is None:
                    raise LibertyError(f"{name}/{pin} has no capacitance")
                self.inputs[pin] = float(capacitance.group(1))
            elif direction.group(1) == "output":
                tables = []
                for _, timing in subgroups(pin_body, "timing"):
                    for kind in ("rise_transition", "fall_transition"):
                        for template, table in subgroups(timing, kind):
                            tables.append(Table(template, table, templates))
                if not tables:
                    raise LibertyError(f"{name}/{pin} has no transition tables")
                self.transitions[pin] = tables

    def slew(self, pin, input_slew, load):
        return max(table.lookup(input_slew, load) for table in self.transitions[pin])


def read_cells(path, names):
    text = Path(path).read_text()
    templates = {}
    for template, body in subgroups(text, "lu_table_template"):
        variables = tuple(re.findall(r'variable_\d\s*:\s*"?(\w+)', body))
        templates[template] = variables
    cells = {}
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(f"{LIBRARY}__{name}"), text)
        if match is None:
            raise LibertyError(f"{path}: no cell {LIBRARY}__{name}")
        cells[name] = Cell(name, group_body(text, match.start()), templates)
    return cells


def region_clusters(def_path):
    """Centre of each spare cluster in a DEF, by cluster number, in um."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if units is None or components is None:
        raise LibertyError(f"{def_path}: no units or components")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"-\s+spare_(\d+)_\S+\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components.group(1)):
        places.setdefault(int(match.group(1)), []).append((int(match.group(2)) / scale, int(match.group(3)) / scale))
    return {index: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
            for index, cells in places.items()}


# Logic cells whose largest drive strength cannot take a tap's branch and its own loads
# (WEAK_LOAD_PF) within the limit, at an input slew of WEAK_INPUT_SLEW.
WEAK_LOAD_PF = 0.050
WEAK_INPUT_SLEW = 0.3
NOT_LOGIC = re.compile(r"^(s?e?df|s?dl|lpflow|probe|tap|fill|decap|diode|conb|clk|dly|ebuf|einv|bufbuf|bufinv|ha|fa|buf|inv)")


def weak_functions(path):
    """Logic functions of the library whose largest size falls short of WEAK_LOAD_PF."""
    text = Path(path).read_text()
    sizes = {}
    for name in re.findall(r'\bcell\s*\(\s*"?%s__(\w+?_\d+)"?\s*\)' % LIBRARY, text):
        function, size = name.rsplit("_", 1)
        if not NOT_LOGIC.match(function):
            sizes[function] = max(sizes.get(function, 0), int(size))
    cells = read_cells(path, [f"{function}_{size}" for function, size in sorted(sizes.items())])
    weak = []
    for name, cell in cells.items():
        slews = [cell.slew(pin, WEAK_INPUT_SLEW, WEAK_LOAD_PF) for pin in cell.transitions]
        if slews and max(slews) > LIMIT:
            weak.append(name.rsplit("_", 1)[0])
    return sorted(weak)


def weak_list(path):
    """Patterns and kept functions of a list: a line per pattern, and '# kept: f1 f2' lines."""
    patterns, kept = [], []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("# kept:"):
            kept += line[len("# kept:"):].split()
        elif line and not line.startswith("#"):
            patterns.append(line)
    return patterns, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--region-def", help="the region's final DEF")
    parser.add_argument("--weak-cells", metavar="LIST",
                        help="write to LIST the patterns of the logic cells that cannot take a tap's branch, "
                             "less the functions that its '# kept:' lines name, and stop")
    parser.add_argument("--check-weak", metavar="LIST", help="compare such a list with the Liberty, and stop")
    args = parser.parse_args()

    if args.weak_cells or args.check_weak:
        path = args.weak_cells or args.check_weak
        try:
            listed, kept = weak_list(path)
            weak = weak_functions(args.liberty)
        except (OSError, LibertyError, ValueError, IndexError) as error:
            print(f"FAIL weak cells: {error}")
            return 1
        unknown = sorted(set(kept) - set(weak))
        if unknown:
            print(f"FAIL weak cells: {path} keeps {unknown}, which are not short of the branch")
            return 1
        patterns = [f"{LIBRARY}__{function}_*" for function in weak if function not in kept]
        if args.weak_cells:
            lines = [line for line in Path(path).read_text().splitlines() if line.startswith("#")]
            Path(path).write_text("\n".join(lines + patterns) + "\n")
            print(f"{path}: {len(patterns)} functions, {len(kept)} kept")
            return 0
        if listed != patterns:
            print(f"FAIL weak cells: {path} differs from the Liberty's "
                  f"(missing {sorted(set(patterns) - set(listed))}, extra {sorted(set(listed) - set(patterns))})")
            return 1
        print(f"PASS weak cells: {path} lists the {len(patterns)} functions that the Liberty gives, "
              f"{len(kept)} kept ({' '.join(kept)})")
        return 0
    if not args.region_def:
        parser.error("--region-def is needed")

    try:
        cells = read_cells(args.liberty, sorted(set(GATES) | set(DRIVERS) | {"sdfrtp_1"}))
        clusters = region_clusters(args.region_def)
    except (OSError, LibertyError, ValueError, IndexError) as error:
        print(f"FAIL spare drive: {error}")
        return 1

    failed = False
    largest_input = max([cap for name in GATES for cap in cells[name].inputs.values()]
                        + [cells["sdfrtp_1"].inputs["D"]])
    inside = INSIDE_UM * DETOUR * WIRE_PF_PER_UM
    branch = BRANCH_PF + LOAD_INPUTS * largest_input
    print(f"spare drive at the slow corner: branch {BRANCH_PF * 1000:.0f} fF and {LOAD_INPUTS} inputs of "
          f"{largest_input * 1000:.2f} fF, limit {LIMIT} ns")
    for driver, pin in DRIVERS.items():
        driver_input = max(cells[driver].inputs.values())
        input_slew = max(cells[gate].slew(out, INPUT_SLEW, driver_input + inside)
                         for gate in GATES for out in cells[gate].transitions)
        slew = cells[driver].slew(pin, input_slew, branch)
        verdict = "PASS" if slew <= LIMIT else "FAIL"
        failed |= slew > LIMIT
        print(f"{verdict} {driver}: {slew:.3f} ns into {branch * 1000:.1f} fF, input slew {input_slew:.3f} ns")

    if not clusters:
        print("FAIL region: no spare clusters in the DEF")
        return 1
    gaps = []
    for index, (x, y) in clusters.items():
        others = [abs(x - ox) + abs(y - oy) for other, (ox, oy) in clusters.items() if other != index]
        gaps.append(min(others) if others else 0.0)
    print(f"NOTE region: {len(clusters)} clusters {min(gaps):.0f} to {max(gaps):.0f} um from the nearest other "
          f"(Manhattan); their reach and drive are judged by make check-region-reach-routed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
