#!/usr/bin/env python3
"""Compares the top's buses in a DEF with the bus plan: wires, layers, lengths and slack."""

import argparse
import csv
import hashlib
import re
import statistics
import subprocess
import sys
import textwrap
from datetime import datetime, timezone
from pathlib import Path

TOKEN = re.compile(r"[^\s]+")
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
REPEATER = re.compile(r"__(buf|clkbuf|bufinv|dlygate|dlymetal|inv|clkinv|clkinvlp|clkdlybuf)[0-9a-z]*_\d+$")
FLOP = re.compile(r"__s?e?df[a-z]*_\d+$")
SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
COLUMNS = ["bus", "width", "source", "sink", "layers", "stations", "crossed", "route", "planned_um", "routed_um"]
# optional, written by scripts/repeater_plan.py
REPEATER_COLUMNS = ["repeater_cell", "repeater_um", "repeaters"]
# cells that the flow puts in as planned repeaters
PLANNED_REPEATER = re.compile(r"^bus_repeater")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# shell-style patterns in which only * is a wildcard, so that bus brackets stay literal
def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# LEF: sizes, pin directions and centres of the masters, and the layers of each via
def read_lef(path, masters, vias):
    try:
        words = TOKEN.findall(Path(path).read_text())
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    index = 0
    found = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            name = words[index + 1]
            macro = {"size": (0.0, 0.0), "pins": {}}
            masters[name] = macro
            found += 1
            index += 2
            pin = None
            while index < len(words) and not (words[index] == "END" and words[index + 1] == name):
                word = words[index]
                if word == "SIZE" and pin is None:
                    macro["size"] = (float(words[index + 1]), float(words[index + 3]))
                elif word == "PIN":
                    pin = words[index + 1]
                    macro["pins"][pin] = {"direction": "INPUT", "centre": None}
                elif word == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[index + 1].rstrip(";")
                elif word == "RECT" and pin is not None and macro["pins"][pin]["centre"] is None:
                    x1, y1, x2, y2 = (float(value) for value in words[index + 1:index + 5])
                    macro["pins"][pin]["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif word == "END" and pin is not None and words[index + 1] == pin:
                    pin = None
                elif word == "OBS":
                    pin = None
                index += 1
            index += 2
        elif word == "VIA":
            name = words[index + 1]
            layers = []
            index += 2
            while index < len(words) and not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "LAYER":
                    layers.append(words[index + 1].rstrip(";"))
                index += 1
            vias[name] = layers
            index += 2
        else:
            index += 1
    if found == 0 and not vias:
        raise InputError(f"{path}: no MACRO or VIA in this LEF")


# DEF: components, ports and nets with their connections and routing
def read_def(path, vias):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    design = {"components": {}, "pins": {}, "nets": {}, "dbu": None}
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
        if match is None and name == "VIAS":
            sections[name] = (0, "")
            continue
        if match is None:
            raise InputError(f"{path}: no {name} section")
        sections[name] = (int(match.group(1)), match.group(2))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise InputError(f"{path}: no UNITS")
    design["dbu"] = int(units.group(1))
    if not re.search(r"^END DESIGN", text, re.M):
        raise InputError(f"{path}: no END DESIGN, the file is cut short")

    for statement in sections["VIAS"][1].split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            layers = []
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = words[at + 1:at + 4]
            layers += [words[i + 1] for i, word in enumerate(words) if word in ("RECT", "POLYGON")]
            vias[words[1]] = layers

    count, body = sections["COMPONENTS"]
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "location": None, "orient": "N"}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                component["location"] = (int(words[at + 2]), int(words[at + 3]))
                component["orient"] = words[at + 5]
        design["components"][unescape(words[1])] = component
    if len(design["components"]) != count:
        raise InputError(f"{path}: COMPONENTS says {count}, {len(design['components'])} read")

    count, body = sections["PINS"]
    read = 0
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        read += 1
        pin = {"direction": "INPUT", "location": None, "net": None}
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        if "NET" in words:
            pin["net"] = unescape(words[words.index("NET") + 1])
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                pin["location"] = (int(words[at + 2]), int(words[at + 3]))
        design["pins"][unescape(words[1])] = pin
    if read != count:
        raise InputError(f"{path}: PINS says {count}, {read} read")

    count, body = sections["NETS"]
    for statement in re.split(r";\s*\n", body):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        net = {"pins": [], "length": 0, "layers": set(), "by_layer": {}, "routed": False}
        index = 2
        while index < len(words) and words[index] == "(":
            owner, pin = words[index + 1], words[index + 2]
            if words[index + 3] != ")":
                raise InputError(f"{path}: net {name}: unread connection {' '.join(words[index:index + 4])}")
            net["pins"].append(("PIN" if owner == "PIN" else unescape(owner), unescape(pin)))
            index += 4
        read_routing(words[index:], net, vias, path, name)
        design["nets"][name] = net
    if len(design["nets"]) != count:
        raise InputError(f"{path}: NETS says {count}, {len(design['nets'])} read")
    return design


def read_routing(words, net, vias, path, name):
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            net["layers"].add(layer)
            net["routed"] = True
            last = None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"{path}: net {name}: unread point {' '.join(words[index:end + 1])}")
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            point = (int(x), int(y))
            if last is not None:
                step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                net["length"] += step
                net["by_layer"][layer] = net["by_layer"].get(layer, 0) + step
            last = point
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            index = end + 1
        elif word in ("TAPER", "+", "VIRTUAL", "SHIELD"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL",
                      "PATTERN", "ESTCAP", "SHAPE"):
            index += 2
        elif word in vias:
            net["layers"].update(vias[word])
            index += 1
        elif re.match(r"^[A-Za-z]", word) and layer is not None:
            raise InputError(f"{path}: net {name}: via {word} is defined nowhere")
        else:
            raise InputError(f"{path}: net {name}: unread word {word}")


# pin positions in microns, for estimates before routing
def pin_position(design, masters, owner, pin):
    dbu = design["dbu"]
    if owner == "PIN":
        location = design["pins"][pin]["location"]
        return None if location is None else (location[0] / dbu, location[1] / dbu)
    component = design["components"][owner]
    if component["location"] is None:
        return None
    master = masters.get(component["master"])
    x0, y0 = (value / dbu for value in component["location"])
    if master is None or pin not in master["pins"] or master["pins"][pin]["centre"] is None:
        return (x0, y0)
    width, height = master["size"]
    px, py = master["pins"][pin]["centre"]
    orient = component["orient"]
    local = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return (x0 + local[0], y0 + local[1])


def estimate(design, masters, net):
    points = [pin_position(design, masters, owner, pin) for owner, pin in net["pins"]]
    points = [point for point in points if point is not None]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# the plan's pin lists: "port:a[3:0] b", "INSTANCE:PINS" or a bare unit name
def expand(names):
    result = []
    for name in names.split():
        match = RANGE.match(name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            result += [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        else:
            result.append(name)
    return result


class End:
    def __init__(self, text, design, masters):
        self.text = text
        self.design = design
        self.pins = None
        self.unit = None
        if ":" not in text:
            self.unit = text
            return
        owner, names = text.split(":", 1)
        self.pins = []
        if owner == "port":
            for name in expand(names):
                matched = sorted(port for port in design["pins"] if glob(name, port))
                if not matched:
                    raise InputError(f"plan names port {name}, which the DEF lacks")
                self.pins += [("PIN", port) for port in matched]
            return
        if owner not in design["components"]:
            raise InputError(f"plan names instance {owner}, which the DEF lacks")
        master = masters.get(design["components"][owner]["master"])
        if master is None:
            raise InputError(f"no LEF defines {design['components'][owner]['master']}, the master of {owner}")
        for name in expand(names):
            matched = sorted(pin for pin in master["pins"] if glob(name, pin))
            if not matched:
                raise InputError(f"plan names pin {owner}/{name}, which the LEF lacks")
            self.pins += [(owner, pin) for pin in matched]

    def holds(self, owner, pin):
        if self.pins is not None:
            return (owner, pin) in self.pins
        if owner == "PIN":
            return False
        if glob(self.unit + ".*", owner) or glob(self.unit, owner):
            return True
        # A cell that synthesis or repair named without a unit (_01234_, remap123) may be
        # the unit's logic, so it counts as the far end.
        return "." not in owner and self.design["components"][owner]["master"].startswith("sky130_fd_sc_hd__")


# Port connections of the top's instances in its RTL, for buses between two units, whose nets
# carry the driving unit's port names.
def rtl_connections(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for match in re.finditer(r"\b(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\((.*?)\);", text, re.S):
        ports = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            ports[port.group(1)] = re.sub(r"\s+", "", port.group(2))
        instances[match.group(2)] = ports
    if not instances:
        raise InputError(f"{path}: no instances found")
    return instances


def unit_nets(design, connections, source, sink):
    sources = [name for name in connections if glob(source, name)]
    sinks = set(name for name in connections if glob(sink, name))
    if not sources or not sinks:
        raise InputError(f"the RTL has no instance {source if not sources else sink}")
    # A signal belongs to the bus when the instances that it joins, besides the source, are
    # exactly the sinks. Clocks, resets and the scan enable are no bus.
    joined = {}
    for name, ports in connections.items():
        for port, signal in ports.items():
            if signal and not re.match(r"^(clk\w*|rst_n|scan_en)$", port):
                joined.setdefault(signal, set()).add(name)
    nets = []
    for name in sources:
        for port, signal in connections[name].items():
            if signal in joined and joined[signal] - {name} == sinks:
                pattern = re.compile(rf"^{re.escape(name)}\.{re.escape(port)}(\[\d+\])?$")
                nets += sorted(net for net in design["nets"] if pattern.match(net))
    return nets


class Tracer:
    def __init__(self, design, masters, stations, crossed):
        self.design = design
        self.masters = masters
        self.stations = stations
        self.crossed = crossed
        self.net_of = {}
        for name, net in design["nets"].items():
            for owner, pin in net["pins"]:
                self.net_of[(owner, pin)] = name

    def direction(self, owner, pin):
        if owner == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = self.masters.get(self.design["components"][owner]["master"])
        if master is None or pin not in master["pins"]:
            raise InputError(f"no LEF gives the pin {pin} of {owner}")
        return master["pins"][pin]["direction"]

    def master_name(self, owner):
        return self.design["components"][owner]["master"]

    # the pins that a wire passes on to through a cell, and whether a station is passed
    def through(self, owner, pin, forward):
        if owner == "PIN":
            return [], False
        master = self.master_name(owner)
        if REPEATER.search(master):
            pins = self.masters[master]["pins"]
            wanted = "OUTPUT" if forward else "INPUT"
            return [(owner, other) for other in pins if other != pin and pins[other]["direction"] == wanted
                    and other not in ("VPWR", "VGND", "VPB", "VNB")], False
        if any(owner.startswith(station + ".") for station in self.stations) and FLOP.search(master):
            if forward and pin == "D":
                return [(owner, "Q")], True
            if not forward and pin in ("Q", "Q_N"):
                return [(owner, "D")], True
            return [], False
        if owner == self.crossed:
            match = re.match(r"^ft_(in|out)_(valid|data)(\[\d+\])$", pin)
            if match and (match.group(1) == "in") == forward:
                other = "out" if forward else "in"
                return [(owner, f"ft_{other}_{match.group(2)}{match.group(3)}")], True
        return [], False

    # Follows one wire from a pin or a net, forward to its loads or back to its driver, through
    # repeaters and the bus's stations. Gives the nets by segment and whether the far end was met.
    def follow(self, start, far, forward):
        segments = [[]]
        reached = False
        if isinstance(start, tuple):
            if start not in self.net_of:
                return None, False
            todo = [(self.net_of[start], 0, start)]
        else:
            todo = [(start, 0, None)]
        seen = set()
        while todo:
            name, segment, entry = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            while len(segments) <= segment:
                segments.append([])
            segments[segment].append(name)
            for owner, pin in self.design["nets"][name]["pins"]:
                if (owner, pin) == entry:
                    continue
                role = self.direction(owner, pin)
                if forward and role == "OUTPUT" or not forward and role == "INPUT":
                    continue
                if far.holds(owner, pin) and far.pins is not None:
                    reached = True
                    continue
                onward, station = self.through(owner, pin, forward)
                if not onward:
                    if far.holds(owner, pin):
                        reached = True
                    continue
                for next_pin in onward:
                    if next_pin in self.net_of:
                        todo.append((self.net_of[next_pin], segment + (1 if station else 0), next_pin))
        return segments, reached


def read_slacks(paths):
    slacks = []
    for path in paths:
        table = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                raise InputError(f"{path} line {number}: unread line {line}")
            values = []
            for word in words[1:]:
                if word == "-":
                    values.append(None)
                else:
                    try:
                        values.append(float(word))
                    except ValueError:
                        raise InputError(f"{path} line {number}: unread slack {word}")
            table[unescape(words[0])] = tuple(values)
        if not table:
            raise InputError(f"{path}: no net slacks")
        slacks.append((path, table))
    return slacks


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def check_bus(row, design, masters, connections, slacks, stage, out):
    name = row["bus"]
    failures = []
    notes = []
    width = int(row["width"])
    stations = [word for word in row["stations"].replace(",", " ").split() if word.startswith("u_")]
    crossed = row["crossed"].strip() or None
    if crossed:
        stations = [station for station in stations if station != crossed]
    source = End(row["source"], design, masters)
    sink = End(row["sink"], design, masters)
    tracer = Tracer(design, masters, stations, crossed)

    # wires, each followed from the end that names its pins
    wires = []
    unused = []
    if source.pins is not None or sink.pins is not None:
        start, far = (source, sink) if source.pins is not None else (sink, source)
        if len(start.pins) != width:
            failures.append(f"the plan's {start.text} gives {len(start.pins)} pins for a width of {width}")
        for pin in start.pins:
            forward = tracer.direction(*pin) == "OUTPUT"
            segments, reached = tracer.follow(pin, far, forward)
            if pin[0] == "PIN" and forward and (segments is None or len(design["nets"][segments[0][0]]["pins"]) == 1):
                unused.append(pin[1])
            elif segments is None:
                failures.append(f"{pin[0]}/{pin[1]} is on no net")
            elif not reached:
                failures.append(f"the wire from {pin[0]}/{pin[1]} does not reach {far.text}")
            else:
                wires.append((f"{pin[0]}/{pin[1]}", segments if forward else segments[::-1]))
    else:
        nets = unit_nets(design, connections, source.unit, sink.unit)
        for net in nets:
            segments, reached = tracer.follow(net, sink, True)
            if not reached:
                failures.append(f"net {net} does not reach {sink.text}")
            else:
                wires.append((net, segments))
        notes.append(f"nets found by name: {source.unit}.PORT for the ports that the RTL joins to {sink.unit}")
    planned_width = width
    if unused:
        notes.append(f"{len(unused)} input ports drive nothing, since the logic ignores them: {' '.join(unused)}")
        width -= len(unused)
    if len(wires) != width:
        failures.append(f"{len(wires)} wires found, the plan has {width}")

    # layers and lengths
    nets = sorted({net for _, segments in wires for segment in segments for net in segment})
    layers = set()
    by_layer = {}
    unrouted = [net for net in nets if not design["nets"][net]["routed"]]
    for net in nets:
        layers |= design["nets"][net]["layers"]
        for layer, length in design["nets"][net]["by_layer"].items():
            by_layer[layer] = by_layer.get(layer, 0) + length
    metals = sorted((layer for layer in layers if not layer.startswith("via") and layer != "mcon"),
                    key=lambda layer: SIGNAL_LAYERS.index(layer) if layer in SIGNAL_LAYERS else 99)
    high = [layer for layer in metals if layer not in SIGNAL_LAYERS]
    if high:
        failures.append(f"wires on {' '.join(high)}")
    # Pin access takes li1 and met1 everywhere, so only a layer with a tenth of the bus's
    # wire is held against the plan.
    planned_layers = row["layers"].split()
    total = sum(by_layer.values())
    outside = [layer for layer in metals if layer not in planned_layers and layer in SIGNAL_LAYERS
               and total > 0 and by_layer.get(layer, 0) > 0.1 * total]
    if outside:
        shares = ", ".join(f"{layer} {100 * by_layer[layer] / total:.0f}%" for layer in outside)
        notes.append(f"wire off the planned {' '.join(planned_layers)}: {shares}")
    metals = [layer for layer in metals if layer != "li1"]
    if unrouted:
        failures.append(f"not routed: {len(unrouted)} of {len(nets)} nets, {unrouted[0]} first")
    dbu = design["dbu"]
    # Before routing, lengths are estimated from the pins, and only then.
    estimated = bool(unrouted)
    lengths = []
    for _, segments in (wires if stage == "placed" or not unrouted else []):
        total = 0.0
        for segment in segments:
            for net in segment:
                if estimated:
                    total += estimate(design, masters, design["nets"][net])
                else:
                    total += design["nets"][net]["length"] / dbu
        lengths.append(total)
    mean = statistics.mean(lengths) if lengths else None
    longest = max(lengths) if lengths else None

    # slack by segment, worst over the wires and the timing reports
    segment_count = max((len(segments) for _, segments in wires), default=0)
    segment_slacks = []
    for index in range(segment_count):
        setup = []
        hold = []
        for _, segments in wires:
            if index >= len(segments):
                continue
            for net in segments[index]:
                for path, table in slacks:
                    if net not in table:
                        failures.append(f"{path} has no slack for net {net}")
                        continue
                    setup.append(table[net][0])
                    hold.append(table[net][1])
        segment_slacks.append((worst(setup), worst(hold)))
    for index, (setup, hold) in enumerate(segment_slacks, 1):
        if setup is not None and setup < 0:
            failures.append(f"segment {index} setup slack {setup:.3f} ns")
        if hold is not None and hold < 0:
            failures.append(f"segment {index} hold slack {hold:.3f} ns")
        if setup is None and hold is None:
            failures.append(f"segment {index} has no slack figure, since no constrained path passes its nets")
    if len(stations) + (1 if crossed else 0) + 1 != segment_count and wires:
        failures.append(f"{segment_count} segments, the plan's stations give "
                        f"{len(stations) + (1 if crossed else 0) + 1}")

    # planned repeaters on each bit, branches included
    planned_repeaters = int(row.get("repeaters") or 0)
    counts = []
    for _, segments in wires:
        passed = set()
        for segment in segments:
            for net in segment:
                for owner, pin in design["nets"][net]["pins"]:
                    if PLANNED_REPEATER.match(owner) and tracer.direction(owner, pin) == "INPUT":
                        passed.add(owner)
        counts.append(len(passed))
    repeaters = max(counts) if counts else 0
    if planned_repeaters > 0 and wires and repeaters == 0:
        failures.append(f"no bit passes a planned repeater, the plan has {planned_repeaters} on the longest")

    kind = "estimated" if estimated and lengths else "routed" if lengths else "-"
    slack_text = "  ".join(f"{show(setup)}/{show(hold)}" for setup, hold in segment_slacks) or "-"
    found = f"{len(wires)}+{len(unused)}" if unused else f"{len(wires)}"
    print(f"{name:<20} {planned_width:>5} {found:>5}  {' '.join(metals) or '-':<20} {kind:<9} "
          f"{show(mean, 0):>6} {show(longest, 0):>6} {row['planned_um']:>7}  {slack_text}", file=out)
    figures = {"bus": name, "width": planned_width, "stations": row["stations"].strip() or "-",
               "planned": row["planned_um"], "kind": kind, "mean": mean, "longest": longest,
               "segments": segment_slacks, "repeaters": repeaters,
               "planned_repeaters": planned_repeaters if row.get("repeaters") else None}
    return failures, notes, figures


# The layout and timing runs are named by checksum and date, and the checkout by its commit,
# with -dirty where a tracked file other than the table differs from it.
def run_name(path):
    path = Path(path)
    try:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    date = datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return f"``{path.name}`` {digest} of {date}"


def checkout(table):
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                  f":!{table}"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"git could not name the commit: {error}")
    return head + ("-dirty" if changes.strip() else "")


def rst_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule]


def write_table(path, buses, args):
    segments = max(len(bus["segments"]) for bus in buses)
    header = ["bus", "width", "stations", "planned um", "routed um", "mean um", "repeaters"]
    for index in range(1, segments + 1):
        header += [f"setup {index} ns", f"hold {index} ns"]
    rows = []
    for bus in buses:
        if bus["kind"] != "routed":
            raise InputError(f"{bus['bus']}: no routed length")
        line = [bus["bus"], str(bus["width"]), bus["stations"], bus["planned"], f"{bus['longest']:.0f}",
                f"{bus['mean']:.0f}"]
        if bus["planned_repeaters"] is None:
            line.append("-")
        else:
            line.append(f"{bus['repeaters']} of {bus['planned_repeaters']}")
        for setup, hold in bus["segments"]:
            line += [show(setup), show(hold)]
        rows.append(line + [""] * (len(header) - len(line)))
    longer = [bus["bus"] for bus in buses if bus["longest"] > float(bus["planned"])]
    setups = [setup for bus in buses for setup, _ in bus["segments"] if setup is not None]
    holds = [hold for bus in buses for _, hold in bus["segments"] if hold is not None]

    over = "bus is" if len(longer) == 1 else "buses are"
    paragraphs = [
        "This file is generated by ``scripts/bus_plan_check.py`` (``make bus-plan-table``) and is not "
        "edited by hand.",
        f"The tables give the routed length and the slack of every bus of :doc:`bus_plan`, measured on the "
        f"signed-off top. The bus-plan check passed on all {len(buses)} buses, so every bit runs from its source "
        f"through the planned stations to its sink, and no slack is negative. The longest bits of "
        f"{len(longer)} {over} longer than planned. The worst setup slack of any segment is {min(setups):.3f} ns "
        f"and the worst hold slack {min(holds):.3f} ns.",
        "A bit's length is that of every net on its way from the source to the sink, branches to other sinks "
        "included. ``routed um`` is the longest bit and ``mean um`` the mean over the bits. Segment 1 runs from "
        "the source to the bus's station (or into the region that it crosses) and segment 2 from there to the "
        "sink, and a bus without a station has one segment. ``repeaters`` gives the planned repeaters that "
        "the bit with the most of them passes, branches included, against the plan's count for the longest "
        "bit. The slack of a segment is the worst over its nets "
        "and over both corners of the flat timing, in which the top and the regions are timed together on "
        "their extracted wires with propagated clocks.",
    ]
    text = ["Routed bus plan", "===============", ""]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, width=100, break_on_hyphens=False) + [""]
    text += ["Run", "---", ""]
    runs = [["routed top", run_name(args.def_path)]]
    for report in args.timing:
        runs.append(["net slack", run_name(report)])
    runs.append(["plan", f"``{Path(args.plan).name}`` {hashlib.sha256(Path(args.plan).read_bytes()).hexdigest()[:12]}"])
    runs.append(["checkout", checkout(path)])
    text += rst_table(["input", "run"], runs)
    text += ["", "Buses", "-----", ""]
    text += rst_table(header, rows)
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--plan", required=True, help="flow/top/bus_plan.csv")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and region LEFs")
    parser.add_argument("--rtl", required=True, help="rtl/weymouth.sv, for buses between two units")
    parser.add_argument("--timing", nargs="+", required=True, help="net slack reports of the flat timing")
    parser.add_argument("--stage", choices=["routed", "placed"], default="routed")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--routed-plan", help="copy of the plan with routed_um filled in")
    parser.add_argument("--table", help="document to write with the routed lengths and slacks, if the check passes")
    args = parser.parse_args()

    failures = 0
    try:
        masters = {}
        vias = {}
        for lef in args.lef:
            read_lef(lef, masters, vias)
        design = read_def(args.def_path, vias)
        connections = rtl_connections(args.rtl)
        slacks = read_slacks(args.timing)
        try:
            with open(args.plan, newline="") as handle:
                reader = csv.DictReader(handle)
                if reader.fieldnames not in (COLUMNS, COLUMNS + REPEATER_COLUMNS):
                    raise InputError(f"{args.plan}: columns {reader.fieldnames}, expected {COLUMNS}"
                                     f" with or without {REPEATER_COLUMNS}")
                rows = list(reader)
        except OSError as error:
            raise InputError(f"{args.plan}: {error.strerror}")
        if not rows:
            raise InputError(f"{args.plan}: no buses")
    except InputError as error:
        lines = [f"FAIL {error}", "BUS PLAN FAIL"]
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    with open(args.report, "w") as out:
        print(f"bus plan {args.plan} against {args.def_path} ({args.stage})", file=out)
        print(f"slack from {' and '.join(args.timing)}", file=out)
        print("a wire's length is that of every net on its way, branches to other sinks included", file=out)
        if args.stage == "placed":
            print("lengths of unrouted nets are estimated from pin to pin (half the perimeter of each net's pins)",
                  file=out)
        print("", file=out)
        print(f"{'bus':<20} {'width':>5} {'found':>5}  {'layers':<20} {'lengths':<9} {'mean':>6} {'max':>6} "
              f"{'planned':>7}  setup/hold slack by segment (ns)", file=out)
        verdicts = []
        table_rows = []
        for row in rows:
            try:
                bus_failures, notes, figures = check_bus(row, design, masters, connections, slacks, args.stage, out)
            except InputError as error:
                bus_failures, notes, figures = [str(error)], [], None
            routed = figures["longest"] if figures and figures["kind"] == "routed" else None
            row["routed_um"] = "" if routed is None else f"{round(routed / 10) * 10:.0f}"
            verdicts.append((row["bus"], bus_failures, notes))
            table_rows.append(figures)
        print("", file=out)
        for name, bus_failures, notes in verdicts:
            for failure in bus_failures:
                print(f"FAIL {name}: {failure}", file=out)
                failures += 1
            for note in notes:
                print(f"NOTE {name}: {note}", file=out)
            if not bus_failures:
                print(f"PASS {name}", file=out)
        print(f"BUS PLAN {'PASS' if failures == 0 else 'FAIL'}: {len(rows)} buses, {failures} failures", file=out)

    if args.table and failures == 0:
        try:
            write_table(args.table, table_rows, args)
        except InputError as error:
            print(f"FAIL {error}")
            print(f"BUS PLAN FAIL: the table {args.table} was not written")
            return 1
    elif args.table:
        print(f"the table {args.table} was not written, since the check failed")

    if args.routed_plan:
        with open(args.routed_plan, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    lines = Path(args.report).read_text().splitlines()
    shown = [line for line in lines if line.startswith("FAIL ")]
    for line in shown[:20] + ([f"... and {len(shown) - 20} more in {args.report}"] if len(shown) > 20 else []):
        print(line)
    print(lines[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
