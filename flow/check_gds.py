import argparse
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the top's merged GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True, help="the partition's cell name")
parser.add_argument("--partition-gds", required=True, help="the partition's own GDS")
parser.add_argument("--placements", type=int, required=True, help="copies of the partition in the top")
parser.add_argument("--black-boxes", nargs="*", default=[], help="masters that stream as empty cells")
arguments = parser.parse_args()


def load(path, name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: no cell {name} in {path}")
    return layout, cell


# Shapes the cell holds itself, by layer, and its instances by master. The
# merge gives a master that both levels use a second copy with a suffix ($1),
# which is dropped here so that the partition compares with its own GDS.
def contents(layout, cell):
    shapes = Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    instances = Counter(re.sub(r"\$\d+$", "", instance.cell.name) for instance in cell.each_inst())
    return shapes, instances


def placements(top, name):
    return sum(1 for instance in top.each_inst() if instance.cell.name == name)


failures = []

# PARTITION
layout, top = load(arguments.gds, arguments.top)
partition = layout.cell(arguments.partition)
if partition is None:
    sys.exit(f"gds: no cell {arguments.partition} in {arguments.gds}")
shapes, instances = contents(layout, partition)
renamed = {instance.cell.name for instance in partition.each_inst() if re.search(r"\$\d+$", instance.cell.name)}
box = partition.dbbox()
placed = placements(top, arguments.partition)
print(f"gds: {arguments.partition} placed {placed} times in {arguments.top}, {box.width():.3f} by {box.height():.3f} um, "
      f"{sum(instances.values())} instances of {len(instances)} masters, {sum(shapes.values())} shapes of its own on {len(shapes)} layers, {len(renamed)} masters renamed with a suffix")
if placed != arguments.placements:
    failures.append(f"{arguments.partition} placed {placed} times, not {arguments.placements}")
if partition.is_ghost_cell() or not shapes or not instances:
    failures.append(f"{arguments.partition} is empty or a black box")

# The merged cell must be the partition's layout as it stands in its own GDS.
own_layout, own = load(arguments.partition_gds, arguments.partition)
own_shapes, own_instances = contents(own_layout, own)
if (shapes, instances) != (own_shapes, own_instances):
    failures.append(f"{arguments.partition} differs from {arguments.partition_gds}")
else:
    print(f"gds: {arguments.partition} holds the same shapes and instances as {arguments.partition_gds}")

# BLACK BOXES
for name in arguments.black_boxes:
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    shapes, instances = contents(layout, cell)
    kind = "an empty cell" if cell.is_empty() else f"{sum(shapes.values())} shapes on {len(shapes)} layers"
    print(f"gds: {name} placed {placements(top, name)} times, {kind}, bounding box {cell.dbbox()}")

for failure in failures:
    print(f"gds: FAIL {failure}")
sys.exit(1 if failures else 0)
