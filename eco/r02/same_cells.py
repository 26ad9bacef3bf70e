#!/usr/bin/env python3
"""Fail unless two DEFs hold the same die, rows, pins and cells in the same
places, so that a metal change has left the base layers alone."""
import sys

SECTIONS = ("DIEAREA", "ROWS", "COMPONENTS", "PINS")


def sections(path):
    found = {name: [] for name in SECTIONS}
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if word == "DIEAREA":
                found["DIEAREA"].append(line)
            elif word == "ROW":
                found["ROWS"].append(line)
            elif word in ("COMPONENTS", "PINS"):
                current = word
            elif word == "END" and current and line.split()[1:2] == [current]:
                current = None
            elif current:
                found[current].append(line)
    return found


def main():
    base, revised = (sections(path) for path in sys.argv[1:3])
    failed = False
    for name in SECTIONS:
        if not base[name]:
            print(f"same_cells: {sys.argv[1]} has no {name}")
            failed = True
        elif base[name] != revised[name]:
            changed = sum(1 for old, new in zip(base[name], revised[name]) if old != new)
            changed += abs(len(base[name]) - len(revised[name]))
            print(f"same_cells: {name} differs in {changed} lines")
            failed = True
        else:
            print(f"same_cells: {name} unchanged, {len(base[name])} lines")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
