#!/usr/bin/env python3
"""Floorplan, pin, layer and scan checks of a region or top layout, read from DEF and LEF."""

import argparse
import re
import sys
import traceback
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"]+')

# DEF orientation names and the usual ones
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
MIRROR_Y = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}

FLOP = re.compile(r"__(s?e?df[a-z]+)_\d+$")
REPEATER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)[0-9a-z]*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)[0-9a-z]*_\d+$")
BUS_BIT = re.compile(r"^(.*?)(?:\\?\[(\d+)\\?\])?$")

REGION_PORTS = [
    "clk_core", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out", "mirrored", "ctrl_in",
    "hit_inner_valid", "hit_inner_data", "hit_outer_valid", "hit_outer_data",
    "nbr_a_in", "nbr_a_out", "nbr_b_in", "nbr_b_out",
    "ft_in_valid", "ft_in_data", "ft_out_valid", "ft_out_data", "stub_out_valid", "stub_out_data",
    "ram_inner_din", "ram_inner_addr", "ram_inner_csb", "ram_inner_web",
    "ram_outer_din", "ram_outer_addr", "ram_outer_csb", "ram_outer_web", "zero_tot_count",
]

# Pins of the region and where they stand: the edge, and for the north corners the quarter of
# the edge at side A (west) or side B (east).
REGION_PIN_PLAN = [
    ("hit links", r"hit_(inner|outer)_(valid|data)", "south", None),
    ("side-A boundary buses", r"nbr_a_(in|out)", "west", None),
    ("side-B boundary buses", r"nbr_b_(in|out)", "east", None),
    ("feedthrough input", r"ft_in_(valid|data)", "north", "A"),
    ("feedthrough and stub outputs", r"(ft_out|stub_out)_(valid|data)", "north", "B"),
    ("control bus", r"ctrl_in|mirrored", "north", None),
    ("SRAM write ports", r"ram_(inner|outer)_(din|addr|csb|web)", "north", None),
    ("clock, reset, scan and counter", r"clk_core|rst_n|scan_en|test_mode|scan_in|scan_out|zero_tot_count",
     "north", None),
]

TOP_PORTS = [
    "clk_core", "rst_core_n", "clk_reg", "rst_reg_n",
    "hit_inner_valid", "hit_inner_data", "hit_outer_valid", "hit_outer_data",
    "stub_valid", "stub_first", "stub_data", "l1_valid", "l1_last", "l1_data", "l1_ready",
    "fcmd_valid", "fcmd_code", "fcmd_phase0",
    "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
    "scan_en", "test_mode", "scan_in", "scan_out",
]

# Hit links stand under their own region, and the east pins above the SRAMs.
TOP_PIN_PLAN = [
    ("hit links", r"hit_(inner|outer)_(valid|data)", "south", None),
    ("stub output", r"stub_(valid|first|data)", "north", "centre"),
    ("L1 port", r"l1_(valid|last|data|ready)", "north", "centre"),
    ("core clock, reset and scan", r"clk_core|rst_core_n|scan_en|test_mode|scan_in|scan_out", "north", None),
    ("fast command and register port", r"fcmd_(valid|code|phase0)|reg_(req|write|addr|wdata|ack|rdata)|clk_reg|rst_reg_n",
     "east", "north strip"),
]

# words of a net's routing, other than points, numbers and via names
TAKES_LAYER = {"ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON"}
TAKES_VALUE = {"SHAPE", "STYLE", "TAPERRULE", "MASK", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL",
               "PATTERN", "ESTCAP", "VOLTAGE", "FREQUENCY", "SHIELD", "SUBNET"}
PLAIN_WORDS = {"+", "*", "TAPER", "VIRTUAL", "SYNTHESIZED", "NOSHIELD", "FIXEDBUMP", "VIA", "DO", "BY", "STEP",
               "N", "S", "E", "W", "FN", "FS", "FE", "FW"}

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SHOWN = 12


class Report:
    def __init__(self):
        self.failures = 0

    def passed(self, text):
        print(f"PASS {text}")

    def failed(self, text):
        self.failures += 1
        print(f"FAIL {text}")

    def note(self, text):
        print(f"NOTE {text}")

    def judge(self, ok, text):
        if ok:
            self.passed(text)
        else:
            self.failed(text)
        return ok

    def each(self, subject, problems):
        """One line for every problem (the first SHOWN of them), or one passing line."""
        for problem in problems[:SHOWN]:
            self.failed(problem)
        if len(problems) > SHOWN:
            self.failed(f"{subject}: {len(problems) - SHOWN} more problems like these")
        if not problems:
            self.passed(subject)


class Unreadable(Exception):
    pass


def tokens_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


def skip_to(tokens, index, *ending):
    """Index after the next run of tokens equal to ending."""
    count = len(ending)
    while index < len(tokens):
        if tuple(tokens[index:index + count]) == ending:
            return index + count
        index += 1
    raise Unreadable(f"no {' '.join(ending)}")


def statement_end(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def bus_name(name):
    match = BUS_BIT.match(name)
    bit = int(match.group(2)) if match.group(2) is not None else None
    return match.group(1), bit


def place_point(x, y, width, height, orient):
    """A point of a master of the given size, placed with its box's lower left at the origin."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def turn_point(x, y, orient):
    """A point relative to a pin's origin, turned by the pin's orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# LEF

class Library:
    def __init__(self):
        self.layers = []
        self.vias = {}
        self.sites = {}
        self.macros = {}

    def read(self, path):
        tokens = tokens_of(path)
        index = 0
        try:
            while index < len(tokens):
                word = tokens[index]
                if word in ("UNITS", "PROPERTYDEFINITIONS"):
                    index = skip_to(tokens, index + 1, "END", word)
                elif word == "LAYER":
                    index = self.read_layer(tokens, index + 1)
                elif word == "VIA":
                    index = self.read_via(tokens, index + 1)
                elif word in ("VIARULE", "NONDEFAULTRULE"):
                    index = skip_to(tokens, index + 2, "END", tokens[index + 1])
                elif word == "SPACING":
                    index = skip_to(tokens, index + 1, "END", "SPACING")
                elif word == "SITE":
                    index = self.read_site(tokens, index + 1)
                elif word == "MACRO":
                    index = self.read_macro(tokens, index + 1)
                elif word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                    break
                else:
                    index = statement_end(tokens, index)
        except (Unreadable, IndexError, ValueError) as error:
            raise Unreadable(f"{path}: cannot read near token {index}: {error}")

    def read_layer(self, tokens, index):
        name = tokens[index]
        if name not in self.layers:
            self.layers.append(name)
        return skip_to(tokens, index + 1, "END", name)

    def read_via(self, tokens, index):
        name = tokens[index]
        end = skip_to(tokens, index + 1, "END", name)
        body = tokens[index + 1:end]
        self.vias[name] = {body[i + 1] for i, word in enumerate(body) if word == "LAYER"}
        return end

    def read_site(self, tokens, index):
        name = tokens[index]
        end = skip_to(tokens, index + 1, "END", name)
        body = tokens[index + 1:end]
        at = body.index("SIZE")
        self.sites[name] = (float(body[at + 1]), float(body[at + 3]))
        return end

    def read_macro(self, tokens, index):
        name = tokens[index]
        macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": set()}
        index += 1
        while True:
            word = tokens[index]
            if word == "END" and tokens[index + 1] == name:
                index += 2
                break
            if word == "CLASS":
                macro["class"] = tokens[index + 1]
                index = statement_end(tokens, index)
            elif word == "SIZE":
                macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                index = statement_end(tokens, index)
            elif word == "ORIGIN":
                macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
                index = statement_end(tokens, index)
            elif word == "PIN":
                index = self.read_pin(tokens, index + 1, macro)
            elif word == "OBS":
                index += 1
                while tokens[index] != "END":
                    if tokens[index] == "LAYER":
                        macro["obs"].add(tokens[index + 1])
                    index = statement_end(tokens, index)
                index += 1
            else:
                index = statement_end(tokens, index)
        if macro["size"] is None:
            raise Unreadable(f"macro {name} has no SIZE")
        self.macros[name] = macro
        return index

    def read_pin(self, tokens, index, macro):
        name = tokens[index]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        index += 1
        layer = None
        while True:
            word = tokens[index]
            if word == "END" and tokens[index + 1] == name:
                index += 2
                break
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "LAYER":
                layer = tokens[index + 1]
            elif word == "RECT":
                at = index + 1
                if tokens[at] == "MASK":
                    at += 2
                numbers = [float(value) for value in tokens[at:at + 4]]
                pin["shapes"].append((layer, tuple(numbers)))
            if word in ("PORT", "END"):
                index += 1
            else:
                index = statement_end(tokens, index)
        macro["pins"][name] = pin
        return index

    def level(self, layer):
        """Position of a layer in the technology's order, or None if the LEFs do not define it."""
        return self.layers.index(layer) if layer in self.layers else None


# DEF

class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.special_vias = set()
        self.sections = set()
        tokens = tokens_of(path)
        index = 0
        try:
            while index < len(tokens):
                word = tokens[index]
                if word == "UNITS":
                    self.dbu = int(tokens[index + 3])
                    index = statement_end(tokens, index)
                elif word == "DIEAREA":
                    end = statement_end(tokens, index)
                    numbers = [int(value) for value in tokens[index + 1:end - 1] if value not in ("(", ")")]
                    self.die = box_of(list(zip(numbers[0::2], numbers[1::2])))
                    index = end
                elif word == "ROW":
                    end = statement_end(tokens, index)
                    self.rows.append(tokens[index + 1:end - 1])
                    index = end
                elif word in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    index = self.read_section(tokens, index, word)
                elif word in ("REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES",
                              "FILLS", "SCANCHAINS", "PINPROPERTIES"):
                    index = skip_to(tokens, index + 1, "END", word)
                elif word == "END" and tokens[index + 1] == "DESIGN":
                    self.sections.add("END DESIGN")
                    break
                else:
                    index = statement_end(tokens, index)
        except IndexError:
            raise Unreadable(f"{path}: the file ends early, in the statement at token {index}")
        except (Unreadable, ValueError, KeyError) as error:
            raise Unreadable(f"{path}: cannot read near token {index}: {error}")
        for needed in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS", "END DESIGN"):
            if needed in ("UNITS", "DIEAREA"):
                missing = (self.dbu if needed == "UNITS" else self.die) is None
            else:
                missing = needed not in self.sections
            if missing:
                raise Unreadable(f"{path}: no {needed}")

    def read_section(self, tokens, index, section):
        index = statement_end(tokens, index)
        while not (tokens[index] == "END" and tokens[index + 1] == section):
            if tokens[index] != "-":
                raise Unreadable(f"unexpected {tokens[index]} in {section}")
            end = statement_end(tokens, index)
            if end > len(tokens):
                raise Unreadable(f"{section} does not end")
            body = tokens[index + 1:end - 1]
            if any(word == "END" for word in body):
                raise Unreadable(f"an entry of {section} does not end")
            getattr(self, "read_" + section.lower())(body)
            index = end
        self.sections.add(section)
        return index + 2

    def read_vias(self, body):
        layers = set()
        for i, word in enumerate(body):
            if word == "LAYERS":
                layers.update(body[i + 1:i + 4])
            elif word in ("RECT", "POLYGON") and body[i - 1] == "+":
                layers.add(body[i + 1])
        self.vias[body[0]] = layers

    def read_components(self, body):
        component = {"master": body[1], "status": "UNPLACED", "location": None, "orient": "N", "halo": None}
        for i, word in enumerate(body):
            if body[i - 1] != "+":
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["location"] = (int(body[i + 2]), int(body[i + 3]))
                component["orient"] = body[i + 5]
            elif word == "HALO":
                at = i + 2 if body[i + 1] == "SOFT" else i + 1
                component["halo"] = tuple(int(value) for value in body[at:at + 4])
                component["soft_halo"] = body[i + 1] == "SOFT"
        self.components[body[0]] = component

    def read_pins(self, body):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        for i, word in enumerate(body):
            if body[i - 1] != "+":
                continue
            if word == "NET":
                pin["net"] = body[i + 1]
            elif word == "DIRECTION":
                pin["direction"] = body[i + 1]
            elif word == "USE":
                pin["use"] = body[i + 1]
            elif word in ("PORT", "LAYER", "POLYGON", "VIA") and (port is None or word == "PORT"):
                port = {"shapes": [], "location": None, "orient": "N"}
                pin["ports"].append(port)
            if word == "LAYER":
                at = i + 2
                while body[at] != "(":
                    at += 1
                numbers = [int(value) for value in body[at:at + 8] if value not in ("(", ")")][:4]
                port["shapes"].append((body[i + 1], tuple(numbers)))
            elif word in ("PLACED", "FIXED", "COVER") and port is not None:
                port["location"] = (int(body[i + 2]), int(body[i + 3]))
                port["orient"] = body[i + 5]
        self.pins[body[0]] = pin

    def read_blockages(self, body):
        numbers = []
        kind = body[0]
        soft = "SOFT" in body or "PARTIAL" in body
        layer = body[1] if kind == "LAYER" else None
        for i, word in enumerate(body):
            if word == "RECT":
                values = [int(value) for value in body[i + 1:i + 9] if value not in ("(", ")")]
                numbers.append(box_of([(values[0], values[1]), (values[2], values[3])]))
        for rect in numbers:
            self.blockages.append({"kind": kind, "soft": soft, "layer": layer, "rect": rect})

    def routing(self, body):
        """Connections before the first '+', and the layers and vias that the routing names."""
        connections = []
        i = 1
        while i < len(body) and body[i] != "+":
            if body[i] == "(":
                connections.append((body[i + 1], body[i + 2]))
                i += 4
            else:
                i += 1
        layers = set()
        vias = set()
        while i < len(body):
            word = body[i]
            if word == "(":
                i = body.index(")", i) + 1
                continue
            if word in TAKES_LAYER and (body[i - 1] == "+" or word not in ("RECT", "POLYGON")):
                layers.add(body[i + 1])
                i += 2
            elif word in ("RECT", "POLYGON"):
                i += 1
            elif word in TAKES_VALUE:
                i += 2
            elif word == "PROPERTY":
                i += 3
            elif word in PLAIN_WORDS or re.fullmatch(r"-?[\d.]+", word):
                i += 1
            else:
                vias.add(word)
                i += 1
        use = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
        return connections, layers, vias, use

    def read_nets(self, body):
        connections, layers, vias, use = self.routing(body)
        self.nets[body[0]] = {"connections": connections, "layers": layers, "vias": vias, "use": use}

    def read_specialnets(self, body):
        connections, layers, vias, use = self.routing(body)
        self.special_layers.update(layers)
        self.special_vias.update(vias)


class Layout:
    """A design with the masters of its components."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.dbu = design.dbu
        missing = sorted({c["master"] for c in design.components.values()} - set(library.macros))
        if missing:
            raise Unreadable(f"{design.path}: no LEF macro for {', '.join(missing[:5])}")

    def um(self, value):
        return value / self.dbu

    def master(self, name):
        return self.library.macros[self.design.components[name]["master"]]

    def box(self, name):
        component = self.design.components[name]
        width, height = self.master(name)["size"]
        x, y = component["location"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + round(width * self.dbu), y + round(height * self.dbu))

    def macro_pin_box(self, name, pin_name):
        component = self.design.components[name]
        master = self.master(name)
        width, height = master["size"]
        origin_x, origin_y = master["origin"]
        layer, rect = master["pins"][pin_name]["shapes"][0]
        x, y = component["location"]
        corners = [place_point(px + origin_x, py + origin_y, width, height, component["orient"])
                   for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
        return box_of([(x + round(cx * self.dbu), y + round(cy * self.dbu)) for cx, cy in corners])

    def pin_shapes(self, name):
        """Layer and box of each shape of a top-level pin, or None for a pin without a place."""
        shapes = []
        for port in self.design.pins[name]["ports"]:
            if port["location"] is None:
                return None
            x, y = port["location"]
            for layer, rect in port["shapes"]:
                corners = [turn_point(rect[0], rect[1], port["orient"]), turn_point(rect[2], rect[3], port["orient"])]
                shapes.append((layer, box_of([(x + cx, y + cy) for cx, cy in corners])))
        return shapes or None

    def pin_side(self, box):
        die = self.design.die
        if box[3] >= die[3]:
            return "north"
        if box[1] <= die[1]:
            return "south"
        if box[0] <= die[0]:
            return "west"
        if box[2] >= die[2]:
            return "east"
        return "inside"

    def signal_pins(self):
        return {name: pin for name, pin in self.design.pins.items() if pin["use"] not in ("POWER", "GROUND")}


# flow settings

def flow_settings(report, flow_dir):
    """Variables that the flow's scripts set, and the layers that each set_routing_layers names."""
    scripts = sorted(Path(flow_dir).glob("*.tcl"))
    if not scripts:
        report.failed(f"flow settings: no Tcl scripts in {flow_dir}")
        return {}, []
    variables = {}
    calls = []
    for script in scripts:
        for number, line in enumerate(script.read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)$", line)
            if match:
                variables[match.group(1)] = match.group(2).strip("{}")
            if line.startswith("set_routing_layers"):
                calls.append((f"{script}:{number}", line))
    routing = []
    for where, line in calls:
        for option in ("signal", "clock"):
            match = re.search(rf"-{option}\s+(\S+)", line)
            if not match:
                continue
            value = match.group(1)
            reference = re.fullmatch(r"\$(?:\{)?(\w+)(?:\})?", value)
            if reference:
                value = variables.get(reference.group(1))
                if value is None:
                    report.failed(f"flow settings: {where} names ${reference.group(1)}, which no script sets")
                    continue
            routing.append((where, option, value))
    return variables, routing


def layer_range(library, text):
    ends = text.split("-")
    levels = [library.level(end) for end in ends]
    if len(ends) not in (1, 2) or None in levels:
        return None
    return ends[0], ends[-1]


# checks shared by both levels

def check_connections(report, layout):
    design = layout.design
    problems = []
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                if pin not in design.pins:
                    problems.append(f"netlist: net {net_name} names port {pin}, which the DEF does not have")
            elif instance not in design.components:
                problems.append(f"netlist: net {net_name} names instance {instance}, which the DEF does not have")
            elif pin not in layout.master(instance)["pins"]:
                problems.append(f"netlist: net {net_name} names pin {instance}/{pin}, which "
                                f"{design.components[instance]['master']} does not have")
    report.each(f"netlist: every connection of the {len(design.nets)} nets names a port or a pin of its cell", problems)


def check_layers(report, layout, routing, flow_dir, supply_top):
    library = layout.library
    lowest = library.level("met1")
    highest = library.level("met4")
    if lowest is None or highest is None or library.level(supply_top) is None:
        report.failed("layers: the technology LEF does not define met1, met4 and " + supply_top)
        return

    def above(layer, limit):
        level = library.level(layer)
        return level is None or level > limit

    problems = []
    for name, pin in layout.signal_pins().items():
        shapes = layout.pin_shapes(name)
        for layer, _ in shapes or []:
            if above(layer, highest) or library.level(layer) < lowest:
                problems.append(f"signal pin {name} is on {layer}, outside met1 to met4")
    report.each(f"signal pins on met1 to met4 ({len(layout.signal_pins())} pins)", problems)

    def via_layers(via):
        return layout.design.vias.get(via) or library.vias.get(via)

    problems = []
    routed = 0
    for name, net in layout.design.nets.items():
        if net["layers"]:
            routed += 1
        for layer in sorted(net["layers"]):
            if above(layer, highest) or library.level(layer) < lowest:
                problems.append(f"net {name} is routed on {layer}, outside met1 to met4")
        for via in sorted(net["vias"]):
            if via_layers(via) is None:
                problems.append(f"net {name} uses via {via}, which neither the DEF nor the LEFs define")
            elif any(above(layer, highest) for layer in via_layers(via)):
                problems.append(f"net {name} uses via {via} above met4")
    report.each(f"signal wiring on met1 to met4 ({routed} nets routed)", problems)

    supply_level = library.level(supply_top)
    problems = [f"supply wiring on {layer}, above {supply_top}"
                for layer in sorted(layout.design.special_layers) if above(layer, supply_level)]
    for via in sorted(layout.design.special_vias):
        if via_layers(via) is None:
            problems.append(f"supply wiring uses via {via}, which neither the DEF nor the LEFs define")
        elif any(above(layer, supply_level) for layer in via_layers(via)):
            problems.append(f"supply wiring uses via {via} above {supply_top}")
    for name, pin in layout.design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, _ in layout.pin_shapes(name) or []:
                if above(layer, supply_level):
                    problems.append(f"supply pin {name} is on {layer}, above {supply_top}")
    report.each(f"supply pins and wiring up to {supply_top}", problems)

    signal_calls = [entry for entry in routing if entry[1] == "signal"]
    if not signal_calls:
        report.failed(f"routing layers: no script in {flow_dir} sets the signal layers (set_routing_layers -signal)")
    for where, option, value in routing:
        span = layer_range(library, value)
        if span is None:
            report.failed(f"routing layers: {where} gives {option} layers '{value}', which are not layers of the LEF")
            continue
        report.judge(library.level(span[0]) >= lowest and library.level(span[1]) <= highest,
                     f"routing layers: {where} routes {option} nets on {value}, within met1 to met4")


def check_pin_plan(report, layout, plan, expected_ports, extra_rule):
    die = layout.design.die
    width = die[2] - die[0]
    pins = layout.signal_pins()
    found = {bus_name(name)[0] for name in pins}
    report.each(f"ports: each of the {len(expected_ports)} ports of the interface has pins",
                [f"ports: {port} has no pin" for port in expected_ports if port not in found])

    rules = [(label, re.compile(rf"({pattern})$"), edge, where) for label, pattern, edge, where in plan]
    grouped = {label: [] for label, *_ in plan}
    for name in sorted(pins):
        shapes = layout.pin_shapes(name)
        if shapes is None:
            report.failed(f"pin {name} is not placed")
            continue
        base, _ = bus_name(name)
        rule = next((rule for rule in rules if rule[1].match(base)), None)
        if rule is None:
            report.failed(f"pin {name} has no place in the pin plan")
            continue
        grouped[rule[0]].append((name, box_of([corner for _, box in shapes for corner in (box[:2], box[2:])])))

    for label, pattern, edge, where in rules:
        problems = []
        for name, box in grouped[label]:
            side = layout.pin_side(box)
            centre_x = (box[0] + box[2]) / 2
            if side != edge:
                problems.append(f"{label}: pin {name} is on the {side} edge, planned {edge}")
            elif where == "A" and centre_x > die[0] + width / 4:
                problems.append(f"{label}: pin {name} at x {layout.um(centre_x):.2f} um is not in the side-A quarter of the north edge")
            elif where == "B" and centre_x < die[2] - width / 4:
                problems.append(f"{label}: pin {name} at x {layout.um(centre_x):.2f} um is not in the side-B quarter of the north edge")
            elif where == "centre" and abs(centre_x - (die[0] + die[2]) / 2) > width / 6:
                problems.append(f"{label}: pin {name} at x {layout.um(centre_x):.2f} um is outside the middle third of the north edge")
            elif extra_rule:
                problem = extra_rule(label, name, box)
                if problem:
                    problems.append(f"{label}: pin {name} {problem}")
        placement = {"A": " near side A", "B": " near side B", "centre": " near the centre",
                     "north strip": " beside the north strip"}.get(where, "")
        report.each(f"{label}: {len(grouped[label])} pins on the {edge} edge{placement}", problems)
    return grouped


# region

def check_region(report, layout, args):
    design = layout.design
    die = design.die
    report.note(f"die {layout.um(die[2] - die[0]):.2f} x {layout.um(die[3] - die[1]):.2f} um, "
                f"{len(design.components)} components, stage {args.stage}")

    variables, routing = flow_settings(report, args.flow)
    check_connections(report, layout)
    check_layers(report, layout, routing, args.flow, "met4")
    check_utilization(report, layout, args.stage, variables.get("target_utilization"))
    check_pin_plan(report, layout, REGION_PIN_PLAN, REGION_PORTS, None)
    check_boundary_heights(report, layout)
    check_scan(report, layout, args.stage, "scan_in", "scan_out", 4)
    if args.abstract:
        check_abstract(report, layout, args.abstract)


def check_utilization(report, layout, stage, target_text):
    design = layout.design
    library = layout.library
    if target_text is None:
        report.failed("utilization: the flow settings give no target_utilization")
        return
    try:
        target = float(target_text)
    except ValueError:
        report.failed(f"utilization: target_utilization '{target_text}' is not a number")
        return
    low, high = target - 0.05, target + 0.05

    core = 0.0
    for row in design.rows:
        site = library.sites.get(row[1])
        if site is None or "DO" not in row:
            report.failed(f"utilization: row {row[0]} has site {row[1]}, which no LEF defines")
            return
        at = row.index("DO")
        count = int(row[at + 1]) * int(row[at + 3])
        core += count * site[0] * site[1]
    if core == 0:
        report.failed("utilization: the DEF has no rows")
        return

    if stage == "floorplan":
        report.note(f"utilization: not judged before placement (target {100 * target:.0f}%)")
        return
    area = 0.0
    unplaced = []
    for name, component in design.components.items():
        master = layout.master(name)
        if master["class"] == "BLOCK":
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        area += master["size"][0] * master["size"][1]
    report.each("utilization: every cell placed",
                [f"utilization: cell {name} is not placed" for name in unplaced])
    share = area / core
    report.judge(low <= share <= high,
                 f"utilization {100 * share:.1f}% ({area:.0f} of {core:.0f} um2 of rows), "
                 f"target {100 * target:.0f}%, allowed {100 * low:.0f} to {100 * high:.0f}%")


def check_boundary_heights(report, layout):
    pins = layout.signal_pins()
    heights = {}
    for name in pins:
        base, bit = bus_name(name)
        if base in ("nbr_a_in", "nbr_a_out", "nbr_b_in", "nbr_b_out"):
            shapes = layout.pin_shapes(name)
            if shapes:
                box = shapes[0][1]
                heights[(base, bit)] = (box[1] + box[3]) / 2
    for left, right in (("nbr_a_in", "nbr_b_out"), ("nbr_a_out", "nbr_b_in")):
        bits = sorted({bit for base, bit in heights if base in (left, right)})
        problems = []
        for bit in bits:
            a = heights.get((left, bit))
            b = heights.get((right, bit))
            if a is None or b is None:
                missing = left if a is None else right
                problems.append(f"boundary heights: {missing}[{bit}] has no placed pin to match")
            elif a != b:
                problems.append(f"boundary heights: {left}[{bit}] at y {layout.um(a):.3f} um, "
                                f"{right}[{bit}] at y {layout.um(b):.3f} um")
        if not bits:
            problems.append(f"boundary heights: no placed {left} or {right} pins")
        report.each(f"boundary heights: {left} level with {right}, {len(bits)} bits", problems)


def check_scan(report, layout, stage, in_port, out_port, chain_count):
    design = layout.design
    masters = {name: layout.master(name) for name in design.components}
    flops = [name for name in design.components if FLOP.search(design.components[name]["master"])]
    scan_flops = {name for name in flops if "SCD" in masters[name]["pins"]}
    plain = sorted(set(flops) - scan_flops)
    if stage == "floorplan":
        report.note(f"scan: {len(flops)} flip-flops, {len(scan_flops)} of them scan flip-flops, "
                    f"before the scan swap and stitch of placement")
        return
    report.each(f"scan: all {len(flops)} flip-flops are scan flip-flops",
                [f"scan: {name} ({design.components[name]['master']}) is not a scan flip-flop" for name in plain])
    if not flops:
        report.failed("scan: the design has no flip-flops")
        return

    # nets of every pin, and the direction of each master pin
    pin_net = {}
    loads = {}
    drivers = {}
    port_nets = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_nets.setdefault(net_name, []).append(pin)
                continue
            pin_net[(instance, pin)] = net_name
            master = masters.get(instance)
            if master is None or pin not in master["pins"]:
                continue
            direction = master["pins"][pin]["direction"]
            if direction == "INPUT":
                loads.setdefault(net_name, []).append((instance, pin))
            elif direction == "OUTPUT":
                drivers[net_name] = (instance, pin)

    def repeater(instance):
        return REPEATER.search(design.components[instance]["master"])

    def repeater_output(instance):
        master = masters[instance]
        outputs = [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"]
        return pin_net.get((instance, outputs[0])) if len(outputs) == 1 else None

    def reach(net_name):
        """Scan inputs and output ports that a net reaches directly or through repeaters."""
        found_flops, found_ports, seen, queue = [], [], set(), [net_name]
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            found_ports += port_nets.get(current, [])
            for instance, pin in loads.get(current, []):
                if pin == "SCD" and instance in scan_flops:
                    found_flops.append(instance)
                elif repeater(instance):
                    queue.append(repeater_output(instance))
        return found_flops, found_ports

    stitched = [name for name in scan_flops if (name, "SCD") in pin_net]
    if not stitched:
        report.failed(f"scan: unstitched, no SCD pin of the {len(scan_flops)} scan flip-flops is connected")
        return

    # the enable, back through repeaters to its port, with an even number of inverters
    enable_port = "scan_en"
    problems = []
    for name in sorted(design.components):
        if "SCE" not in masters[name]["pins"]:
            continue
        net_name = pin_net.get((name, "SCE"))
        inverted = False
        for _ in range(64):
            if net_name is None or enable_port in port_nets.get(net_name, []):
                break
            driver = drivers.get(net_name)
            if driver is None or not repeater(driver[0]):
                net_name = None
                break
            inverted ^= bool(INVERTER.search(design.components[driver[0]]["master"]))
            inputs = [pin for pin, data in masters[driver[0]]["pins"].items() if data["direction"] == "INPUT"]
            net_name = pin_net.get((driver[0], inputs[0])) if len(inputs) == 1 else None
        if net_name is None or enable_port not in port_nets.get(net_name, []):
            problems.append(f"scan: SCE of {name} is not driven from {enable_port}")
        elif inverted:
            problems.append(f"scan: SCE of {name} is {enable_port} inverted")
    report.each(f"scan: every SCE pin on {enable_port}, through repeaters", problems)

    ports = set(layout.design.pins)
    chained = {}
    lengths = []
    for chain in range(chain_count):
        start = f"{in_port}[{chain}]"
        end = f"{out_port}[{chain}]"
        if start not in ports or end not in ports:
            report.failed(f"scan: chain {chain} has no {start} or {end} port")
            continue
        net_name = design.pins[start]["net"]
        length = 0
        problem = None
        while True:
            next_flops, reached_ports = reach(net_name)
            if len(next_flops) > 1:
                problem = f"forks after {length} flip-flops, into {', '.join(sorted(next_flops)[:3])}"
                break
            if len(next_flops) == 1:
                flop = next_flops[0]
                if flop in chained:
                    problem = f"reaches {flop} again, which chain {chained[flop]} holds"
                    break
                chained[flop] = chain
                length += 1
                net_name = pin_net.get((flop, "Q"))
                if net_name is None:
                    problem = f"breaks after {length} flip-flops, at {flop} with Q open"
                    break
                continue
            if end not in reached_ports:
                where = f"at {', '.join(reached_ports)}" if reached_ports else "nowhere"
                problem = f"ends after {length} flip-flops {where}, not at {end}"
            break
        lengths.append(length)
        report.judge(problem is None, f"scan: chain {chain} from {start} to {end}, "
                     + (problem if problem else f"{length} flip-flops"))
    missing = sorted(scan_flops - set(chained))
    report.each(f"scan: every scan flip-flop on a chain ({sum(lengths)} of {len(scan_flops)})",
                [f"scan: {name} is on no chain" for name in missing])


def check_abstract(report, layout, path):
    library = Library()
    library.layers = layout.library.layers
    library.read(path)
    blocks = [name for name, macro in library.macros.items() if macro["class"] == "BLOCK"]
    if len(blocks) != 1:
        report.failed(f"abstract {path}: expected one block macro, found {len(blocks)}")
        return
    macro = library.macros[blocks[0]]
    die = layout.design.die
    size = (round(macro["size"][0] * layout.dbu), round(macro["size"][1] * layout.dbu))
    report.judge(size == (die[2] - die[0], die[3] - die[1]),
                 f"abstract {blocks[0]}: {macro['size'][0]} x {macro['size'][1]} um, the DEF's die")
    highest = library.level("met4")
    problems = []
    for pin_name, pin in macro["pins"].items():
        for layer, _ in pin["shapes"]:
            level = library.level(layer)
            if level is None or level > highest:
                problems.append(f"abstract: pin {pin_name} is on {layer}, above met4")
    for layer in sorted(macro["obs"]):
        level = library.level(layer)
        if level is None or level > highest:
            problems.append(f"abstract: obstruction on {layer}, above met4")
    report.each(f"abstract: {len(macro['pins'])} pins and obstructions up to met4", problems)
    signal = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = set(layout.signal_pins())
    report.each("abstract: the same signal pins as the DEF",
                [f"abstract: pin {name} is only in the abstract" for name in sorted(signal - placed)]
                + [f"abstract: pin {name} is only in the DEF" for name in sorted(placed - signal)])


# top

def check_top(report, layout, args):
    design = layout.design
    die = design.die
    dbu = layout.dbu
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    report.judge(1.5 <= ratio <= 1.6,
                 f"die {layout.um(width):.2f} x {layout.um(height):.2f} um, W:H {ratio:.3f}, allowed 1.5 to 1.6")

    regions = {}
    srams = {}
    others = []
    for name, component in design.components.items():
        if layout.master(name)["class"] != "BLOCK":
            continue
        match_region = re.fullmatch(r"u_region([0-3])", name)
        match_sram = re.fullmatch(r"u_ram_(inner|outer)([0-3])[./]u_sram", name)
        if match_region:
            regions[int(match_region.group(1))] = name
        elif match_sram and component["master"] == SRAM_MASTER:
            srams[(match_sram.group(1), int(match_sram.group(2)))] = name
        else:
            others.append(name)
    complete = len(regions) == 4 and len(srams) == 8 and not others
    report.judge(complete, f"macros: {len(regions)} regions and {len(srams)} SRAMs"
                 + (f", and {', '.join(others)} with no place in the plan" if others else ""))
    if not complete:
        return
    macros = list(regions.values()) + list(srams.values())
    unplaced = [name for name in macros if design.components[name]["location"] is None]
    report.each("macros: all placed", [f"macros: {name} is not placed" for name in unplaced])
    if unplaced:
        return
    boxes = {name: layout.box(name) for name in macros}
    orients = {name: ORIENT_NAMES.get(design.components[name]["orient"], design.components[name]["orient"])
               for name in macros}

    # regions
    expected = {0: "R0", 1: "R0", 2: "MY", 3: "MY"}
    for r in range(4):
        name = regions[r]
        box = boxes[name]
        report.judge(orients[name] == expected[r], f"regions: {name} is {orients[name]}, planned {expected[r]}")
        lift = box[1] - die[1]
        report.judge(lift <= 30 * dbu, f"regions: {name} stands {layout.um(lift):.2f} um above the south edge, "
                     "at most 30")
        if r > 0:
            west = boxes[regions[r - 1]]
            gap = box[0] - west[2]
            report.judge(20 * dbu <= gap <= 30 * dbu,
                         f"regions: {regions[r - 1]} to {name} gap {layout.um(gap):.2f} um, "
                         "at most 30 and room for both halos")
            report.judge(box[1] == west[1], f"regions: {name} at y {layout.um(box[1]):.2f} um, "
                         f"level with {regions[r - 1]} at {layout.um(west[1]):.2f}")

    # SRAMs
    west_orient = orients[srams[("inner", 0)]]
    report.judge(west_orient in ("R0", "MX"), f"SRAMs: {srams[('inner', 0)]} is {west_orient}, "
                 "planned R0 (or MX where the write pins face the region so)")
    offsets = {}
    for r in range(4):
        region_box = boxes[regions[r]]
        mirrored = expected[r] == "MY"
        for layer in ("inner", "outer"):
            name = srams[(layer, r)]
            box = boxes[name]
            want = MIRROR_Y.get(west_orient, "R0") if mirrored else west_orient
            report.judge(orients[name] == want, f"SRAMs: {name} is {orients[name]} over a "
                         f"{expected[r]} region, planned {want}")
            inside = region_box[0] <= box[0] and box[2] <= region_box[2] and box[1] >= region_box[3]
            report.judge(inside, f"SRAMs: {name} stands north of {regions[r]}, within its width")
            write = layout.macro_pin_box(name, "din0[0]")
            report.judge(write[1] + write[3] < box[1] + box[3],
                         f"SRAMs: {name} has its write pins on its south half, facing the region")
            side_a = region_box[2] - box[2] if mirrored else box[0] - region_box[0]
            offsets.setdefault(layer, []).append((name, side_a, box[1] - region_box[3]))
        lower = boxes[srams[("inner", r)]]
        upper = boxes[srams[("outer", r)]]
        report.judge(lower[3] <= upper[1], f"SRAMs: {srams[('inner', r)]} below {srams[('outer', r)]}")
    for layer, entries in offsets.items():
        first = entries[0]
        same = all(entry[1:] == first[1:] for entry in entries)
        text = ", ".join(f"{layout.um(x):.2f}/{layout.um(y):.2f}" for _, x, y in entries)
        report.judge(same, f"SRAMs: {layer} SRAM at the same offset from side A and the region's top "
                     f"in every region ({text} um)")

    # halos and overlaps
    halo = 10 * dbu
    hard = [b["rect"] for b in design.blockages if b["kind"] == "PLACEMENT" and not b["soft"]]
    problems = []
    for name in macros:
        box = boxes[name]
        component = design.components[name]
        given = component["halo"] if component["halo"] and not component.get("soft_halo") else (0, 0, 0, 0)
        rings = [(box[0] - halo, box[1], box[0], box[3]), (box[0], box[1] - halo, box[2], box[1]),
                 (box[2], box[1], box[2] + halo, box[3]), (box[0], box[3], box[2], box[3] + halo)]
        for side, (width_given, ring) in zip(("west", "south", "east", "north"), zip(given, rings)):
            if width_given < halo and not covered(ring, hard):
                problems.append(f"halos: {name} has {layout.um(width_given):.2f} um on its {side} side "
                                "and no placement blockage there, planned 10")
    report.each(f"halos: at least 10 um around each of the {len(macros)} macros", problems)
    problems = []
    for i, first in enumerate(macros):
        if not (die[0] <= boxes[first][0] and boxes[first][2] <= die[2]
                and die[1] <= boxes[first][1] and boxes[first][3] <= die[3]):
            problems.append(f"overlap: {first} reaches outside the die")
        for second in macros[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                problems.append(f"overlap: {first} overlaps {second}")
    report.each("overlap: no macro overlaps another or the die's edge", problems)
    intruders = {}
    grown = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
    placed = 0
    for name, component in design.components.items():
        if name in boxes or component["location"] is None:
            continue
        placed += 1
        cell = layout.box(name)
        for macro, ring in grown.items():
            if overlap(cell, ring):
                intruders.setdefault(macro, []).append(name)
    report.each(f"halos: none of the {placed} placed cells within 10 um of a macro",
                [f"halos: {len(cells)} cells within 10 um of {macro}, such as {', '.join(sorted(cells)[:3])}"
                 for macro, cells in sorted(intruders.items())])

    # pins
    upper_top = max(box[3] for box in boxes.values())

    def pin_rule(label, name, box):
        base, bit = bus_name(name)
        if label == "hit links":
            r = None if bit is None else bit // 3 if base.endswith("valid") else bit // 48
            if r not in regions:
                return "belongs to no region"
            region_box = boxes[regions[r]]
            centre = (box[0] + box[2]) / 2
            if not region_box[0] <= centre <= region_box[2]:
                return f"at x {layout.um(centre):.2f} um is not under {regions[r]}"
        if label.startswith("fast command") and box[1] < upper_top:
            return f"at y {layout.um(box[1]):.2f} um is below the SRAMs' top at {layout.um(upper_top):.2f}"
        return None

    check_pin_plan(report, layout, TOP_PIN_PLAN, TOP_PORTS, pin_rule)
    check_connections(report, layout)
    check_layers(report, layout, flow_settings(report, args.flow)[1], args.flow, "met5")


def covered(ring, rects):
    """Whether the union of rectangles covers a ring strip, by the grid of their edges."""
    if ring[0] >= ring[2] or ring[1] >= ring[3]:
        return True
    xs = sorted({ring[0], ring[2]} | {x for r in rects for x in (r[0], r[2]) if ring[0] < x < ring[2]})
    ys = sorted({ring[1], ring[3]} | {y for r in rects for y in (r[1], r[3]) if ring[1] < y < ring[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("region", "top"))
    parser.add_argument("--def", dest="def_file", required=True, help="layout to check")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--flow", required=True, help="folder of the level's layout scripts")
    parser.add_argument("--stage", choices=("floorplan", "place"), default="place",
                        help="floorplan: before the scan swap, stitch and placement")
    parser.add_argument("--abstract", help="the region's abstract LEF, checked against the DEF")
    args = parser.parse_args()

    report = Report()
    try:
        library = Library()
        for lef in args.lef:
            library.read(lef)
        layout = Layout(Design(args.def_file), library)
        if args.level == "region":
            check_region(report, layout, args)
        else:
            check_top(report, layout, args)
    except Unreadable as error:
        report.failed(f"cannot read: {error}")
    except Exception as error:
        traceback.print_exc()
        report.failed(f"the check stopped: {error!r}")

    if report.failures:
        print(f"FLOORPLAN {args.level.upper()} FAIL: {report.failures} failures in {args.def_file}")
        return 1
    print(f"FLOORPLAN {args.level.upper()} PASS: {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
