#!/usr/bin/env python3
"""Small region and top layouts for the floorplan check, one good and many with a single fault."""

import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL = "sky130_fd_sc_hd__"


# layout model and writers

def north(layout, x):
    return {"layer": "met2", "location": (x, layout["die"][3] - 500), "shape": (-70, -500, 70, 500)}


def south(layout, x):
    return {"layer": "met2", "location": (x, layout["die"][1] + 500), "shape": (-70, -500, 70, 500)}


def west(layout, y):
    return {"layer": "met3", "location": (layout["die"][0] + 500, y), "shape": (-500, -150, 500, 150)}


def east(layout, y):
    return {"layer": "met3", "location": (layout["die"][2] - 500, y), "shape": (-500, -150, 500, 150)}


def write_def(layout, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {layout['design']} ;",
             "UNITS DISTANCE MICRONS 1000 ;"]
    die = layout["die"]
    lines.append(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;")
    for name, x, y, orient, sites in layout["rows"]:
        lines.append(f"ROW {name} unithd {x} {y} {orient} DO {sites} BY 1 STEP 460 0 ;")

    lines.append(f"COMPONENTS {len(layout['components'])} ;")
    for name, part in layout["components"].items():
        text = f"    - {name} {part['master']}"
        if part.get("location"):
            text += f" + {part.get('status', 'PLACED')} ( {part['location'][0]} {part['location'][1]} ) {part['orient']}"
        if part.get("halo"):
            text += " + HALO " + " ".join(str(value) for value in part["halo"])
        lines.append(text + " ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(layout['pins'])} ;")
    for name, pin in layout["pins"].items():
        shape = " ".join(str(value) for value in pin["shape"][:2]) + " ) ( " + " ".join(str(value) for value in pin["shape"][2:])
        text = (f"    - {name} + NET {name} + DIRECTION {pin.get('direction', 'INPUT')} + USE {pin.get('use', 'SIGNAL')}\n"
                f"      + PORT\n        + LAYER {pin['layer']} ( {shape} )")
        if pin.get("location"):
            text += f"\n        + FIXED ( {pin['location'][0]} {pin['location'][1]} ) N"
        lines.append(text + " ;")
    lines.append("END PINS")

    if layout["blockages"]:
        lines.append(f"BLOCKAGES {len(layout['blockages'])} ;")
        for soft, (x1, y1, x2, y2) in layout["blockages"]:
            lines.append(f"    - PLACEMENT{' + SOFT' if soft else ''} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
        lines.append("END BLOCKAGES")

    lines.append(f"SPECIALNETS {len(layout['special'])} ;")
    for name, routing in layout["special"].items():
        lines.append(f"    - {name} ( * {'VPWR' if name == 'VDD' else 'VGND'} ) + USE {'POWER' if name == 'VDD' else 'GROUND'}")
        lines.append(f"      + ROUTED {routing} ;")
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(layout['nets'])} ;")
    for name, net in layout["nets"].items():
        text = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in net["connections"])
        if net.get("routing"):
            text += f"\n      + ROUTED {net['routing']}"
        lines.append(text + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def write_lef(macros, path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for name, macro in macros.items():
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", f"  SIZE {macro['size'][0]} BY {macro['size'][1]} ;"]
        for pin, (layer, rect, use) in macro["pins"].items():
            lines += [f"  PIN {pin}", "    DIRECTION INPUT ;", f"    USE {use} ;", "    PORT",
                      f"      LAYER {layer} ;", "        RECT " + " ".join(f"{value:.3f}" for value in rect) + " ;",
                      "    END", f"  END {pin}"]
        lines.append("  OBS")
        for layer in macro["obs"]:
            lines.append(f"    LAYER {layer} ;")
            lines.append(f"      RECT 0 0 {macro['size'][0]} {macro['size'][1]} ;")
        lines += ["  END", f"END {name}"]
    lines.append("END LIBRARY")
    Path(path).write_text("\n".join(lines) + "\n")


# the good region: four one-flop chains, one bit of every port

def region_layout():
    layout = {"design": "region", "die": (0, 0, 55200, 21760), "blockages": [], "components": {}, "pins": {},
              "nets": {}}
    layout["rows"] = [(f"ROW_{row}", 4600, 5440 + 2720 * row, "N" if row % 2 == 0 else "FS", 100) for row in range(4)]
    parts = layout["components"]
    for row in range(4):
        y = 5440 + 2720 * row
        orient = "N" if row % 2 == 0 else "FS"
        parts[f"TAP_{row}_0"] = {"master": CELL + "tapvpwrvgnd_1", "status": "FIXED", "location": (4600, y), "orient": orient}
        parts[f"TAP_{row}_1"] = {"master": CELL + "tapvpwrvgnd_1", "status": "FIXED", "location": (50140, y), "orient": orient}
        parts[f"flop{row}"] = {"master": CELL + "sdfxtp_1", "location": (6900, y), "orient": orient}
    parts["gate"] = {"master": CELL + "sdlclkp_1", "location": (18400, 5440), "orient": "N"}
    parts["enable_buffer"] = {"master": CELL + "buf_2", "location": (18400, 8160), "orient": "FS"}
    for index in range(7):
        parts[f"decap{index}"] = {"master": CELL + "decap_12", "location": (27600 + 5520 * (index % 4), 5440 + 2720 * (index // 4)),
                                  "orient": "N" if index < 4 else "FS"}

    pins = layout["pins"]
    pins["ft_in_valid[0]"] = north(layout, 2070)
    pins["ft_in_data[0]"] = north(layout, 2990)
    middle = ["ram_outer_din[0]", "ram_outer_addr[0]", "ram_outer_csb", "ram_outer_web", "ram_inner_din[0]",
              "ram_inner_addr[0]", "ram_inner_csb", "ram_inner_web", "ctrl_in[0]", "mirrored", "clk_core", "rst_n",
              "scan_en", "test_mode"] + [f"scan_in[{k}]" for k in range(4)] + [f"scan_out[{k}]" for k in range(4)] \
        + ["zero_tot_count[0]"]
    for index, name in enumerate(middle):
        pins[name] = north(layout, 15410 + 920 * index)
    for index, name in enumerate(["ft_out_valid[0]", "ft_out_data[0]", "stub_out_valid[0]", "stub_out_data[0]"]):
        pins[name] = north(layout, 45310 + 1840 * index)
    for index, name in enumerate(["hit_inner_valid[0]", "hit_inner_data[0]"]):
        pins[name] = south(layout, 10350 + 920 * index)
    for index, name in enumerate(["hit_outer_valid[0]", "hit_outer_data[0]"]):
        pins[name] = south(layout, 25070 + 920 * index)
    pins["nbr_a_in[0]"] = west(layout, 8160)
    pins["nbr_a_out[0]"] = west(layout, 8840)
    pins["nbr_b_out[0]"] = east(layout, 8160)
    pins["nbr_b_in[0]"] = east(layout, 8840)

    nets = layout["nets"]
    for chain in range(4):
        nets[f"scan_in[{chain}]"] = {"connections": [("PIN", f"scan_in[{chain}]"), (f"flop{chain}", "SCD")]}
        nets[f"scan_out[{chain}]"] = {"connections": [(f"flop{chain}", "Q"), ("PIN", f"scan_out[{chain}]")]}
    nets["scan_en"] = {"connections": [("PIN", "scan_en"), ("enable_buffer", "A")]}
    nets["scan_enable"] = {"connections": [("enable_buffer", "X"), ("gate", "SCE")]
                           + [(f"flop{k}", "SCE") for k in range(4)]}
    nets["clk_core"] = {"connections": [("PIN", "clk_core"), ("gate", "CLK")],
                        "routing": "met2 ( 25530 21260 ) ( 25530 6800 ) NEW met1 ( 25530 6800 ) ( 20000 6800 )"}
    nets["gated_clock"] = {"connections": [("gate", "GCLK")] + [(f"flop{k}", "CLK") for k in range(4)]}
    layout["special"] = {"VDD": "met1 480 + SHAPE FOLLOWPIN ( 4600 8160 ) ( 50600 8160 ) "
                                "NEW met4 1600 + SHAPE STRIPE ( 30000 5440 ) ( 30000 16320 )",
                         "VSS": "met1 480 + SHAPE FOLLOWPIN ( 4600 5440 ) ( 50600 5440 )"}
    return layout


def abstract_of(layout):
    die = layout["die"]
    pins = {}
    for name, pin in layout["pins"].items():
        x, y = pin["location"]
        shape = pin["shape"]
        rect = tuple(value / 1000 for value in (x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
        pins[name] = (pin["layer"], rect, "SIGNAL")
    return {"region": {"size": ((die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000), "pins": pins,
                       "obs": ["met1", "met2", "met3", "met4"]}}


def sram_macros(flipped=False):
    rect = (5.0, 13.94, 5.38, 15.0) if flipped else (5.0, 0.0, 5.38, 1.06)
    return {SRAM: {"size": (40.0, 15.0), "pins": {"din0[0]": ("met4", rect, "SIGNAL")}, "obs": ["met1", "met2", "met3", "met4"]}}


# the good top: regions R0 R0 MY MY, two SRAMs over each

def top_layout(flipped=False):
    layout = {"design": "weymouth", "die": (0, 0, 370800, 239200), "rows": [], "blockages": [], "components": {},
              "pins": {}, "nets": {}}
    parts = layout["components"]
    region_width = 55200
    for r in range(4):
        x = 30000 + r * (region_width + 30000)
        mirrored = r >= 2
        parts[f"u_region{r}"] = {"master": "region", "status": "FIXED", "location": (x, 20000),
                                 "orient": "FN" if mirrored else "N", "halo": (10000, 10000, 10000, 10000)}
        sram_x = x + region_width - 5000 - 40000 if mirrored else x + 5000
        orient = {(False, False): "N", (True, False): "FN", (False, True): "FS", (True, True): "S"}[(mirrored, flipped)]
        for layer, y in (("inner", 81760), ("outer", 126760)):
            parts[f"u_ram_{layer}{r}.u_sram"] = {"master": SRAM, "status": "FIXED", "location": (sram_x, y),
                                                 "orient": orient, "halo": (10000, 10000, 10000, 10000)}
    parts["u_concentrator.buffer"] = {"master": CELL + "buf_2", "location": (180000, 200000), "orient": "N"}

    pins = layout["pins"]
    for r in range(4):
        x = 30000 + r * (region_width + 30000)
        for offset, name in ((10000, f"hit_inner_valid[{3 * r}]"), (11000, f"hit_inner_data[{48 * r}]"),
                             (20000, f"hit_outer_valid[{3 * r}]"), (21000, f"hit_outer_data[{48 * r}]")):
            pins[name] = south(layout, x + offset)
    for index, name in enumerate(["stub_valid[0]", "stub_first", "stub_data[0]", "l1_valid", "l1_last", "l1_data[0]",
                                  "l1_ready", "clk_core", "rst_core_n", "scan_en", "test_mode", "scan_in[0]",
                                  "scan_out[0]"]):
        pins[name] = north(layout, 175000 + 1000 * index)
    for index, name in enumerate(["fcmd_valid", "fcmd_code[0]", "fcmd_phase0", "reg_req", "reg_write", "reg_addr[0]",
                                  "reg_wdata[0]", "reg_ack", "reg_rdata[0]", "clk_reg", "rst_reg_n"]):
        pins[name] = east(layout, 160000 + 2000 * index)
    pins["VDD"] = {"layer": "met5", "location": (185000, 220000), "shape": (-800, -10000, 800, 10000), "use": "POWER",
                   "direction": "INOUT"}

    layout["nets"]["clk_core"] = {"connections": [("PIN", "clk_core"), ("u_concentrator.buffer", "A")],
                                  "routing": "met2 ( 182000 238700 ) ( 182000 201000 ) NEW met1 ( 182000 201000 ) ( 180500 201000 )"}
    layout["special"] = {"VDD": "met5 1600 + SHAPE STRIPE ( 0 220000 ) ( 370800 220000 )",
                         "VSS": "met4 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 239200 )"}
    return layout


def move_component(layout, name, dx, dy):
    part = layout["components"][name]
    part["location"] = (part["location"][0] + dx, part["location"][1] + dy)


# cases: name, stage, change, and the expected line or PASS

def region_cases():
    def drop_decaps(layout, files):
        for index in range(7):
            del layout["components"][f"decap{index}"]

    def unplace(layout, files):
        layout["components"]["decap3"]["location"] = None

    def pin_to(name, side, where):
        def change(layout, files):
            layout["pins"][name].update(side(layout, where))
        return change

    def pin_layer(name, layer):
        def change(layout, files):
            layout["pins"][name]["layer"] = layer
        return change

    def routing(net, text):
        def change(layout, files):
            layout["nets"][net]["routing"] = text
        return change

    def special(layout, files):
        layout["special"]["VSS"] += " NEW met5 1600 + SHAPE STRIPE ( 40000 5440 ) ( 40000 16320 )"

    def settings(text):
        def change(layout, files):
            files["settings"] = text
        return change

    def no_layers(layout, files):
        files["routing"] = False

    def inverter(layout, files):
        layout["components"]["enable_buffer"]["master"] = CELL + "inv_2"
        layout["nets"]["scan_enable"]["connections"][0] = ("enable_buffer", "Y")

    def master(name, cell):
        def change(layout, files):
            layout["components"][name]["master"] = CELL + cell
        return change

    def connections(net, items):
        def change(layout, files):
            layout["nets"][net]["connections"] = items
        return change

    def unstitch(layout, files):
        for chain in range(4):
            layout["nets"][f"scan_in[{chain}]"]["connections"] = [("PIN", f"scan_in[{chain}]")]

    def drop_pin(layout, files):
        del layout["pins"]["zero_tot_count[0]"]
        files["abstract_drop"] = "zero_tot_count[0]"

    def extra_pin(layout, files):
        layout["pins"]["debug_out"] = north(layout, 38000)

    def unplace_pin(layout, files):
        layout["pins"]["mirrored"]["location"] = None

    def truncate(layout, files):
        files["truncate"] = True

    def unknown_master(layout, files):
        layout["components"]["decap0"]["master"] = CELL + "no_such_cell_1"

    def missing_def(layout, files):
        files["missing_def"] = True

    def abstract_size(layout, files):
        files["abstract_size"] = (55.2, 24.48)

    def abstract_met5(layout, files):
        files["abstract_obs"] = ["met1", "met2", "met3", "met4", "met5"]

    good_settings = "set target_utilization 0.50\nset signal_layers met1-met4\nset clock_layers met3-met4\n"
    chains_swapped = [("flop3", "Q"), ("PIN", "scan_out[2]")]
    return [
        ("region_good", "place", None, "PASS"),
        ("region_good_floorplan", "floorplan", None, "PASS"),
        ("region_utilization_low", "place", drop_decaps, "FAIL utilization 2"),
        ("region_cell_unplaced", "place", unplace, "FAIL utilization: cell decap3 is not placed"),
        ("region_hit_pin_north", "place", pin_to("hit_inner_data[0]", north, 30000),
         "FAIL hit links: pin hit_inner_data[0] is on the north edge, planned south"),
        ("region_nbr_a_east", "place", pin_to("nbr_a_in[0]", east, 12000),
         "FAIL side-A boundary buses: pin nbr_a_in[0] is on the east edge, planned west"),
        ("region_nbr_b_west", "place", pin_to("nbr_b_in[0]", west, 12000),
         "FAIL side-B boundary buses: pin nbr_b_in[0] is on the west edge, planned east"),
        ("region_ft_in_side_b", "place", pin_to("ft_in_data[0]", north, 43470),
         "FAIL feedthrough input: pin ft_in_data[0] at x 43.47 um is not in the side-A quarter"),
        ("region_stub_out_side_a", "place", pin_to("stub_out_data[0]", north, 5750),
         "FAIL feedthrough and stub outputs: pin stub_out_data[0] at x 5.75 um is not in the side-B quarter"),
        ("region_ctrl_south", "place", pin_to("ctrl_in[0]", south, 40000),
         "FAIL control bus: pin ctrl_in[0] is on the south edge, planned north"),
        ("region_ram_west", "place", pin_to("ram_outer_din[0]", west, 14000),
         "FAIL SRAM write ports: pin ram_outer_din[0] is on the west edge, planned north"),
        ("region_clock_east", "place", pin_to("clk_core", east, 14000),
         "FAIL clock, reset, scan and counter: pin clk_core is on the east edge, planned north"),
        ("region_nbr_height", "place", pin_to("nbr_b_out[0]", east, 8840 + 680 * 4),
         "FAIL boundary heights: nbr_a_in[0] at y 8.160 um, nbr_b_out[0] at y 11.560 um"),
        ("region_pin_met5", "place", pin_layer("scan_en", "met5"), "FAIL signal pin scan_en is on met5"),
        ("region_pin_li1", "place", pin_layer("rst_n", "li1"), "FAIL signal pin rst_n is on li1"),
        ("region_wire_met5", "place", routing("clk_core", "met5 ( 25530 21260 ) ( 25530 6800 )"),
         "FAIL net clk_core is routed on met5"),
        ("region_via_met5", "place", routing("clk_core", "met4 ( 25530 21260 ) M4M5_PR ( 25530 6800 )"),
         "FAIL net clk_core uses via M4M5_PR above met4"),
        ("region_supply_met5", "place", special, "FAIL supply wiring on met5, above met4"),
        ("region_settings_met5", "place", settings(good_settings.replace("met1-met4", "met1-met5")),
         "routes signal nets on met1-met5, within met1 to met4"),
        ("region_settings_no_layers", "place", no_layers, "FAIL routing layers: no script in"),
        ("region_settings_no_target", "place", settings(good_settings.replace("set target_utilization 0.50\n", "")),
         "FAIL utilization: the flow settings give no target_utilization"),
        ("region_plain_flop", "place", master("flop1", "dfxtp_1"),
         "FAIL scan: flop1 (sky130_fd_sc_hd__dfxtp_1) is not a scan flip-flop"),
        ("region_chain_broken", "place", connections("scan_out[1]", [("PIN", "scan_out[1]")]),
         "FAIL scan: chain 1 from scan_in[1] to scan_out[1], breaks after 1 flip-flops"),
        ("region_chain_fork", "place", connections("scan_in[2]", [("PIN", "scan_in[2]"), ("flop2", "SCD"), ("flop3", "SCD")]),
         "FAIL scan: chain 2 from scan_in[2] to scan_out[2], forks after 0 flip-flops"),
        ("region_chain_wrong_end", "place", connections("scan_out[3]", chains_swapped),
         "FAIL scan: chain 3 from scan_in[3] to scan_out[3], ends after 1 flip-flops at scan_out[2]"),
        ("region_unstitched", "place", unstitch, "FAIL scan: unstitched"),
        ("region_sce_open", "place", connections("scan_enable", [("enable_buffer", "X"), ("gate", "SCE"), ("flop0", "SCE"),
                                                                 ("flop1", "SCE"), ("flop2", "SCE")]),
         "FAIL scan: SCE of flop3 is not driven from scan_en"),
        ("region_sce_inverted", "place", inverter, "FAIL scan: SCE of flop0 is scan_en inverted"),
        ("region_pin_name_wrong", "place", master("enable_buffer", "inv_2"),
         "FAIL netlist: net scan_enable names pin enable_buffer/X, which sky130_fd_sc_hd__inv_2 does not have"),
        ("region_port_missing", "place", drop_pin, "FAIL ports: zero_tot_count has no pin"),
        ("region_pin_unknown", "place", extra_pin, "FAIL pin debug_out has no place in the pin plan"),
        ("region_pin_unplaced", "place", unplace_pin, "FAIL pin mirrored is not placed"),
        ("region_def_truncated", "place", truncate, "layout.def: the file ends early"),
        ("region_def_missing", "place", missing_def, "layout.def: No such file or directory"),
        ("region_master_unknown", "place", unknown_master, "FAIL cannot read: "),
        ("region_abstract_size", "place", abstract_size, "FAIL abstract region: 55.2 x 24.48 um, the DEF's die"),
        ("region_abstract_met5", "place", abstract_met5, "FAIL abstract: obstruction on met5, above met4"),
    ], good_settings


def top_cases():
    def die_height(height):
        def change(layout, files):
            layout["die"] = (0, 0, 370800, height)
        return change

    def orient(name, value):
        def change(layout, files):
            layout["components"][name]["orient"] = value
        return change

    def move(names, dx, dy):
        def change(layout, files):
            for name in names:
                move_component(layout, name, dx, dy)
        return change

    def halo(name, value):
        def change(layout, files):
            layout["components"][name]["halo"] = value
        return change

    def halo_by_blockages(layout, files):
        layout["components"]["u_region0"]["halo"] = None
        x, y = layout["components"]["u_region0"]["location"]
        x2, y2 = x + 55200, y + 21760
        layout["blockages"] += [(False, (x - 10000, y - 10000, x, y2 + 10000)), (False, (x2, y - 10000, x2 + 10000, y2 + 10000)),
                                (False, (x, y - 10000, x2, y)), (False, (x, y2, x2, y2 + 10000))]

    def soft_blockages_only(layout, files):
        halo_by_blockages(layout, files)
        layout["blockages"] = [(True, rect) for _, rect in layout["blockages"]]

    def cell_at(x, y):
        def change(layout, files):
            layout["components"]["u_concentrator.buffer"]["location"] = (x, y)
        return change

    def pin_to(name, side, where):
        def change(layout, files):
            layout["pins"][name].update(side(layout, where))
        return change

    def pin_layer(name, layer):
        def change(layout, files):
            layout["pins"][name]["layer"] = layer
        return change

    def drop(name):
        def change(layout, files):
            del layout["components"][name]
        return change

    def no_layers(layout, files):
        files["settings"] = "set place_density 0.6\n"

    def flipped(layout, files):
        files["flipped"] = True

    region = ["u_region1", "u_ram_inner1.u_sram", "u_ram_outer1.u_sram"]
    return [
        ("top_good", "place", None, "PASS"),
        ("top_good_floorplan", "floorplan", None, "PASS"),
        ("top_sram_flipped_forms", "place", flipped, "PASS"),
        ("top_halo_by_blockages", "place", halo_by_blockages, "PASS"),
        ("top_aspect", "place", die_height(218120), "FAIL die 370.80 x 218.12 um, W:H 1.700"),
        ("top_region_orient", "place", orient("u_region2", "N"), "FAIL regions: u_region2 is R0, planned MY"),
        ("top_region_gap", "place", move(region, 5000, 0), "FAIL regions: u_region0 to u_region1 gap 35.00 um"),
        ("top_region_gap_pitch", "place", move(region, 360, 0), "FAIL regions: u_region0 to u_region1 gap 30.36 um"),
        ("top_region_lifted", "place", move(["u_region3"], 0, 15000), "FAIL regions: u_region3 stands 35.00 um above"),
        ("top_sram_orient", "place", orient("u_ram_inner2.u_sram", "N"),
         "FAIL SRAMs: u_ram_inner2.u_sram is R0 over a MY region, planned MY"),
        ("top_sram_offset", "place", move(["u_ram_outer3.u_sram"], -920, 0),
         "FAIL SRAMs: outer SRAM at the same offset from side A"),
        ("top_sram_outside", "place", move(["u_ram_inner1.u_sram"], 20000, 0),
         "FAIL SRAMs: u_ram_inner1.u_sram stands north of u_region1, within its width"),
        ("top_sram_order", "place", move(["u_ram_outer0.u_sram"], 0, -45000),
         "FAIL SRAMs: u_ram_inner0.u_sram below u_ram_outer0.u_sram"),
        ("top_sram_missing", "place", drop("u_ram_outer3.u_sram"), "FAIL macros: 4 regions and 7 SRAMs"),
        ("top_halo_small", "place", halo("u_ram_outer1.u_sram", (10000, 10000, 5000, 10000)),
         "FAIL halos: u_ram_outer1.u_sram has 5.00 um on its east side"),
        ("top_halo_soft_blockages", "place", soft_blockages_only, "FAIL halos: u_region0 has 0.00 um on its west side"),
        ("top_cell_in_halo", "place", cell_at(162000, 130000), "FAIL halos: 1 cells within 10 um of u_ram_outer1.u_sram"),
        ("top_overlap", "place", move(["u_ram_outer0.u_sram"], 0, -40000),
         "FAIL overlap: u_ram_inner0.u_sram overlaps u_ram_outer0.u_sram"),
        ("top_hit_under_wrong_region", "place", pin_to("hit_inner_data[0]", south, 130000),
         "FAIL hit links: pin hit_inner_data[0] at x 130.00 um is not under u_region0"),
        ("top_hit_north", "place", pin_to("hit_outer_valid[3]", north, 100000),
         "FAIL hit links: pin hit_outer_valid[3] is on the north edge, planned south"),
        ("top_stub_east", "place", pin_to("stub_first", east, 200000),
         "FAIL stub output: pin stub_first is on the east edge, planned north"),
        ("top_l1_off_centre", "place", pin_to("l1_data[0]", north, 40000),
         "FAIL L1 port: pin l1_data[0] at x 40.00 um is outside the middle third"),
        ("top_scan_west", "place", pin_to("scan_in[0]", west, 200000),
         "FAIL core clock, reset and scan: pin scan_in[0] is on the west edge, planned north"),
        ("top_fcmd_north", "place", pin_to("fcmd_valid", north, 200000),
         "FAIL fast command and register port: pin fcmd_valid is on the north edge, planned east"),
        ("top_reg_low", "place", pin_to("reg_ack", east, 100000),
         "FAIL fast command and register port: pin reg_ack at y 99.85 um is below the SRAMs' top"),
        ("top_pin_met5", "place", pin_layer("l1_valid", "met5"), "FAIL signal pin l1_valid is on met5"),
        ("top_flow_no_layers", "place", no_layers, "FAIL routing layers: no script in"),
    ], "set_routing_layers -signal met1-met4 -clock met3-met4\n"


def write_case(root, level, name, stage, change, expected, settings):
    folder = root / name
    (folder / "flow").mkdir(parents=True, exist_ok=True)
    files = {"settings": settings}
    layout = region_layout() if level == "region" else top_layout()
    if change:
        change(layout, files)
    if level == "top" and files.get("flipped"):
        layout = top_layout(flipped=True)
    good_region = region_layout()

    script = "settings.tcl" if level == "region" else "floorplan.tcl"
    text = files["settings"]
    if level == "region" and files.get("routing", True):
        text += "set_routing_layers -signal $signal_layers -clock $clock_layers\n"
    (folder / "flow" / script).write_text(text)

    def_path = folder / "layout.def"
    write_def(layout, def_path)
    if files.get("truncate"):
        content = def_path.read_text()
        def_path.write_text(content[:len(content) // 2])
    if files.get("missing_def"):
        def_path.unlink()

    lefs = []
    if level == "region":
        abstract = abstract_of(good_region)
        if files.get("abstract_drop"):
            del abstract["region"]["pins"][files["abstract_drop"]]
        if files.get("abstract_size"):
            abstract["region"]["size"] = files["abstract_size"]
        if files.get("abstract_obs"):
            abstract["region"]["obs"] = files["abstract_obs"]
        write_lef(abstract, folder / "abstract.lef")
        extra = f"--abstract {folder / 'abstract.lef'}"
    else:
        write_lef(abstract_of(good_region), folder / "region.lef")
        write_lef(sram_macros(flipped=bool(files.get("flipped"))), folder / "sram.lef")
        lefs = [folder / "sram.lef", folder / "region.lef"]
        extra = ""
    return "|".join([name, level, stage, str(def_path), " ".join(str(lef) for lef in lefs),
                      str(folder / "flow"), extra, expected])


def main():
    root = Path(sys.argv[1])
    root.mkdir(parents=True, exist_ok=True)
    rows = []
    cases, settings = region_cases()
    rows += [write_case(root, "region", name, stage, change, expected, settings) for name, stage, change, expected in cases]
    cases, settings = top_cases()
    rows += [write_case(root, "top", name, stage, change, expected, settings) for name, stage, change, expected in cases]
    (root / "cases.txt").write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
