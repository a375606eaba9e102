"""Writes a layout that holds only a block's kit SRAMs, placed as in the block.

usage: sram_pairs.py BLOCK.gds OUT.gds GAP_UM

The kit's decks then judge the SRAMs against each other with nothing else
drawn. With a GAP_UM above 0, every SRAM that stands on another one's top
edge is moved up by that much, which gives the same SRAMs with a channel.
"""
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: sram_pairs.py BLOCK.gds OUT.gds GAP_UM")
source, target, gap = sys.argv[1], sys.argv[2], float(sys.argv[3])

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Only the SRAMs stay in the top cell.
top.clear_shapes()
srams = []
for inst in list(top.each_inst()):
    if inst.cell.name.startswith("RM_IHPSG13"):
        srams.append(inst)
    else:
        inst.delete()
if not srams:
    sys.exit(f"FAIL sram pairs: no kit SRAM in {source}")

# SRAMs that stand on another SRAM's top edge
boxes = [inst.dbbox() for inst in srams]
stacked = []
for index, box in enumerate(boxes):
    for other in boxes:
        if abs(box.bottom - other.top) < 0.001 and box.left < other.right and other.left < box.right:
            stacked.append(index)
            break
for index in stacked:
    srams[index].transform(db.DTrans(0.0, gap))

# Cells that no SRAM uses
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.delete_cell_rec(cell_index)

layout.write(target)
print(f"{len(srams)} SRAMs, {len(stacked)} standing on another, moved up {gap:g} um, in {target}")
for inst in srams:
    box = inst.dbbox()
    print(f"  {inst.cell.name} ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
