#!/usr/bin/env python3
"""Writes the GDS and SPEF cases of the hand-off read-back for the small block in tests/cases/handoff."""

import sys
from pathlib import Path

import klayout.db as kdb

CELL = "handoff_case"
WIDTH = 20.24
HEIGHT = 10.88
BOUNDARY = (235, 4)
MET2 = (69, 20)

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "handoff_case"
*DATE "-"
*VENDOR "-"
*PROGRAM "-"
*VERSION "-"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d[0] I
d[1] I
q[0] O
q[1] O
"""

# net, driver, loads
NETS = [
    ("clk", "clk", ["q0_reg:CLK", "q1_reg:CLK"]),
    ("d[0]", "d[0]", ["q0_reg:D"]),
    ("d[1]", "d[1]", ["q1_reg:D"]),
    ("q[0]", "q0_reg:Q", ["q[0]"]),
    ("q[1]", "q1_reg:Q", ["q[1]"]),
]


# a GDS of one cell of the given name and width, with the block's outline and a pin shape
def write_gds(path, name, width):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*BOUNDARY)).insert(kdb.DBox(0, 0, width, HEIGHT))
    cell.shapes(layout.layer(*MET2)).insert(kdb.DBox(1.31, HEIGHT - 0.4, 1.45, HEIGHT))
    layout.write(str(path))


def spef_net(name, driver, loads):
    def kind(node):
        return "I" if ":" in node else "P"

    direction = "O" if ":" in driver else "I"
    lines = [f"*D_NET {name} 0.004", "*CONN", f"*{kind(driver)} {driver} {direction}"]
    lines += [f"*{kind(load)} {load} {'I' if ':' in load else 'O'}" for load in loads]
    lines += ["*CAP", f"1 {driver} 0.002"]
    lines += [f"{index} {load} 0.001" for index, load in enumerate(loads, 2)]
    lines += ["*RES"]
    lines += [f"{index} {driver} {load} 12.5" for index, load in enumerate(loads, 1)]
    return "\n".join(lines + ["*END", ""])


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write_gds(out / "handoff_case.gds", CELL, WIDTH)
    write_gds(out / "handoff_case_no_cell.gds", "handoff_block", WIDTH)
    write_gds(out / "handoff_case_narrow.gds", CELL, WIDTH - 0.46)
    (out / "handoff_case_slow.spef").write_text(SPEF_HEADER + "\n" + "\n".join(spef_net(*net) for net in NETS))
    # the last output's net left out
    (out / "handoff_case_short.spef").write_text(SPEF_HEADER + "\n" + "\n".join(spef_net(*net) for net in NETS[:-1]))


if __name__ == "__main__":
    main()
