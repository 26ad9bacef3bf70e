#!/usr/bin/env python3

import argparse
import math
import re
import sys

import numpy

LOGIC_MASTER = re.compile(r"_ASAP7_75t_")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def fail(message):
    print(f"spares: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# LIBRARY SIZES
def read_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)\s*\n(.*?)^END \2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+) ;", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return sizes, sites


# LAYOUT
class Layout:
    def __init__(self, path, sizes, sites, prefix):
        self.path = path
        text = read_text(path)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not (design and units and rows and section):
            fail(f"{path} lacks its design name, units, rows or components")
        self.design = design.group(1)
        scale = int(units.group(1))
        self.core = core_area(rows, sites, scale)

        spare_name = re.compile(re.escape(prefix) + r"(\d+)_(.+?)(?:_\d+)?$")
        self.spares = {}
        self.islands = {}
        self.names, self.masters, self.origins, self.centres = [], [], [], []
        listed = 0
        for entry in section.group(2).split(";"):
            fields = entry.split()
            if not fields:
                continue
            if fields[0] != "-" or len(fields) < 3:
                fail(f"unparsed component in {path}: {' '.join(fields)[:80]}")
            listed += 1
            name, master = fields[1], fields[2]
            place = PLACEMENT.search(entry)
            if name.startswith(prefix):
                match = spare_name.match(name)
                if not match:
                    fail(f"spare {name} does not follow {prefix}ISLAND_KIND_N")
                if not place:
                    fail(f"spare {name} is not placed in {path}")
                x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
                self.islands.setdefault(int(match.group(1)), []).append((x, y))
                self.spares.setdefault(match.group(2), []).append((x, y))
                continue
            if not LOGIC_MASTER.search(master) or PHYSICAL_MASTER.match(master):
                continue
            if not place:
                fail(f"logic cell {name} is not placed in {path}")
            if master not in sizes:
                fail(f"master {master} of {name} has no size in the library")
            x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
            width, height = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.names.append(name)
            self.masters.append(master)
            self.origins.append((x, y))
            self.centres.append((x + width / 2, y + height / 2))
        if listed != int(section.group(1)):
            fail(f"{path} declares {section.group(1)} components and lists {listed}")
        if not self.spares:
            fail(f"no spare cells named {prefix}* in {path}")
        if not self.names:
            fail(f"no logic cells in {path}")


# The DEF carries no core area, so the extent of the rows stands in for it.
# On the release layouts it is the core that the floorplan set.
def core_area(rows, sites, scale):
    low_x = low_y = math.inf
    high_x = high_y = -math.inf
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            fail(f"row site {site} has no size in the library")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        low_x, low_y = min(low_x, x), min(low_y, y)
        high_x = max(high_x, x + (int(across) - 1) * int(step_x) / scale + width)
        high_y = max(high_y, y + (int(up) - 1) * int(step_y) / scale + height)
    return low_x, low_y, high_x, high_y


# SPARE GRID
# Squares are cut and cells assigned by the centre of their box as in
# spare_sites of the placement stage, whose Tcl round() takes halves up.
class Grid:
    def __init__(self, core, pitch):
        self.low_x, self.low_y, high_x, high_y = core
        self.columns = max(1, math.floor((high_x - self.low_x) / pitch + 0.5))
        self.rows = max(1, math.floor((high_y - self.low_y) / pitch + 0.5))
        self.width = (high_x - self.low_x) / self.columns
        self.height = (high_y - self.low_y) / self.rows

    def square(self, x, y):
        return (min(self.columns - 1, max(0, int((x - self.low_x) / self.width))),
                min(self.rows - 1, max(0, int((y - self.low_y) / self.height))))

    def counts(self, centres):
        counts = {}
        for x, y in centres:
            place = self.square(x, y)
            counts[place] = counts.get(place, 0) + 1
        return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed-def", help="the level's placement, whose cells decide the islands")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="spare_pitch of the level, um")
    parser.add_argument("--min-cells", type=int, required=True, help="spare_min_cells of the level")
    parser.add_argument("--limit", type=float, default=25.0, help="um")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--island-extent", type=float, default=5.0,
                        help="um; an island spread wider was pulled apart by the legalizer")
    args = parser.parse_args()

    sizes, sites = read_sizes(args.lef)
    layout = Layout(args.def_file, sizes, sites, args.prefix)
    placed = layout
    if args.placed_def and args.placed_def != args.def_file:
        placed = Layout(args.placed_def, sizes, sites, args.prefix)
        if placed.design != layout.design:
            fail(f"{args.placed_def} holds {placed.design}, not {layout.design}")

    # DISTANCES
    # Measured between placement origins, as the placement stage's reach
    # report does, so that the two agree on every figure.
    cells = numpy.array(layout.origins)
    kinds = sorted(layout.spares)
    distances = numpy.empty((len(kinds), len(cells)))
    for index, kind in enumerate(kinds):
        nearest = numpy.full(len(cells), numpy.inf)
        for x, y in layout.spares[kind]:
            nearest = numpy.minimum(nearest, numpy.hypot(cells[:, 0] - x, cells[:, 1] - y))
        distances[index] = nearest

    # SQUARES AND ISLANDS
    # The islands were inserted on the placement's cells. Clock trees and
    # hold buffers fill squares later, so their count here decides nothing.
    grid = Grid(placed.core, args.pitch)
    placed_counts = grid.counts(placed.centres)
    counts = grid.counts(layout.centres)
    dense = [place for place, count in placed_counts.items() if count >= args.min_cells]

    # Islands stand only in those squares, each near its square's centre, so
    # an island belongs to the nearest of them. Its extent goes in the report
    # because the legalizer can pull an island apart.
    if not dense:
        fail(f"no square of {placed.path} holds {args.min_cells} logic cells")
    square_centres = numpy.array([(grid.low_x + (column + 0.5) * grid.width, grid.low_y + (row + 0.5) * grid.height)
                                  for column, row in dense])
    square_islands = {}
    whole_islands = set()
    for island, places in sorted(layout.islands.items()):
        places = numpy.array(places)
        middle = places.mean(axis=0)
        extent = places.max(axis=0) - places.min(axis=0)
        offset = numpy.hypot(*(square_centres - middle).T)
        home = dense[int(numpy.argmin(offset))]
        square_islands.setdefault(home, []).append(f"island {island} over {extent[0]:.1f} by {extent[1]:.1f} um, "
                                                   f"{offset.min():.1f} um off the square's centre")
        if max(extent) <= args.island_extent:
            whole_islands.add(home)

    print(f"spares: {layout.design} from {layout.path}, squares counted on {placed.path}")
    print(f"spares: {len(layout.names)} logic cells, {len(layout.islands)} islands, "
          f"{sum(len(places) for places in layout.spares.values())} spares of {len(kinds)} kinds")
    print(f"spares: grid of {grid.columns} by {grid.rows} squares of {grid.width:.2f} by {grid.height:.2f} um "
          f"from ({grid.low_x:.3f}, {grid.low_y:.3f}) um, {len(dense)} squares with {args.min_cells} or more "
          f"logic cells at placement, {sum(place not in square_islands for place in dense)} of them without an island")

    # FAR CELLS
    farthest = distances.max(axis=0)
    far = numpy.flatnonzero(farthest > args.limit)
    unexplained = 0
    for cell in far[numpy.argsort(-farthest[far], kind="stable")]:
        beyond = [kind for index, kind in enumerate(kinds) if distances[index, cell] > args.limit]
        which = f"all {len(kinds)} kinds" if len(beyond) == len(kinds) else ", ".join(beyond)
        column, row = grid.square(*layout.centres[cell])
        count = placed_counts.get((column, row), 0)
        square = f"square ({column}, {row})"
        if placed is layout:
            square += f" holds {count} logic cells"
        else:
            square += f" held {count} logic cells at placement, {counts[(column, row)]} here"
        held = ", ".join(square_islands.get((column, row), ["no island"]))
        if count < args.min_cells:
            reason = f"{square}, under {args.min_cells}, so it has no island"
        elif (column, row) in whole_islands:
            # An island stands at the logic cell nearest its square's centre,
            # so a cell at the far side of the square can lie beyond the limit.
            reason = f"{square}, at the far side from its {held}"
        else:
            reason = f"no reason, {square}, and {held}"
            unexplained += 1
        x, y = layout.origins[cell]
        print(f"spares: FAR {layout.names[cell]} {layout.masters[cell]} at ({x:.3f}, {y:.3f}) um, "
              f"beyond {args.limit:g} um from {which}, farthest {farthest[cell]:.2f} um, {reason}")

    print(f"spares: {len(far)} of {len(layout.names)} logic cells of {layout.design} lie more than {args.limit:g} um "
          f"from a spare of some kind, {len(far) - unexplained} with a reason, {unexplained} with no reason")
    if unexplained:
        print(f"spares: FAIL, {unexplained} far cells of {layout.design} have no reason")
        sys.exit(1)
    print(f"spares: PASS, {layout.design}")


if __name__ == "__main__":
    main()
