#!/usr/bin/env python3
"""Open the ECO nets' routing guides on every layer.

The global router sees none of the held wiring, so it guides the ECO nets along met1 and met2,
which the held wiring fills around the register file, and the detailed router, which keeps
these nets to their guides' layers, then took long detours on them. Every guide box of a listed
net is opened on all layers from li1 to met4, so that the router can hop over a full row as
the 1.1 route did. Boxes of other nets are copied as they are.
"""

import argparse
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4"]


def read_guides(path):
    guides = {}
    order = []
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    index = 0
    while index < len(lines):
        name = lines[index]
        if lines[index + 1] != "(":
            raise SystemExit(f"eco_guides: net {name} has no opening bracket")
        boxes = []
        index += 2
        while lines[index] != ")":
            fields = lines[index].split()
            if len(fields) != 5:
                raise SystemExit(f"eco_guides: unreadable box {lines[index]}")
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
            index += 1
        guides[name] = boxes
        order.append(name)
        index += 1
    return order, guides


def lift(boxes):
    """Every box of the net on every layer from li1 to met4."""
    out = {(x1, y1, x2, y2, layer) for x1, y1, x2, y2, _ in boxes for layer in LAYERS}
    return sorted(out, key=lambda box: (LAYERS.index(box[4]), box[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order, guides = read_guides(args.guides)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    missing = [name for name in names if name not in guides]
    if missing:
        raise SystemExit(f"eco_guides: no guides for {' '.join(missing)}")

    lifted = 0
    with open(args.out, "w") as handle:
        for name in order:
            boxes = guides[name]
            if name in names:
                boxes = lift(boxes)
                lifted += 1
            handle.write(f"{name}\n(\n")
            for x1, y1, x2, y2, layer in boxes:
                handle.write(f"{x1} {y1} {x2} {y2} {layer}\n")
            handle.write(")\n")
    print(f"eco_guides: {lifted} nets opened on every layer")


if __name__ == "__main__":
    sys.exit(main())
