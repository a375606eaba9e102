"""Writes a copy of a GDS without its antenna diodes: input, output and top cell as arguments."""
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    sys.exit(f"{source} holds no sg13g2_antennanp")

removed = 0
for parent_index in list(diode.each_parent_cell()):
    parent = layout.cell(parent_index)
    for instance in list(parent.each_inst()):
        if instance.cell_index == diode.cell_index():
            instance.delete()
            removed += 1
layout.cell(top_name).write(target)
print(f"removed {removed} antenna diodes from {top_name}")
