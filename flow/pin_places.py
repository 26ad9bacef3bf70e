#!/usr/bin/env python3
"""Pin places of a level from its final DEF, as a list for the floorplan to keep."""
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("patterns", nargs="+", help="pin name patterns to list")
    parser.add_argument("--source", required=True, help="what the DEF is, for the first line")
    parser.add_argument("--boxes", action="store_true", help="list each pin's box by its corners instead")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    pin = re.compile(r"- (\S+) \+ NET \S+.*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                     r"\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.S)
    lines = []
    for name, layer, x0, y0, x1, y1, x, y, orient in pin.findall(section):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.patterns):
            continue
        if orient != "N":
            sys.exit(f"pin {name} has orientation {orient}, only N is read")
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        if args.boxes:
            corners = " ".join(f"{value / units:.3f}" for value in (x + x0, y + y0, x + x1, y + y1))
            lines.append(f"{name} {layer} {corners}")
            continue
        centre_x = (x + (x0 + x1) / 2) / units
        centre_y = (y + (y0 + y1) / 2) / units
        lines.append(f"{name} {layer} {centre_x:.4f} {centre_y:.4f} {(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}")
    if not lines:
        sys.exit(f"no pin of {args.def_file} matches {' '.join(args.patterns)}")
    shape = "lower left and upper right corners" if args.boxes else "centre x and y, width and height"
    print(f"# pin, layer, {shape} in um; written by flow/pin_places.py from {args.source}")
    print("\n".join(sorted(lines)))


if __name__ == "__main__":
    main()
