#!/usr/bin/env python3
"""Copy of a netlist without its spare cells, for equivalence with scan held off."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SPARE = re.compile(r"^spare_(\d+)_")
TIE_PINS = {"HI", "LO"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_\d+$")


class SpareError(Exception):
    pass


def instances(text):
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        yield match, master, name.strip(), pins


def strip_spares(text):
    """The netlist without spare cells, each spare flip-flop bridged from SCD to Q, and the
    number of spares. A SpareError names the first spare that is wired to anything else."""
    readers = defaultdict(list)
    buffer_outputs = {}
    spares = []
    for match, master, name, pins in instances(text):
        cluster = SPARE.match(name)
        if cluster:
            spares.append((match, master, name, pins, cluster.group(1)))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                readers[net].append((name, pin))
        if BUFFER.search(master) and pins.get("X"):
            buffer_outputs[name] = pins["X"]

    # Pins that a net reaches, through buffers.
    def reach(net):
        ends = []
        front = [net]
        seen = set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in readers[current]:
                if name in buffer_outputs and pin == "A":
                    front.append(buffer_outputs[name])
                else:
                    ends.append((name, pin))
        return ends

    ties = {}
    for _, master, name, pins, cluster in spares:
        if master.endswith("__conb_1"):
            for pin in TIE_PINS & pins.keys():
                ties[pins[pin]] = cluster

    bridges = []
    for _, master, name, pins, cluster in spares:
        if master.endswith("__conb_1"):
            continue
        flop = "SCD" in pins
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                if not flop:
                    raise SpareError(f"{name}: output {pin} drives {net}")
                others = [reader for reader in reach(net) if reader[1] != "SCD"]
                if others:
                    raise SpareError(f"{name}: {net} reaches {others[0][0]}/{others[0][1]}")
            elif flop and pin in ("CLK", "SCE", "SCD"):
                continue
            elif ties.get(net) != cluster:
                raise SpareError(f"{name}: input {pin} is on {net}, not on its cluster's tie cell")
        if flop and pins.get("Q"):
            bridges.append((pins["Q"], pins["SCD"]))

    for net, cluster in ties.items():
        for name, pin in readers[net]:
            reader = SPARE.match(name)
            if reader is None or reader.group(1) != cluster:
                raise SpareError(f"tie net {net} reaches {name}/{pin}")

    kept = []
    last = 0
    for match, *_ in spares:
        kept.append(text[last:match.start()])
        last = match.end()
    kept.append(text[last:])
    result = "".join(kept)
    result = re.sub(r"^ wire (" + "|".join(re.escape(net) for net in ties) + r");\n", "", result, flags=re.M) \
        if ties else result
    assigns = "".join(f" assign {q} = {scd} ;\n" for q, scd in bridges)
    end = result.rfind("endmodule")
    if end < 0:
        raise SpareError("no endmodule")
    return result[:end] + assigns + result[end:], len(spares)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        result, count = strip_spares(text)
    except SpareError as error:
        print(f"drop_spares: FAIL {error}")
        return 1
    if count == 0:
        print(f"drop_spares: FAIL {args.netlist} has no spare cells")
        return 1
    with open(args.out, "w") as handle:
        handle.write(result)
    print(f"drop_spares: {count} spare cells taken out of {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
