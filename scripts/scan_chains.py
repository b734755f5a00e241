#!/usr/bin/env python3
"""Scan chain lengths of the top, through the regions' own chains, traced in the DEFs."""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"__s?e?df[a-z]*_\d+$")
SCAN_FLOP = re.compile(r"__s(e)?df[a-z]*_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)[0-9a-z]*_\d+$")
REGION_CHAINS = 4
TOP_CHAINS = 4
REGIONS = ["u_region0", "u_region1", "u_region2", "u_region3"]


class ChainError(Exception):
    pass


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ChainError(f"{path}: {error.strerror}")
    if not re.search(r"^END DESIGN", text, re.M):
        raise ChainError(f"{path}: no END DESIGN, the file is cut short")
    masters = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ChainError(f"{path}: no COMPONENTS section")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise ChainError(f"{path}: no NETS section")
    net_of = {}
    pins_of = {}
    for statement in re.split(r";\s*\n", section.group(2)):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            pin = (words[index + 1].replace("\\", ""), words[index + 2].replace("\\", ""))
            pins.append(pin)
            net_of[pin] = name
            index += 4
        pins_of[name] = pins
    if len(pins_of) != int(section.group(1)):
        raise ChainError(f"{path}: NETS says {section.group(1)}, {len(pins_of)} read")
    return masters, net_of, pins_of


# Follows a chain from an input port to an output port. Each scan flip-flop counts one, and
# a region counts the length of its own chain. Gives (length, inversions, port reached).
def trace(layout, start_port, region_lengths, region_inversions=None):
    masters, net_of, pins_of = layout
    length = 0
    inversions = 0
    seen = set()
    net = net_of.get(("PIN", start_port))
    if net is None:
        raise ChainError(f"{start_port} is on no net")
    while True:
        if net in seen:
            raise ChainError(f"the chain from {start_port} loops at net {net}")
        seen.add(net)
        # Buffers on the way are followed, and exactly one scan input must come out.
        targets = []
        todo = [(net, 0)]
        while todo:
            current, flips = todo.pop()
            for owner, pin in pins_of[current]:
                master = masters.get(owner, "")
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        targets.append((owner, pin, flips))
                elif INVERTER.search(master) and pin == "A":
                    following = net_of.get((owner, "Y"))
                    if following:
                        todo.append((following, flips + 1))
                elif BUFFER.search(master) and pin == "A":
                    following = net_of.get((owner, "X"))
                    if following:
                        todo.append((following, flips))
                elif SCAN_FLOP.search(master) and pin == "SCD":
                    targets.append((owner, pin, flips))
                elif owner in region_lengths and pin.startswith("scan_in["):
                    targets.append((owner, pin, flips))
        if not targets:
            raise ChainError(f"the chain from {start_port} ends at net {net} after {length} flip-flops")
        if len(targets) > 1:
            listed = ", ".join(f"{owner}/{pin}" for owner, pin, _ in targets[:4])
            raise ChainError(f"the chain from {start_port} forks at net {net}: {listed}")
        owner, pin, flips = targets[0]
        inversions += flips
        if owner == "PIN":
            return length, inversions, pin
        if pin == "SCD":
            length += 1
            net = net_of.get((owner, "Q"))
            if net is None:
                raise ChainError(f"{owner}/Q is on no net")
        else:
            bit = re.match(r"scan_in\[(\d+)\]$", pin).group(1)
            length += region_lengths[owner][int(bit)]
            inversions += region_inversions[owner][int(bit)] if region_inversions else 0
            net = net_of.get((owner, f"scan_out[{bit}]"))
            if net is None:
                raise ChainError(f"{owner}/scan_out[{bit}] is on no net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--region-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--plusargs", required=True, help="file of +chain_length_K=N lines for the bench")
    args = parser.parse_args()

    try:
        region = read_def(args.region_def)
        flops = sum(1 for master in region[0].values() if FLOP.search(master))
        region_chain = []
        region_flips = []
        for bit in range(REGION_CHAINS):
            length, inversions, end = trace(region, f"scan_in[{bit}]", {})
            if end != f"scan_out[{bit}]":
                raise ChainError(f"region: scan_in[{bit}] reaches {end}")
            region_chain.append(length)
            region_flips.append(inversions)
            print(f"region chain {bit}: {length} flip-flops, {inversions} inversions")
        if sum(region_chain) != flops:
            raise ChainError(f"region: the chains hold {sum(region_chain)} of {flops} flip-flops")

        top = read_def(args.top_def)
        for name in REGIONS:
            if top[0].get(name) != "region":
                raise ChainError(f"top: {name} is missing or no region")
        region_lengths = {name: region_chain for name in REGIONS}
        lengths = []
        for bit in range(REGION_CHAINS * len(REGIONS) + TOP_CHAINS):
            length, inversions, end = trace(top, f"scan_in[{bit}]", region_lengths,
                                            {name: region_flips for name in REGIONS})
            if end != f"scan_out[{bit}]":
                raise ChainError(f"top: scan_in[{bit}] reaches {end}")
            lengths.append((length, inversions))
            print(f"chain {bit}: {length} flip-flops, {inversions} inversions")
    except ChainError as error:
        print(f"FAIL {error}")
        return 1

    with open(args.plusargs, "w") as handle:
        for bit, (length, inversions) in enumerate(lengths):
            print(f"+chain_length_{bit}={length}", file=handle)
            print(f"+chain_inverted_{bit}={inversions % 2}", file=handle)
    print(f"{len(lengths)} chains, {sum(length for length, _ in lengths)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
