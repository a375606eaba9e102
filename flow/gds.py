# Stream a routed level to GDS, with the kit's cell and SRAM layouts in place of their LEF views
import re
import sys
import pya

def_file = DEF
out_file = OUT
tech = pya.Technology()
tech.load(TECH)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = MAP
lefdef.lef_files = LEFS.split()
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells' layouts are read over the empty cells that their LEF left.
for gds in GDS.split():
    layout.read(gds)

# The libraries' unused cells are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Cells that stay empty are faults, except the SRAMs' own placeholders.
allowed = re.compile(ALLOW_EMPTY) if ALLOW_EMPTY else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("more than one top cell: " + " ".join(tops))
    sys.exit(1)

layout.write(out_file)
print("wrote %s: top %s, %d cells" % (out_file, top.name, len(list(top.called_cells())) + 1))
