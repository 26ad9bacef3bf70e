#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

# Clocks and resets keep their own rows whatever the grouping.
SINGLES = re.compile(r"(clk|clk_core|_n|presetn)$")


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

    pins = []
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            continue
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        turn = ORIENTATIONS[place.group(3)]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+)(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            ax, ay = turn(int(x0), int(y0))
            bx, by = turn(int(x1), int(y1))
            shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                           origin_x + max(ax, bx), origin_y + max(ay, by)))
        pins.append({"name": name.group(1), "use": use.group(1) if use else "SIGNAL",
                     "shapes": shapes})
    return units, die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    distances = {"south": y0 - die[1], "north": die[3] - y1,
                 "west": x0 - die[0], "east": die[2] - x1}
    return min(distances, key=distances.get)


def group_of(name, fold_ports, by_prefix):
    base = re.sub(r"\[\d+\]$", "", name)
    if fold_ports:
        base = re.sub(r"^([a-z]+)\d+_", r"\1P_", base)
    if by_prefix and not SINGLES.search(base) and "_" in base:
        return base.split("_")[0] + "_*"
    return base


def main():
    parser = argparse.ArgumentParser(
        description="Count a layout's pins by group, edge and layer from the PINS section of its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--fold-ports", action="store_true",
                        help="count rx0_* to rx3_* (and alike) as rxP_*")
    parser.add_argument("--by-prefix", action="store_true",
                        help="group signals by the name before the first underscore")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    design = re.search(r"^DESIGN (\S+)", open(args.def_file).read(), re.M).group(1)

    # SIGNAL PINS
    counts = defaultdict(lambda: defaultdict(int))
    spans = {}
    order = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = group_of(pin["name"], args.fold_ports, args.by_prefix)
        if group not in counts:
            order.append(group)
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        counts[group][(edge, shape[0])] += 1
        along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
        low, high = spans.get(group, (along, along))
        spans[group] = (min(low, along), max(high, along))

    print(f"Pins of {design}, from {args.def_file} (written by flow/pin_map.py)")
    print()
    print(f"{'group':<24} {'pins':>5}  {'along the edge (um)':<20} edge and layer")
    for group in sorted(order):
        total = sum(counts[group].values())
        low, high = spans[group]
        where = ", ".join(f"{edge} {layer} {count}"
                          for (edge, layer), count in sorted(counts[group].items()))
        print(f"{group:<24} {total:>5}  {f'{low / units:.2f} to {high / units:.2f}':<20} {where}")
    edges = defaultdict(int)
    for group in order:
        for (edge, layer), count in counts[group].items():
            edges[(edge, layer)] += count
    print(f"{'all signals':<24} {sum(edges.values()):>5}  "
          + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))

    # SUPPLY PINS
    print()
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            horizontal = (shapes[0][3] - shapes[0][1]) > (shapes[0][4] - shapes[0][2])
            width = (shapes[0][4] - shapes[0][2]) if horizontal else (shapes[0][3] - shapes[0][1])
            starts = sorted(shape[2] if horizontal else shape[1] for shape in shapes)
            steps = sorted({b - a for a, b in zip(starts, starts[1:])})
            pitch = ", ".join(f"{step / units:g}" for step in steps) or "-"
            print(f"{pin['name']:<4} {layer}: {len(shapes)} {'horizontal' if horizontal else 'vertical'} "
                  f"straps, {width / units:g} um wide, pitch {pitch} um")


if __name__ == "__main__":
    sys.exit(main())
