import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"layout check: FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    print(f"read: {path}")
    return layout


def signature(layout, cell):
    """Shapes per layer, instances and extent of one cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    return shapes, cell.child_instances(), str(cell.dbbox())


parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS")
args = parser.parse_args()

# ONE TOP CELL OF THE LEVEL
layout = read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.level]:
    fail(f"{args.gds} has top cells {tops}, expected {args.level}")
top = layout.cell(args.level)

# EXTENT AGAINST THE ABSTRACT
with open(args.lef) as stream:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(), re.M)
if not size:
    fail(f"no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
if box.left < -1e-3 or box.bottom < -1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fail(f"{args.level} spans {box} in {args.gds}, the abstract {width} x {height} um")

# EMPTY CELLS
# The kit ships no layout for its SRAM models, so their cells stay empty and
# only the abstract stands for them.
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)
unexpected = [name for name in empty if not name.startswith("fake")]
if unexpected:
    fail(f"{len(unexpected)} empty cells in {args.gds}, such as {unexpected[0]}")

# MERGED PARTITIONS
# Each partition's cell in the level's GDS must be the partition's own layout.
for entry in args.partition:
    name, path = entry.split("=", 1)
    own = read(path)
    if layout.cell(name) is None or own.cell(name) is None:
        fail(f"no cell {name} in both {args.gds} and {path}")
    merged = signature(layout, layout.cell(name))
    alone = signature(own, own.cell(name))
    shapes = sum(merged[0].values())
    if merged != alone:
        fail(f"{name} in {args.gds} differs from {path}: {shapes} shapes and {merged[1]} instances "
             f"against {sum(alone[0].values())} and {alone[1]}")
    print(f"RESULT {args.level} holds {name} as in {path.split('/')[-1]}: {shapes} shapes on {len(merged[0])} layers, {merged[1]} instances")

print(f"RESULT {args.level} layout: {layout.cells()} cells, top {args.level} {width} x {height} um, "
      f"{len(empty)} empty SRAM cells ({', '.join(sorted(set(empty)))})")
