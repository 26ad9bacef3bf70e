#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil

# A case line reads OPERATION CORNERS NET [FACTOR]. NET is a regular
# expression that must match a whole net name as the SPEF spells it, and
# CORNERS is a list of corner files such as SS or SS,TT,FF.
#   scale CORNERS NET FACTOR   every resistance of the matching nets times FACTOR
#   drop  CORNERS NET          the matching nets lose their sections
# A corner that no line names is copied unchanged.
CORNERS = ("SS", "TT", "FF")


def read_case(path):
    edits = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        corners = words[1].split(",") if len(words) > 1 else []
        if words[0] == "scale" and len(words) == 4:
            edits.append(("scale", corners, re.compile(words[2]), float(words[3])))
        elif words[0] == "drop" and len(words) == 3:
            edits.append(("drop", corners, re.compile(words[2]), None))
        else:
            raise SystemExit(f"edit: unparsed line {number} of {path}")
        if not corners or any(corner not in CORNERS for corner in corners):
            raise SystemExit(f"edit: unknown corner on line {number} of {path}")
    return edits


def name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
        elif inside:
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
            elif line.strip():
                break
    return names


def edit(source, target, edits):
    lines = source.read_text().splitlines(keepends=True)
    names = name_map(lines)
    chosen = {}
    for operation, _, pattern, factor in edits:
        found = [key for key, name in names.items() if pattern.fullmatch(name)]
        if not found:
            raise SystemExit(f"edit: no net of {source} matches {pattern.pattern}")
        for key in found:
            chosen[key] = (operation, factor)

    out = []
    net = None
    section = None
    scaled = dropped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            net = chosen.get(words[1])
            section = None
            if net and net[0] == "drop":
                dropped += 1
        if net and net[0] == "drop":
            if words[:1] == ["*END"]:
                net = None
            continue
        if net and words and words[0].startswith("*"):
            section = words[0]
        elif net and section == "*RES" and len(words) == 4:
            words[3] = f"{float(words[3]) * net[1]:g}"
            line = " ".join(words) + "\n"
            scaled += 1
        if words[:1] == ["*END"]:
            net = None
        out.append(line)
    target.write_text("".join(out))
    print(f"edit: {target.name}, {scaled} resistances scaled, {dropped} nets dropped")


def main():
    parser = argparse.ArgumentParser(description="Faulty copy of a folder of corner SPEFs")
    parser.add_argument("--spef-dir", required=True, type=pathlib.Path)
    parser.add_argument("--case", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    edits = read_case(arguments.case)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        source = arguments.spef_dir / f"{corner}.spef"
        target = arguments.out / f"{corner}.spef"
        corner_edits = [item for item in edits if corner in item[1]]
        if corner_edits:
            edit(source, target, corner_edits)
        else:
            shutil.copyfile(source, target)


if __name__ == "__main__":
    main()
