"""Deliberate test fault: a copy of a level's GDS with one kit SRAM moved down onto the SRAM below it.

usage: sram_abutted.py IN.gds OUT.gds TOP
"""
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} holds no cell {top_name}")
srams = [inst for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13_")]

# The closest pair that stands in one column
pairs = []
for upper in srams:
    for lower in srams:
        above, below = upper.bbox(), lower.bbox()
        if above.left < below.right and below.left < above.right and above.bottom >= below.top:
            pairs.append((above.bottom - below.top, upper, lower))
if not pairs:
    sys.exit(f"{top_name} holds no SRAM above another")
gap, upper, lower = min(pairs, key=lambda pair: pair[0])

upper.transform(db.Trans(0, -gap))
top.write(target)
print(f"moved {upper.property(1)} down {gap * layout.dbu:.3f} um onto {lower.property(1)} in {target}")
