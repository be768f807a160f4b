# Block layout replaced in a merged GDS

import sys

import pya


def fail(text):
    print(f"replace_block_gds: {text}")
    sys.exit(1)


# Read the merged top and the new block
layout = pya.Layout()
layout.read(top_gds)
top = layout.top_cell()
old = layout.cell(block)
if old is None:
    fail(f"{top_gds} has no cell {block}")
placed = [inst for inst in top.each_inst() if inst.cell_index == old.cell_index()]
if not placed:
    fail(f"{top.name} places no {block}")
print(f"replace_block_gds: {top.name} places {block} {len(placed)} times")

new_layout = pya.Layout()
new_layout.read(block_gds)
if new_layout.top_cell().name != block:
    fail(f"the top cell of {block_gds} is {new_layout.top_cell().name}, not {block}")

# Copy the new block in beside the old one. Cells of the same name in both files
# (standard cells, macros, vias) keep the top's copy, so that nothing is drawn
# twice. The comparison below fails if a copy differs from the block's.
old.name = f"{block}_replaced"
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(block_gds, options)
new = layout.cell(block)

# Move the instances to the new block and drop the old one with the cells that
# only it used
for inst in placed:
    inst.cell_index = new.cell_index()
layout.prune_cell(old.cell_index(), -1)

# Check the result
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    fail(f"top cells after the merge: {', '.join(tops)}")
count = sum(1 for inst in top.each_inst() if inst.cell_index == new.cell_index())
if count != len(placed):
    fail(f"{block} is placed {count} times after the merge, {len(placed)} before")

# Give both layouts the same layers before comparing them, because the
# comparison counts a layer that only one layout has as a difference even where
# the cell has no shape on it. The top has layers that a block does not use.
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    new_layout.layer(info)
for info in [new_layout.get_info(index) for index in new_layout.layer_indexes()]:
    layout.layer(info)
# Ignore repeated shapes. The flow's merge of the top adds each shared cell's
# shapes once for every file that holds the cell (the kit's and each
# partition's), so a standard cell in the top can carry the same box three times.
same = pya.LayoutDiff().compare(new, new_layout.top_cell(), pya.LayoutDiff.Silent | pya.LayoutDiff.IgnoreDuplicates)
if not same:
    fail(f"{block} in the merged layout differs from {block_gds}")
print(f"replace_block_gds: {block} in the merged layout equals {block_gds}")

layout.write(out_gds)
print(f"replace_block_gds: wrote {out_gds}")
