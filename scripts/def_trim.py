#!/usr/bin/env python3
"""Take the ends at lost loads off the ECO's cut nets in a DEF.

A cut net keeps its driver and most of its route, but no longer reaches the loads that the
ECO moved to a new net. Its wiring is kept, so that long runs and their neighbours' coupling
stay as routed, and only what lies within a margin of each lost load's cell is taken off:
vias and segments inside it go, segments that cross into it are cut at its edge, and pieces
no longer joined to the driver go too. The router then adds the branch to the new pin.

Each line of the trim list is: net, the driver's box, then the box of every lost load (four
numbers each, database units).
"""

import argparse
import re
import sys

SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*(;?)$")
VIA = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) \( (\S+) (\S+) \) (\S+)\s*(;?)$")
PATCH = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) \( (\S+) (\S+) \) (RECT \( \S+ \S+ \S+ \S+ \))\s*(;?)$")
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def parse_net(lines):
    """The net's header lines and its shapes: ('seg', layer, x1, y1, x2, y2), ('via', layer, x, y,
    name) or ('patch', layer, x, y, rectangle)."""
    head = []
    shapes = []
    for line in lines:
        text = line.strip()
        seg = SEGMENT.match(text)
        via = VIA.match(text)
        patch = PATCH.match(text)
        if patch:
            shapes.append(("patch", patch.group(1), int(patch.group(2)), int(patch.group(3)), patch.group(4)))
        elif seg:
            layer, x1, y1, x2, y2 = seg.group(1), seg.group(2), seg.group(3), seg.group(4), seg.group(5)
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            shapes.append(("seg", layer, x1, y1, x2, y2))
        elif via:
            shapes.append(("via", via.group(1), int(via.group(2)), int(via.group(3)), via.group(4)))
        elif text.startswith("+ ROUTED") or text.startswith("NEW"):
            raise SystemExit(f"def_trim: unreadable wire: {text}")
        else:
            head.append(line.rstrip("\n").rstrip(" ;"))
    return head, shapes


def clip(shape, boxes):
    """The segment less its parts inside the boxes, or None; a segment is cut at most at one end."""
    kind, layer, x1, y1, x2, y2 = shape
    for box in boxes:
        a, b = inside(x1, y1, box), inside(x2, y2, box)
        if a and b:
            return None
        if a or b:
            if not a:
                x1, y1, x2, y2 = x2, y2, x1, y1
            # move the inside end to the edge
            if y1 == y2:
                x1 = box[0] - 5 if x2 < x1 else box[2] + 5
            else:
                y1 = box[1] - 5 if y2 < y1 else box[3] + 5
    return (kind, layer, x1, y1, x2, y2)


def connected(shapes, driver):
    """The shapes joined to the driver's cell through shared points."""
    def points(shape):
        if shape[0] == "patch":
            return [(shape[1], shape[2], shape[3])]
        if shape[0] == "via":
            below = shape[1]
            above = LAYERS[LAYERS.index(below) + 1]
            return [(below, shape[2], shape[3]), (above, shape[2], shape[3])]
        return [(shape[1], shape[2], shape[3]), (shape[1], shape[4], shape[5])]

    def touches(shape, point):
        if shape[0] in ("via", "patch"):
            return point in points(shape)
        kind, layer, x1, y1, x2, y2 = shape
        return point[0] == layer and min(x1, x2) <= point[1] <= max(x1, x2) and min(y1, y2) <= point[2] <= max(y1, y2)

    reached = set(i for i, shape in enumerate(shapes) if any(inside(p[1], p[2], driver) for p in points(shape)))
    front = list(reached)
    while front:
        i = front.pop()
        for j, other in enumerate(shapes):
            if j in reached:
                continue
            if any(touches(other, p) for p in points(shapes[i])) or any(touches(shapes[i], p) for p in points(other)):
                reached.add(j)
                front.append(j)
    return [shape for i, shape in enumerate(shapes) if i in reached]


def write_net(head, shapes):
    out = list(head)
    for n, shape in enumerate(shapes):
        lead = "      + ROUTED" if n == 0 else "      NEW"
        if shape[0] in ("via", "patch"):
            out.append(f"{lead} {shape[1]} ( {shape[2]} {shape[3]} ) {shape[4]}")
        else:
            kind, layer, x1, y1, x2, y2 = shape
            out.append(f"{lead} {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    out[-1] += " ;"
    return [line + "\n" for line in out]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trim", required=True, help="trim list written by the ECO stage")
    parser.add_argument("--margin", type=int, default=2000, help="database units around each lost load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    trims = {}
    for line in open(args.trim):
        fields = line.split()
        if not fields:
            continue
        numbers = [int(value) for value in fields[1:]]
        if len(numbers) < 8 or len(numbers) % 4:
            raise SystemExit(f"def_trim: unreadable line: {line.strip()}")
        boxes = [grow(tuple(numbers[i:i + 4]), args.margin) for i in range(4, len(numbers), 4)]
        trims[fields[0]] = (tuple(numbers[:4]), boxes)

    lines = open(args.def_file).read().splitlines(keepends=True)
    out = []
    index = 0
    in_nets = False
    done = set()
    while index < len(lines):
        line = lines[index]
        text = line.strip()
        if text.startswith("NETS "):
            in_nets = True
        elif text.startswith("END NETS"):
            in_nets = False
        if in_nets and text.startswith("- ") and text.split()[1] in trims:
            name = text.split()[1]
            block = []
            while True:
                block.append(lines[index])
                if lines[index].rstrip().endswith(";"):
                    break
                index += 1
            head, shapes = parse_net(block)
            driver, boxes = trims[name]
            kept = [s for s in (clip(shape, boxes) if shape[0] == "seg" else
                                (None if any(inside(shape[2], shape[3], box) for box in boxes) else shape)
                                for shape in shapes) if s is not None]
            kept = connected(kept, driver)
            if not kept:
                raise SystemExit(f"def_trim: nothing of {name} stays joined to its driver")
            out.extend(write_net(head, kept))
            print(f"def_trim: {name} keeps {len(kept)} of {len(shapes)} shapes")
            done.add(name)
        else:
            out.append(line)
        index += 1

    missing = sorted(set(trims) - done)
    if missing:
        raise SystemExit(f"def_trim: not in the DEF: {' '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.writelines(out)


if __name__ == "__main__":
    sys.exit(main())
