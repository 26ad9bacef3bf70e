#!/usr/bin/env python3
"""Distance from every logic cell of a placed DEF to the nearest spare of each kind."""
import argparse
import re
import sys

import numpy


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
    for name, master, x, y in pattern.findall(section):
        yield name, master, int(x) / units, int(y) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    spares = {}
    logic = []
    for name, master, x, y in read_components(args.def_file):
        if name.startswith(args.prefix):
            match = re.match(re.escape(args.prefix) + r"\d+_(.+?)(?:_\d+)?$", name)
            if not match:
                sys.exit(f"spare {name} does not follow {args.prefix}ISLAND_KIND_N")
            spares.setdefault(match.group(1), []).append((x, y))
        elif re.search(r"_ASAP7_75t_", master) and not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            logic.append((x, y))
    if not spares:
        sys.exit(f"no spare cells named {args.prefix}* in {args.def_file}")
    if not logic:
        sys.exit(f"no logic cells in {args.def_file}")

    cells = numpy.array(logic)
    print(f"{len(logic)} logic cells, {sum(len(places) for places in spares.values())} spare cells")
    print(f"{'kind':<10} {'count':>5} {'mean_um':>8} {'p99_um':>8} {'max_um':>8}")
    for kind in sorted(spares):
        places = numpy.array(spares[kind])
        distance = numpy.full(len(cells), numpy.inf)
        for x, y in places:
            distance = numpy.minimum(distance, numpy.hypot(cells[:, 0] - x, cells[:, 1] - y))
        print(f"{kind:<10} {len(places):>5} {distance.mean():>8.2f} {numpy.percentile(distance, 99):>8.2f} {distance.max():>8.2f}")


if __name__ == "__main__":
    main()
