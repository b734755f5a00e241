#!/usr/bin/env python3
"""Copy the wiring of some nets from one DEF into another.

The ECO routes its own nets in a session where every other net is special wiring. This takes
those nets' statements from that session's DEF and puts them in place of the same nets in the
DEF with the changed connectivity, leaving every other line as it was. It fails if a net is
missing or unrouted in either file, or if the cells differ between the two.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def sections(lines):
    """Line ranges of the COMPONENTS and NETS sections."""
    found = {}
    for name in ("COMPONENTS", "NETS"):
        start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
        if start is None or end is None or end < start:
            raise SystemExit(f"def_splice: no {name} section")
        found[name] = (start, end)
    return found


def net_statements(lines, start, end):
    """Each net's name with the line range of its statement."""
    statements = {}
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            raise SystemExit(f"def_splice: line {index + 1} starts no net: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"def_splice: net {match.group(1)} has no end")
        statements[match.group(1)] = (first, index + 1)
        index += 1
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF with the changed connectivity")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        raise SystemExit("def_splice: no nets to copy")

    base_sections = sections(base)
    routed_sections = sections(routed)
    components = base[slice(*base_sections["COMPONENTS"])]
    if components != routed[slice(*routed_sections["COMPONENTS"])]:
        raise SystemExit("def_splice: the two DEFs place different cells")

    base_nets = net_statements(base, *base_sections["NETS"])
    routed_nets = net_statements(routed, *routed_sections["NETS"])
    replacements = {}
    for name in names:
        if name not in base_nets or name not in routed_nets:
            raise SystemExit(f"def_splice: net {name} is missing from a DEF")
        statement = routed[slice(*routed_nets[name])]
        if not any("+ ROUTED" in line for line in statement):
            raise SystemExit(f"def_splice: net {name} is not routed in {args.routed}")
        replacements[base_nets[name][0]] = (base_nets[name][1], statement)

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            end, statement = replacements[index]
            out.extend(statement)
            index = end
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {len(replacements)} nets copied into {args.out}")


if __name__ == "__main__":
    sys.exit(main())
