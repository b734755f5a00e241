#!/usr/bin/env python3
"""Reset crossings of the top RTL, from Yosys's JSON of the elaborated, flattened design.

Each register belongs to the clock domain whose clock port reaches its clock pin (through
clock gates), and is cleared by the reset ports that reach its asynchronous reset (through
reset synchronisers). A register fails when it takes data, an enable or a clock-gate enable
from a register that a reset of the other domain clears while that reset does not clear the
register itself: the clear then reaches the two at different times, and the register can take
a value that is partly old and partly cleared. The first stage of a synchroniser is left out,
since it is meant to sample a signal that changes at any time. Exits 0 only when the netlist
was read in full and no register fails.

    reset_crossings.py design.json --clock clk_core:rst_core_n --clock clk_reg:rst_reg_n \
        --blackbox MACRO --first-stage '*.meta' --first-stage-source sync_cell.sv \
        --first-stage-source reset_sync.sv
"""

import argparse
import fnmatch
import json
import sys
from collections import deque

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
         "$sdff", "$sdffe", "$sdffce"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
MEMORY_READS = {"$memrd", "$memrd_v2"}
SINKS = {"$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$check", "$assert", "$assume",
         "$cover", "$print"}
COMBINATIONAL = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$tribuf", "$concat", "$slice", "$lut",
    "$sop", "$alu", "$lcu", "$fa", "$macc", "$buf"}
# pins that clear or load a register asynchronously
RESET_PINS = {"$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD"], "$aldffe": ["ALOAD"],
              "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"]}


class NetlistError(Exception):
    pass


def register_name(cell_name, cell, names_of):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    for bit in cell["connections"]["Q"]:
        if bit in names_of:
            return names_of[bit]
    return cell_name


def load(path, top, blackboxes):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    module = modules[top]
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in blackboxes:
            continue
        if not kind.startswith("$"):
            raise NetlistError(f"cell {name} of type {kind} is not flattened")
        if kind not in FLOPS | LATCHES | MEMORY_READS | SINKS | COMBINATIONAL:
            raise NetlistError(f"cell {name} has type {kind}, which the check does not know")
    return module


def build(module):
    inputs = {}
    for port, data in module["ports"].items():
        if data["direction"] == "input":
            for bit in data["bits"]:
                inputs[bit] = port
    names_of = {}
    for name, data in module["netnames"].items():
        if data.get("hide_name"):
            continue
        for index, bit in enumerate(data["bits"]):
            if isinstance(bit, int) and bit not in names_of:
                names_of[bit] = name
    driver = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        if bit in driver:
                            raise NetlistError(f"bit {bit} has two drivers, {driver[bit]} and {name}")
                        driver[bit] = name
    return inputs, names_of, driver


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.inputs, self.names_of, self.driver = build(module)

    def cone(self, bits, through_latches=True):
        """Registers and input ports behind the bits, through logic and latches."""
        flops, ports = set(), set()
        seen = set()
        queue = deque(bit for bit in bits if isinstance(bit, int))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                ports.add(self.inputs[bit])
                continue
            name = self.driver.get(bit)
            if name is None:
                raise NetlistError(f"net {self.names_of.get(bit, bit)} has no driver")
            cell = self.cells[name]
            kind = cell["type"]
            if kind in FLOPS:
                flops.add(name)
                continue
            if kind in MEMORY_READS or not kind.startswith("$"):
                continue
            if kind in LATCHES and not through_latches:
                continue
            directions = cell.get("port_directions", {})
            for port, port_bits in cell["connections"].items():
                if directions.get(port) == "input":
                    queue.extend(b for b in port_bits if isinstance(b, int))
        return flops, ports

    def resets(self, name, memo):
        """Input ports that clear the register, through the registers of reset synchronisers."""
        if name in memo:
            return memo[name]
        memo[name] = set()
        cell = self.cells[name]
        bits = []
        for pin in RESET_PINS.get(cell["type"], []):
            bits += cell["connections"][pin]
        flops, ports = self.cone(bits)
        found = set(ports)
        for flop in flops:
            found |= self.resets(flop, memo)
        memo[name] = found
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="weymouth")
    parser.add_argument("--clock", action="append", required=True,
                        help="CLOCK:RESET, a clock port and the reset port of its own domain")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="a module whose outputs the check takes as sources of no register")
    parser.add_argument("--first-stage", action="append", default=[],
                        help="glob of the names of synchroniser first stages")
    parser.add_argument("--first-stage-source", action="append", default=[],
                        help="a file that every first stage must come from")
    args = parser.parse_args()

    try:
        domains = dict(item.split(":", 1) for item in args.clock)
    except ValueError:
        print(f"FAIL reset crossings: --clock takes CLOCK:RESET, not {args.clock}")
        return 1
    reset_ports = set(domains.values())

    try:
        design = Design(load(args.netlist, args.top, set(args.blackbox)))
        flops = [name for name, cell in design.cells.items() if cell["type"] in FLOPS]
        if not flops:
            raise NetlistError("the netlist has no register")
        memo = {}
        names = {flop: register_name(flop, design.cells[flop], design.names_of) for flop in flops}
        domain_of, resets_of = {}, {}
        for flop in flops:
            _, clock_ports = design.cone(design.cells[flop]["connections"]["CLK"])
            clocks = clock_ports & set(domains)
            if len(clocks) != 1:
                raise NetlistError(f"register {names[flop]} has clocks {sorted(clocks) or 'none'}")
            domain_of[flop] = clocks.pop()
            resets_of[flop] = design.resets(flop, memo) & reset_ports
        for clock, reset in domains.items():
            if not any(domain_of[f] == clock for f in flops):
                raise NetlistError(f"no register is clocked by {clock}")
            if not any(reset in resets_of[f] for f in flops):
                raise NetlistError(f"no register is cleared by {reset}")

        first_stages = set()
        for flop in flops:
            if any(fnmatch.fnmatchcase(names[flop], glob) for glob in args.first_stage):
                source = design.cells[flop].get("attributes", {}).get("src", "")
                if args.first_stage_source and not any(s in source for s in args.first_stage_source):
                    raise NetlistError(f"{names[flop]} matches a first-stage name but comes from {source}")
                first_stages.add(flop)
        if args.first_stage and not first_stages:
            raise NetlistError("no register matches the first-stage names")

        failures = {}
        for flop in flops:
            if flop in first_stages:
                continue
            cell = design.cells[flop]
            pins = ["D", "CLK"] + (["AD"] if "AD" in cell["connections"] else [])
            bits = []
            for pin in pins:
                bits += cell["connections"][pin]
            sources, _ = design.cone(bits)
            foreign = reset_ports - {domains[domain_of[flop]]}
            for source in sources:
                bad = (resets_of[source] & foreign) - resets_of[flop]
                if bad:
                    failures.setdefault(flop, []).append((source, bad))
    except NetlistError as error:
        print(f"FAIL reset crossings: {error}")
        return 1

    def described(flop):
        resets = ", ".join(sorted(resets_of[flop])) or "no reset"
        return f"{names[flop]} ({domain_of[flop]}, {resets})"

    for flop in sorted(failures, key=lambda f: names[f]):
        froms = "; ".join(f"{described(s)}, cleared by {', '.join(sorted(bad))}"
                          for s, bad in sorted(failures[flop], key=lambda item: names[item[0]]))
        print(f"FAIL {described(flop)} takes from {froms}")
    by_reset = {}
    for flop in failures:
        by_reset.setdefault(", ".join(sorted(resets_of[flop])) or "no reset", []).append(flop)
    for resets, group in sorted(by_reset.items()):
        print(f"reset crossings: {len(group)} registers cleared by {resets} take data or an enable "
              f"from registers that the other domain's reset clears")
    stages = ", ".join(sorted(names[f] for f in first_stages))
    print(f"reset crossings: {len(flops)} registers, {len(first_stages)} synchroniser first stages "
          f"left out ({stages})")
    if failures:
        print(f"RESET CROSSINGS FAIL ({len(failures)} registers)")
        return 1
    print("RESET CROSSINGS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
