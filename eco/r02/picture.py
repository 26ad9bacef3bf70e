#!/usr/bin/env python3
"""Draw a metal revision over the top's outline: the die, the partitions and
SRAMs as boxes, and the nets that the revision routed, widened so that they
show at the scale of the die, M2 and M3 in their own colours."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file of the routed net names")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    sizes = macro_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("revision")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    wires = {"M2": layout.layer(12, 0), "M3": layout.layer(13, 0)}
    vias = layout.layer(20, 0)
    half = 300  # nm, half the drawn width of a wire

    section = None
    current = None
    statement = ""
    for line in open(args.def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            x0, y0, x1, y1 = (int(value) for pair in POINT.findall(line) for value in pair)
            top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
        elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1 and words[1] != "NETS":
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
            x, y = (int(value) for value in POINT.findall(line)[0])
            width, height = sizes[words[2]]
            if words[-2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macros).insert(db.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
        elif section == "NETS":
            if words[0] == "-":
                current = words[1] if words[1] in names else None
            if current is None:
                continue
            for part in re.split(r"\+ ROUTED|NEW", line)[1:]:
                tokens = part.split()
                if not tokens or tokens[0] not in ("M1", "M2", "M3"):
                    continue
                points = []
                x = y = None
                for px, py in POINT.findall(part):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x, y))
                if len(points) == 2 and tokens[0] in wires:
                    (x0, y0), (x1, y1) = points
                    box = db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                    top.shapes(wires[tokens[0]]).insert(box)
                elif len(points) == 1 and "VIA" in part:
                    x, y = points[0]
                    top.shapes(vias).insert(db.Box(x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "revision"
    for layer, colour, dither in ((outline, 0x404040, 1), (macros, 0xa0a0a0, 2), (wires["M2"], 0xd02020, 0),
                                  (wires["M3"], 0x2040d0, 0), (vias, 0x000000, 0)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {len(names)} nets")


if __name__ == "__main__":
    main()
