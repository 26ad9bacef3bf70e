#!/usr/bin/env python3
"""Put the wiring of the touched nets, routed in the scratch copy, into the
patched layout's DEF. Every other line of the patched DEF is kept as it is."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
KEYWORDS = {"RECT", "MASK", "NEW", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "USE", "SOURCE", "WEIGHT",
            "PROPERTY", "NONDEFAULTRULE", "ROUTED", "FIXED", "COVER"}


def net_entries(lines):
    """NETS entries by name, each as its list of lines."""
    entries = {}
    inside = False
    name = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = ENTRY.match(line)
        if name is None and match:
            name = match.group(1)
            entries[name] = []
        if name is not None:
            entries[name].append(line)
            if line.rstrip().endswith(";"):
                name = None
    return entries


def defined_vias(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = ENTRY.match(line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of touched net names")
    parser.add_argument("--tech-vias", required=True, help="technology LEF, for its via names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = net_entries(open(args.routed).read().splitlines(keepends=True))
    tech_vias = set(re.findall(r"^VIA (\S+)", open(args.tech_vias).read(), re.M))
    vias = defined_vias(patched) | tech_vias

    failures = []
    for name in names:
        if name not in routed:
            failures.append(f"{name}: not in the routed DEF")
            continue
        text = "".join(routed[name])
        pins = len(re.findall(r"\( \S+ \S+ \)", text.split("+")[0]))
        if pins > 1 and "+ ROUTED" not in text:
            failures.append(f"{name}: {pins} pins, not routed")
        for via in re.findall(r"\)\s+(\w+)", text):
            if via not in vias and via not in KEYWORDS:
                failures.append(f"{name}: via {via} is not defined")

    # Replace each touched entry in place.
    out = []
    inside = False
    skipping = False
    replaced = set()
    for line in patched:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and not skipping:
            match = ENTRY.match(line)
            if match and match.group(1) in names:
                out.extend(routed.get(match.group(1), [line]))
                replaced.add(match.group(1))
                skipping = not line.rstrip().endswith(";")
                continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        out.append(line)

    for name in names:
        if name not in replaced:
            failures.append(f"{name}: not in the patched DEF")
    if failures:
        for failure in failures:
            print(f"splice_def: {failure}", file=sys.stderr)
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice_def: {len(replaced)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
