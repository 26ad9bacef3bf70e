#!/usr/bin/env python3
"""Power of a level's clock network from sign-off's power folder."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_folder")
    args = parser.parse_args()

    # Instances that sign-off's power run puts in its clock group
    members = set()
    with open(f"{args.power_folder}/clocks.log") as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] == "clock":
                members.add(fields[2])
    if not members:
        sys.exit(f"no clock group in {args.power_folder}/clocks.log")

    sums = {"clock": [0.0, 0.0, 0.0, 0.0], "all": [0.0, 0.0, 0.0, 0.0]}
    found = 0
    with open(f"{args.power_folder}/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            figures = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            sums["all"] = [a + b for a, b in zip(sums["all"], figures)]
            if row["instance"] in members:
                sums["clock"] = [a + b for a, b in zip(sums["clock"], figures)]
                found += 1
    if found != len(members):
        sys.exit(f"{len(members) - found} of the {len(members)} clock instances have no power row")

    print(f"clock network: {found} instances")
    for name, label in (("clock", "clock network"), ("all", "every instance")):
        internal, switching, leakage, total = (value * 1e3 for value in sums[name])
        print(f"{label}: internal {internal:.3f} mW, switching {switching:.3f} mW, "
              f"leakage {leakage:.4f} mW, total {total:.3f} mW")


if __name__ == "__main__":
    main()
