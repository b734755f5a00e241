#!/usr/bin/env python3
"""Writes small good and faulty inputs for the own sign-off scripts into a folder."""

import re
import sys
from pathlib import Path

FLOP = "sky130_fd_sc_hd__sdfxtp_1"
BUFFER = "sky130_fd_sc_hd__buf_2"
CLOCK_BUFFER = "sky130_fd_sc_hd__clkbuf_4"
TIE = "sky130_fd_sc_hd__conb_1"
NAND = "sky130_fd_sc_hd__nand2_1"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
OUTPUT_PINS = {"Q", "X", "Y", "HI", "LO", "dout0", "dout1"}
REGIONS = ["u_region0", "u_region1", "u_region2", "u_region3"]
REGION_OUTPUTS = {"nbr_b_out", "ft_out_data", "stub_out_data", "ram_inner_din", "scan_out"}


# a netlist: ports with directions, and cells with their pin connections
class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.cells = []

    def port(self, direction, name):
        self.ports.append((direction, name))

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))

    def verilog(self):
        widths = bus_widths(self.ports)
        lines = [f"module {self.name} ({', '.join(base for _, base, _ in widths)});"]
        for direction, base, width in widths:
            lines.append(f"  {direction} {'' if width == 0 else f'[{width - 1}:0] '}{base};")
        port_names = {name for _, name in self.ports}
        wires = sorted({net for _, _, pins in self.cells for net in pins.values()
                        if net not in port_names and not net.startswith("1'b")})
        for wire in wires:
            lines.append(f"  wire {escape(wire)};")
        for master, name, pins in self.cells:
            joined = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
            lines.append(f"  {master} {escape(name)} ({joined});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    # A SPEF in which every net with a driver has one capacitance and a resistor to each load.
    def spef(self, left_out=()):
        drivers = {}
        loads = {}
        for direction, name in self.ports:
            if direction == "input":
                drivers.setdefault(name, []).append(f"{spef_name(name)}")
            else:
                loads.setdefault(name, []).append(f"{spef_name(name)}")
        kinds = {spef_name(name): ("*P", "I" if direction == "input" else "O") for direction, name in self.ports}
        for master, name, pins in self.cells:
            for pin, net in pins.items():
                node = f"{spef_name(name)}:{pin}"
                driving = pin in OUTPUT_PINS or (master == "region" and port_base(pin) in REGION_OUTPUTS)
                (drivers if driving else loads).setdefault(net, []).append(node)
                kinds[node] = ("*I", "O" if driving else "I")
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
                 '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
                 "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        lines.append("*PORTS")
        for direction, name in self.ports:
            lines.append(f"{spef_name(name)} {'I' if direction == 'input' else 'O'}")
        lines.append("")
        for net in sorted(drivers):
            if net in left_out or net not in loads or net.startswith("1'b"):
                continue
            driver = drivers[net][0]
            lines.append(f"*D_NET {spef_name(net)} 0.002")
            lines.append("*CONN")
            for node in [driver] + loads[net]:
                kind, role = kinds[node]
                lines.append(f"{kind} {node} {role}")
            lines.append("*CAP")
            lines.append(f"1 {driver} 0.002")
            lines.append("*RES")
            for index, node in enumerate(loads[net], 1):
                lines.append(f"{index} {driver} {node} 10")
            lines.append("*END")
            lines.append("")
        return "\n".join(lines) + "\n"


def spef_name(name):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?", name)
    if match:
        return name
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) or name.startswith("1'b"):
        return name
    return "\\" + name + " "


def port_base(name):
    return name.split("[")[0]


def bus_widths(ports):
    result = {}
    order = []
    for direction, name in ports:
        base = port_base(name)
        if base not in result:
            order.append(base)
            result[base] = [direction, 0]
        match = re.search(r"\[(\d+)\]$", name)
        if match:
            result[base][1] = max(result[base][1], int(match.group(1)) + 1)
    return [(result[base][0], base, result[base][1]) for base in order]


# tiny region and top for flat timing and the clock report
def tiny_region(built=True):
    region = Netlist("region")
    for name in ["clk_core", "rst_n", "scan_en", "test_mode", "mirrored", "scan_in"]:
        region.port("input", name)
    for bus in ["hit_inner_data", "nbr_a_in", "ft_in_data", "ctrl_in"]:
        for bit in range(2):
            region.port("input", f"{bus}[{bit}]")
    for bus in ["nbr_b_out", "ft_out_data", "stub_out_data", "ram_inner_din"]:
        for bit in range(2):
            region.port("output", f"{bus}[{bit}]")
    region.port("output", "scan_out")
    clock = "clk_leaf" if built else "clk_core"
    if built:
        region.cell(CLOCK_BUFFER, "clkbuf_0", {"A": "clk_core", "X": "clk_leaf"})
    chain = "scan_in"
    for bit in range(2):
        for kind, source in (("hit", "hit_inner_data"), ("ft", "ft_in_data"), ("ctrl", "ctrl_in")):
            flop = f"u_{kind}.q[{bit}]$_DFF_P_"
            region.cell(FLOP, flop, {"CLK": clock, "D": f"{source}[{bit}]", "SCD": chain, "SCE": "scan_en",
                                     "Q": f"{kind}_q{bit}"})
            chain = f"{kind}_q{bit}"
        region.cell(BUFFER, f"stub_buffer{bit}", {"A": f"hit_q{bit}", "X": f"stub_out_data[{bit}]"})
        region.cell(BUFFER, f"ft_buffer{bit}", {"A": f"ft_q{bit}", "X": f"ft_out_data[{bit}]"})
        region.cell(BUFFER, f"ram_buffer{bit}", {"A": f"ctrl_q{bit}", "X": f"ram_inner_din[{bit}]"})
        region.cell(BUFFER, f"nbr_buffer{bit}", {"A": f"nbr_a_in[{bit}]", "X": f"nbr_b_out[{bit}]"})
    region.cell(BUFFER, "scan_buffer", {"A": chain, "X": "scan_out"})
    return region


def tiny_top():
    top = Netlist("weymouth")
    top.port("input", "clk_core")
    top.port("input", "scan_en")
    for bit in range(2):
        top.port("input", f"in_data[{bit}]")
        top.port("output", f"out_data[{bit}]")
    top.cell(CLOCK_BUFFER, "clkbuf_0", {"A": "clk_core", "X": "clk_top"})
    for bit in range(2):
        top.cell(FLOP, f"u_in.q[{bit}]$_DFF_P_", {"CLK": "clk_top", "D": f"in_data[{bit}]", "SCD": "1'b0",
                                                  "SCE": "scan_en", "Q": f"in_q{bit}"})
        top.cell(FLOP, f"u_out.q[{bit}]$_DFF_P_", {"CLK": "clk_top", "D": f"stub_top{bit}", "SCD": "1'b0",
                                                   "SCE": "scan_en", "Q": f"out_data[{bit}]"})
    for index, name in enumerate(REGIONS):
        pins = {"clk_core": "clk_top", "scan_en": "scan_en", "rst_n": "1'b1", "test_mode": "1'b0",
                "mirrored": "1'b0", "scan_in": "1'b0", "scan_out": f"scan_out{index}"}
        for bit in range(2):
            pins[f"hit_inner_data[{bit}]"] = f"in_q{bit}"
            pins[f"ctrl_in[{bit}]"] = f"in_q{bit}"
            pins[f"nbr_a_in[{bit}]"] = f"in_q{bit}" if index == 0 else f"nbr{index - 1}_{bit}"
            pins[f"nbr_b_out[{bit}]"] = f"nbr{index}_{bit}"
            pins[f"ft_in_data[{bit}]"] = f"in_q{bit}" if index == 0 else f"stub{index - 1}_{bit}"
            pins[f"stub_out_data[{bit}]"] = f"stub{index}_{bit}" if index < 3 else f"stub_top{bit}"
            pins[f"ft_out_data[{bit}]"] = f"ft{index}_{bit}"
            pins[f"ram_inner_din[{bit}]"] = f"ram{index}_{bit}"
        top.cell("region", name, pins)
        for bit in range(2):
            top.cell(FLOP, f"u_ram{index}.q[{bit}]$_DFF_P_", {"CLK": "clk_top", "D": f"ram{index}_{bit}",
                                                            "SCD": "1'b0", "SCE": "scan_en", "Q": f"ram_q{index}_{bit}"})
    for bit in range(2):
        top.cell(FLOP, f"u_nbr.q[{bit}]$_DFF_P_", {"CLK": "clk_top", "D": f"nbr3_{bit}", "SCD": "1'b0",
                                                   "SCE": "scan_en", "Q": f"nbr_q{bit}"})
    return top


# the top as the clock report sees it: regions by their view, eight SRAMs
def tiny_clock_top():
    top = Netlist("weymouth")
    top.port("input", "clk_core")
    top.cell(CLOCK_BUFFER, "clkbuf_0", {"A": "clk_core", "X": "clk_top"})
    top.cell(TIE, "tie", {"LO": "zero"})
    for index in range(2):
        top.cell(FLOP, f"u_reg.q[{index}]$_DFF_P_", {"CLK": "clk_top", "D": "zero", "SCD": "zero", "SCE": "zero",
                                                    "Q": f"q{index}"})
    for layer in ("inner", "outer"):
        for index in range(4):
            top.cell(SRAM, f"u_ram_{layer}{index}.u_sram", {"clk0": "clk_top", "clk1": "clk_top"})
    for name in REGIONS:
        top.cell("region", name, {"clk_core": "clk_top"})
    return top


def region_view(insertion):
    values = ", ".join(f"{insertion + 0.01 * step:.3f}" for step in range(4))
    return f"""library (tiny_region) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.8;
  lu_table_template (insertion_template) {{
    variable_1 : input_net_transition;
    index_1 ("0.01, 0.1, 0.5, 1.5");
  }}
  cell (region) {{
    area : 8000;
    pin (clk_core) {{
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing () {{
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (insertion_template) {{
          values ("{values}");
        }}
        cell_fall (insertion_template) {{
          values ("{values}");
        }}
      }}
      timing () {{
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (insertion_template) {{
          values ("{values}");
        }}
        cell_fall (insertion_template) {{
          values ("{values}");
        }}
      }}
    }}
  }}
}}
"""


def constraints(period, hold_uncertainty, ports):
    inputs = " ".join(name for name in ports["inputs"] if name != "clk_core")
    outputs = " ".join(ports["outputs"])
    text = [f"create_clock -name clk_core -period {period} [get_ports clk_core]",
            "set_case_analysis 0 [get_ports -quiet scan_en]",
            "set_clock_uncertainty -setup 0.1 [all_clocks]",
            f"set_clock_uncertainty -hold {hold_uncertainty} [all_clocks]"]
    if inputs:
        text += [f"set_input_delay -clock clk_core -max 0.5 [get_ports {{{inputs}}}]",
                 f"set_input_delay -clock clk_core -min 1.0 [get_ports {{{inputs}}}]"]
    if outputs:
        text += [f"set_output_delay -clock clk_core -max 0.5 [get_ports {{{outputs}}}]",
                 f"set_output_delay -clock clk_core -min 0.0 [get_ports {{{outputs}}}]"]
    return "\n".join(text) + "\n"


def port_lists(netlist):
    return {"inputs": [name for direction, name in netlist.ports if direction == "input"],
            "outputs": [name for direction, name in netlist.ports if direction == "output"]}


def write_timing_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    region = tiny_region()
    top = tiny_top()
    (folder / "region.v").write_text(region.verilog())
    (folder / "region.spef").write_text(region.spef())
    (folder / "region_unbuilt.v").write_text(tiny_region(built=False).verilog())
    (folder / "region_unbuilt.spef").write_text(tiny_region(built=False).spef())
    (folder / "weymouth.v").write_text(top.verilog())
    (folder / "weymouth.spef").write_text(top.spef())
    (folder / "weymouth_short.spef").write_text(top.spef(left_out=("in_q0",)))
    (folder / "top.sdc").write_text(constraints(10.0, 0.05, port_lists(top)))
    (folder / "top_tight.sdc").write_text(constraints(0.3, 0.05, port_lists(top)))
    (folder / "top_hold.sdc").write_text(constraints(10.0, 3.0, port_lists(top)))
    (folder / "region.sdc").write_text(constraints(10.0, 0.05, port_lists(region)))
    clock_top = tiny_clock_top()
    (folder / "clock_top.v").write_text(clock_top.verilog())
    (folder / "clock_top.spef").write_text(clock_top.spef())
    (folder / "clock_top.sdc").write_text(constraints(10.0, 0.05, {"inputs": [], "outputs": []}))
    (folder / "region_view.lib").write_text(region_view(0.0))
    (folder / "region_view_late.lib").write_text(region_view(2.0))


# A stand-in top for the scan bench, with the real ports and 20 chains of two flip-flops each.
# The broken copy leaves one chain's second flip-flop without its scan input.
TOP_PORTS = [("input", "clk_core", 0), ("input", "rst_core_n", 0), ("input", "clk_reg", 0), ("input", "rst_reg_n", 0),
             ("input", "hit_inner_valid", 12), ("input", "hit_inner_data", 192), ("input", "hit_outer_valid", 12),
             ("input", "hit_outer_data", 192), ("output", "stub_valid", 4), ("output", "stub_first", 0),
             ("output", "stub_data", 80), ("output", "l1_valid", 0), ("output", "l1_last", 0),
             ("output", "l1_data", 32), ("input", "l1_ready", 0), ("input", "fcmd_valid", 0),
             ("input", "fcmd_code", 4), ("input", "fcmd_phase0", 0), ("input", "reg_req", 0),
             ("input", "reg_write", 0), ("input", "reg_addr", 8), ("input", "reg_wdata", 16),
             ("output", "reg_ack", 0), ("output", "reg_rdata", 16), ("input", "scan_en", 0),
             ("input", "test_mode", 0), ("input", "scan_in", 20), ("output", "scan_out", 20)]
SCAN_CHAIN_FLOPS = 2
BROKEN_CHAIN = 5


def scan_top(broken):
    lines = [f"module weymouth ({', '.join(name for _, name, _ in TOP_PORTS)});"]
    for direction, name, width in TOP_PORTS:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    for chain in range(20):
        clock = "clk_reg" if chain == 19 else "clk_core"
        source = f"scan_in[{chain}]"
        for flop in range(SCAN_CHAIN_FLOPS):
            output = f"chain{chain}_q{flop}"
            lines.append(f"  wire {output};")
            scan_input = "1'b0" if broken and chain == BROKEN_CHAIN and flop == 1 else source
            lines.append(f"  {FLOP} \\u_chain{chain}.q[{flop}]$_DFF_P_  (.CLK({clock}), .D(1'b0), "
                         f".SCD({scan_input}), .SCE(scan_en), .Q({output}));")
            source = output
        lines.append(f"  {BUFFER} scan_buffer{chain} (.A({source}), .X(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_scan_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "weymouth.v").write_text(scan_top(False))
    (folder / "weymouth_broken.v").write_text(scan_top(True))
    right = [f"+chain_length_{chain}={SCAN_CHAIN_FLOPS} +chain_inverted_{chain}=0" for chain in range(20)]
    (folder / "chains.txt").write_text("\n".join(right) + "\n")
    short = list(right)
    short[7] = f"+chain_length_7={SCAN_CHAIN_FLOPS + 1} +chain_inverted_7=0"
    (folder / "chains_long.txt").write_text("\n".join(short) + "\n")
    flipped = list(right)
    flipped[9] = f"+chain_length_9={SCAN_CHAIN_FLOPS} +chain_inverted_9=1"
    (folder / "chains_flipped.txt").write_text("\n".join(flipped) + "\n")


# layouts for the bus plan, utilization and scan chain scripts
REGION_WIDTH = 100.0
REGION_HEIGHT = 80.0
CHANNEL = 30.0
REGION_PINS = ([(f"hit_inner_data[{bit}]", "INPUT") for bit in range(2)]
               + [(f"nbr_a_in[{bit}]", "INPUT") for bit in range(2)]
               + [(f"nbr_b_out[{bit}]", "OUTPUT") for bit in range(2)]
               + [(f"stub_out_data[{bit}]", "OUTPUT") for bit in range(2)]
               + [(f"scan_in[{bit}]", "INPUT") for bit in range(4)]
               + [(f"scan_out[{bit}]", "OUTPUT") for bit in range(4)])


def region_lef():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "MACRO region", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {REGION_WIDTH} BY {REGION_HEIGHT} ;"]
    for index, (name, direction) in enumerate(REGION_PINS):
        x = 2.0 + 4.0 * index
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER met2 ;", f"        RECT {x:.2f} {REGION_HEIGHT - 1:.2f} {x + 0.14:.2f} {REGION_HEIGHT:.2f} ;",
                  "    END", f"  END {name}"]
    lines += ["END region", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "$" in name or "." in name else name


class Layout:
    def __init__(self, design, width, height):
        self.design = design
        self.width = width
        self.height = height
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = []

    def text(self, cut=False):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {int(self.width * 1000)} {int(self.height * 1000)} ) ;"]
        for index, (y, count) in enumerate(self.rows):
            lines.append(f"ROW ROW_{index} unithd 4600 {int(y * 1000)} {'N' if index % 2 == 0 else 'FS'} "
                         f"DO {count} BY 1 STEP 460 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y in self.components:
            lines.append(f"    - {def_name(name)} {master} + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, direction, x, y in self.pins:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER met2 ( -70 0 ) ( 70 1000 ) + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, pins, routing in self.nets:
            joined = " ".join(f"( {'PIN' if owner == 'PIN' else def_name(owner)} {pin} )" for owner, pin in pins)
            lines.append(f"    - {def_name(name)} {joined} + USE SIGNAL" + ("" if routing else " ;"))
            for index, statement in enumerate(routing):
                lead = "      + ROUTED" if index == 0 else "      NEW"
                lines.append(f"{lead} {statement}" + (" ;" if index == len(routing) - 1 else ""))
        lines.append("END NETS")
        if not cut:
            lines.append("END DESIGN")
        else:
            lines = lines[:len(lines) // 2]
        return "\n".join(lines) + "\n"


def wire(layer, x1, y1, x2, y2):
    return f"{layer} ( {int(x1 * 1000)} {int(y1 * 1000)} ) ( {int(x2 * 1000)} {int(y2 * 1000)} )"


def region_x(index, gap=CHANNEL):
    return 10.0 + index * (REGION_WIDTH + CHANNEL) + (gap - CHANNEL if index >= 2 else 0.0)


def top_layout(gap=CHANNEL, drop_wire=False, high_wire=False, routed=True, fork=False, broken=False):
    layout = Layout("weymouth", 600.0, 300.0)
    for index, name in enumerate(REGIONS):
        layout.components.append((name, "region", region_x(index, gap), 20.0))
    y_top = 20.0 + REGION_HEIGHT

    # hit link through port buffers
    for bit in range(2):
        x = region_x(0) + 2.0 + 4.0 * bit
        layout.pins.append((f"hit_inner_data[{bit}]", "INPUT", x, 0.0))
        layout.components.append((f"port_buffer{bit}", BUFFER, x, 5.0))
        layout.nets.append((f"hit_inner_data[{bit}]", [("PIN", f"hit_inner_data[{bit}]"), (f"port_buffer{bit}", "A")],
                            [wire("met2", x, 0.0, x, 5.0)] if routed else []))
        layout.nets.append((f"port_net{bit}", [(f"port_buffer{bit}", "X"), ("u_region0", f"hit_inner_data[{bit}]")],
                            [wire("met2", x, 5.0, x, 20.0)] if routed else []))

    # boundary bus across the first channel
    for bit in range(2):
        y = 40.0 + 4.0 * bit
        pins = [("u_region0", f"nbr_b_out[{bit}]")]
        if not (drop_wire and bit == 1):
            pins.append(("u_region1", f"nbr_a_in[{bit}]"))
        layer = "met5" if high_wire and bit == 0 else "met3"
        layout.nets.append((f"nbr0_{bit}", pins,
                            [wire(layer, region_x(0) + REGION_WIDTH, y, region_x(1), y)] if routed else []))

    # stubs of u_region1 through their station to the concentrator's logic
    for bit in range(2):
        x = region_x(1) + REGION_WIDTH - 10.0 + 4.0 * bit
        station = f"u_stub_station1.out_data[{bit}]$_DFF_PP0_"
        logic = f"_10{bit}_"
        layout.components.append((station, FLOP, x, y_top + 20.0))
        layout.components.append((logic, NAND, x, y_top + 120.0))
        layout.nets.append((f"stub1_{bit}", [("u_region1", f"stub_out_data[{bit}]"), (station, "D")],
                            [wire("met2", x, y_top, x, y_top + 20.0)] if routed else []))
        layout.nets.append((f"u_stub_station1.out_data[{bit}]", [(station, "Q"), (logic, "A")],
                            [wire("met3", x, y_top + 20.0, x + 5.0, y_top + 20.0) + " M3M4_PR",
                             wire("met4", x + 5.0, y_top + 20.0, x + 5.0, y_top + 120.0)] if routed else []))

    # scan chains: four through each region, four through two top flip-flops each
    for chain in range(20):
        x = 5.0 + 25.0 * chain
        layout.pins.append((f"scan_in[{chain}]", "INPUT", x, 300.0))
        layout.pins.append((f"scan_out[{chain}]", "OUTPUT", x + 10.0, 300.0))
        if chain < 16:
            region, bit = REGIONS[chain // 4], chain % 4
            layout.nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (region, f"scan_in[{bit}]")], []))
            layout.nets.append((f"scan_out[{chain}]", [(region, f"scan_out[{bit}]"), ("PIN", f"scan_out[{chain}]")], []))
            continue
        first, second = f"u_top_chain{chain}.q[0]$_DFF_P_", f"u_top_chain{chain}.q[1]$_DFF_P_"
        layout.components.append((first, FLOP, x, 250.0))
        layout.components.append((second, FLOP, x, 260.0))
        layout.components.append((f"scan_buffer{chain}", BUFFER, x, 270.0))
        second_scan = [(second, "SCD")] if not (broken and chain == 17) else []
        forked = [(f"u_top_chain{chain + 1}.q[0]$_DFF_P_", "SCD")] if fork and chain == 18 else []
        layout.nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (first, "SCD")], []))
        layout.nets.append((f"chain{chain}_q0", [(first, "Q")] + second_scan + forked, []))
        layout.nets.append((f"chain{chain}_q1", [(second, "Q"), (f"scan_buffer{chain}", "A")], []))
        layout.nets.append((f"scan_out[{chain}]", [(f"scan_buffer{chain}", "X"), ("PIN", f"scan_out[{chain}]")], []))
    return layout


def region_layout(rows=6, sites=84):
    layout = Layout("region", REGION_WIDTH, REGION_HEIGHT)
    layout.rows = [(5.44 + 2.72 * index, sites) for index in range(rows)]
    for chain in range(4):
        layout.pins.append((f"scan_in[{chain}]", "INPUT", 10.0 + 20.0 * chain, REGION_HEIGHT))
        layout.pins.append((f"scan_out[{chain}]", "OUTPUT", 15.0 + 20.0 * chain, REGION_HEIGHT))
        source = ("PIN", f"scan_in[{chain}]")
        for flop in range(3):
            name = f"u_chain{chain}.q[{flop}]$_DFF_P_"
            layout.components.append((name, FLOP, 4.6 + 10.12 * (chain * 3 + flop) % 80, 5.44 + 2.72 * (flop % rows)))
            net = f"scan_in[{chain}]" if flop == 0 else f"chain{chain}_q{flop - 1}"
            layout.nets.append((net, [source, (name, "SCD")], []))
            source = (name, "Q")
        layout.nets.append((f"scan_out[{chain}]", [source, ("PIN", f"scan_out[{chain}]")], []))
    return layout


PLAN_HEADER = "bus,width,source,sink,layers,stations,crossed,route,planned_um,routed_um"
PLAN_ROWS = [
    "hit_inner_0,2,port:hit_inner_data[1:0],u_region0:hit_inner_data[1:0],met2,,,south margin,20,",
    "nbr_0b_1a,2,u_region0:nbr_b_out[1:0],u_region1:nbr_a_in[1:0],met3,,,region channel,30,",
    'stub_1,2,u_region1:stub_out_*,u_concentrator,met2 met3 met4,u_stub_station1,,"corridor 1",120,',
]


def net_slacks(layout, worst=None):
    lines = ["# net setup_ns hold_ns"]
    for name, _, _ in layout.nets:
        setup = -0.1 if name == worst else 1.0
        lines.append(f"{name} {setup:.3f} 0.500")
    return "\n".join(lines) + "\n"


def write_layout_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "region.lef").write_text(region_lef())
    (folder / "plan.csv").write_text("\n".join([PLAN_HEADER] + PLAN_ROWS) + "\n")
    good = top_layout()
    (folder / "top.def").write_text(good.text())
    (folder / "top_cut.def").write_text(good.text(cut=True))
    (folder / "top_missing_wire.def").write_text(top_layout(drop_wire=True).text())
    (folder / "top_met5.def").write_text(top_layout(high_wire=True).text())
    (folder / "top_placed.def").write_text(top_layout(routed=False).text())
    (folder / "top_wide_channel.def").write_text(top_layout(gap=40.0).text())
    (folder / "top_pitch_channel.def").write_text(top_layout(gap=30.36).text())
    (folder / "top_broken_chain.def").write_text(top_layout(broken=True).text())
    (folder / "top_forked_chain.def").write_text(top_layout(fork=True).text())
    (folder / "slack.txt").write_text(net_slacks(good))
    (folder / "slack_negative.txt").write_text(net_slacks(good, worst="u_stub_station1.out_data[0]"))
    short = [line for line in net_slacks(good).splitlines() if not line.startswith("nbr0_1 ")]
    (folder / "slack_short.txt").write_text("\n".join(short) + "\n")
    region = region_layout()
    (folder / "region.def").write_text(region.text())
    (folder / "region_full.def").write_text(region_layout(rows=4).text())
    (folder / "region_dense.def").write_text(region_layout(sites=80).text())
    (folder / "region_sparse.def").write_text(region_layout(sites=88).text())
    (folder / "region_cut.def").write_text(region.text(cut=True))


# workload logs for the figure check
LOG_TAIL = ["FIGURE hits_per_crossing 40", "FIGURE slots 5", "FIGURE hit_to_stub_cycles {hit}",
            "FIGURE latency_spread_cycles {spread}", "FIGURE cycles 2711", "{verdict}",
            "- tb/weymouth_tb.sv:1898: Verilog $finish"]


def write_figure_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    cases = {"good": (14, 0, "BENCH PASS"), "slow": (17, 0, "BENCH PASS"), "spread": (14, 1, "BENCH PASS"),
             "failed": (14, 0, "BENCH FAIL")}
    for name, (hit, spread, verdict) in cases.items():
        lines = [line.format(hit=hit, spread=spread, verdict=verdict) for line in LOG_TAIL]
        (folder / f"{name}.log").write_text("\n".join(lines) + "\n")
    lines = [line.format(hit=14, spread=0, verdict="BENCH PASS") for line in LOG_TAIL if "hit_to_stub" not in line]
    (folder / "no_figure.log").write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 2:
        print("usage: signoff_cases.py FOLDER")
        return 2
    folder = Path(sys.argv[1])
    write_timing_cases(folder / "timing")
    write_scan_cases(folder / "scan")
    write_layout_cases(folder / "layout")
    write_figure_cases(folder / "figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
