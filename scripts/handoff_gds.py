"""Checks that a hand-off GDS has its block as the only top cell, and that every lower block named as NAME=GDS is
merged with exactly the geometry of its own hand-off GDS.

Prints a one-line note for the list of views: the merged blocks and any cell left without layout.
"""

import sys

import klayout.db as kdb


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


path, top_name, *blocks = sys.argv[1:]
layout = kdb.Layout()
layout.read(path)

top_names = [cell.name for cell in layout.top_cells()]
if top_names != [top_name]:
    fail(f"{path} has top cells {top_names}, expected only {top_name}")
top = layout.cell(top_name)
if top.bbox().empty():
    fail(f"{path}: {top_name} is empty")

# Lower blocks
# The merge adds the block's copy of every standard cell to the top's own, so those cells hold each shape twice.
# The blocks are therefore compared by merged geometry on every layer, not shape by shape.
store = kdb.DeepShapeStore()
store.threads = 4
merged = []
for block in blocks:
    name, block_path = block.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        fail(f"{path} has no cell {name}")
    if cell.cell_index() not in top.called_cells():
        fail(f"{path}: {top_name} places no {name}")
    if cell.bbox().empty():
        fail(f"{path}: {name} has no layout")

    own = kdb.Layout()
    own.read(block_path)
    if own.cell(name) is None:
        fail(f"{block_path} has no cell {name}")
    ours, theirs = layer_indexes(layout), layer_indexes(own)
    for key in sorted(set(ours) | set(theirs)):
        here = kdb.Region(cell.begin_shapes_rec(ours[key]), store) if key in ours else kdb.Region()
        there = kdb.Region(own.cell(name).begin_shapes_rec(theirs[key]), store) if key in theirs else kdb.Region()
        if not (here ^ there).is_empty():
            fail(f"{path}: {name} differs from {block_path} on layer {key[0]}/{key[1]}")

    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    merged.append(f"{name} merged as in {block_path} and placed {placed} times")

empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty())
note = ["the flow's GDS"] + merged + ([f"empty cells {' '.join(empty)}"] if empty else [])
print(", ".join(note))
