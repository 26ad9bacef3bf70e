#!/usr/bin/env python3
"""Cut the branches of the islands' tie nets that led to untied spare inputs.

The tie nets keep every other wire and via exactly as they are, so that the
layers that a branch did not use stay unchanged. A branch is the pin's M1-M2
via, then each wire, via or patch that is left with a free end, until none
is. Every other net of the DEF is copied as it is."""
import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_statement(text, index):
    """One path of a net's wiring: its layer and its shapes."""
    body = text.split("RECT")[0]
    tokens = body.split()
    layer = tokens[0]
    points = []
    x = y = None
    for px, py in POINT.findall(body):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    tail = body[body.rfind(")") + 1:].split() if ")" in body else []
    via = tail[0] if tail and tail[0] not in ("MASK",) else None
    if "RECT" in text:
        return {"index": index, "kind": "patch", "layer": layer, "point": points[0]}
    if via and len(points) == 1:
        return {"index": index, "kind": "via", "layer": layer, "point": points[0], "via": via,
                "top": LAYERS[LAYERS.index(layer) + 1]}
    if len(points) == 2 and not via:
        return {"index": index, "kind": "wire", "layer": layer, "ends": points}
    raise ValueError(f"path of a form that is not pruned: {text.strip()}")


def on_wire(point, wire):
    (x0, y0), (x1, y1) = wire["ends"]
    x, y = point
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)


def touching(shapes, shape, layer, point, pins, cut):
    """Other shapes, and pins that stay on the net, that meet a shape at a
    point of a layer. Pins have M1 and M2 shapes, given by their boxes. A
    point where an input's via was cut meets no pin."""
    count = 0
    if point not in cut:
        x, y = point
        count += sum(1 for pin_layer, x0, y0, x1, y1 in pins
                     if pin_layer == layer and x0 <= x <= x1 and y0 <= y <= y1)
    for other in shapes:
        if other is shape:
            continue
        if other["kind"] == "wire" and other["layer"] == layer and on_wire(point, other):
            count += 1
        elif other["kind"] == "via" and other["point"] == point and layer in (other["layer"], other["top"]):
            count += 1
        elif other["kind"] == "patch" and other["layer"] == layer and other["point"] == point:
            count += 1
    return count


def prune(statements, boxes, pins):
    shapes = [parse_statement(text, index) for index, text in enumerate(statements)]
    removed = set()

    # The M1-M2 vias on untied inputs.
    for shape in shapes:
        if shape["kind"] == "via" and shape["layer"] == "M1":
            x, y = shape["point"]
            if any(layer == "M1" and x0 <= x <= x1 and y0 <= y <= y1 for layer, x0, y0, x1, y1 in boxes):
                removed.add(shape["index"])
    pins_cut = len(removed)
    cut = {shapes[index]["point"] for index in removed}

    # Free ends, until none is left.
    changed = True
    while changed:
        changed = False
        left = [shape for shape in shapes if shape["index"] not in removed]
        for shape in left:
            if shape["kind"] == "wire":
                ends = [(shape["layer"], end) for end in shape["ends"]]
            elif shape["kind"] == "via":
                ends = [(shape["top"], shape["point"])]
                if shape["layer"] != "M1":
                    ends.append((shape["layer"], shape["point"]))
            else:
                ends = [(shape["layer"], shape["point"])]
            if any(touching(left, shape, layer, point, pins, cut) == 0 for layer, point in ends):
                removed.add(shape["index"])
                changed = True
                break
    layers = sorted({shapes[index]["layer"] if shapes[index]["kind"] != "via" else
                     f"{shapes[index]['layer']}-{shapes[index]['top']}" for index in removed})
    return removed, pins_cut, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--untied", required=True,
                        help="lines of: cut|keep net layer x0 y0 x1 y1, the shapes of untied inputs and of the pins left")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    boxes = defaultdict(list)
    pins = defaultdict(list)
    for line in open(args.untied):
        fields = line.split()
        if fields:
            kind, net, layer = fields[0], fields[1], fields[2]
            (boxes if kind == "cut" else pins)[net].append((layer,) + tuple(int(value) for value in fields[3:7]))

    lines = open(args.def_file).read().splitlines(keepends=True)
    out = []
    inside = False
    index = 0
    pruned = set()
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        match = re.match(r"^\s*- (\S+)", line) if inside else None
        if not match or match.group(1) not in boxes:
            out.append(line)
            index += 1
            continue

        # Gather the entry, split at ROUTED and at each NEW.
        name = match.group(1)
        entry = [line]
        while not entry[-1].rstrip().endswith(";"):
            index += 1
            entry.append(lines[index])
        index += 1
        text = "".join(entry)
        head, _, wiring = text.partition("+ ROUTED")
        if not wiring:
            print(f"prune_ties: {name} has no wiring", file=sys.stderr)
            sys.exit(1)
        wiring = wiring.rstrip().rstrip(";")
        statements = [part for part in re.split(r"\n\s*NEW ", "\n" + wiring.strip()) if part.strip()]
        try:
            removed, pins_cut, layers = prune(statements, boxes[name], pins[name])
        except ValueError as error:
            print(f"prune_ties: {name}: {error}", file=sys.stderr)
            sys.exit(1)
        if pins_cut == 0:
            print(f"prune_ties: {name}: no via on an untied input", file=sys.stderr)
            sys.exit(1)
        kept = [statement.strip() for position, statement in enumerate(statements) if position not in removed]
        out.append(head.rstrip() + "\n")
        out.append("      + ROUTED " + kept[0] + "\n")
        out.extend("      NEW " + statement + "\n" for statement in kept[1:])
        out[-1] = out[-1].rstrip("\n") + " ;\n"
        pruned.add(name)
        print(f"prune_ties: {name}, {pins_cut} input vias and {len(removed) - pins_cut} more shapes cut, "
              f"on {' '.join(layers)}")

    missing = set(boxes) - pruned
    if missing:
        print(f"prune_ties: not in the DEF: {' '.join(sorted(missing))}", file=sys.stderr)
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.writelines(out)


if __name__ == "__main__":
    main()
