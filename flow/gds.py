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


def shapes_of(cell):
    found = []
    for index in cell.layout().layer_indexes():
        info = cell.layout().get_info(index)
        for shape in cell.shapes(index).each():
            found.append((info.layer, info.datatype, str(shape)))
    return sorted(found)


# Hardened blocks
# Each block's own GDS fills its empty cell. Cells that the block shares with the
# kit are taken from the kit's layouts already read, and a via of the block keeps
# its name only where the top has the same via, or it would take the top's shapes.
blocks = globals().get("BLOCKS", "")
for gds in blocks.split():
    block = pya.Layout()
    block.read(gds)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None or not target.is_empty():
        print("no empty cell %s in %s for %s" % (source.name, top.name, gds))
        sys.exit(1)
    if block.dbu != layout.dbu:
        print("%s has a database unit of %g, the top %g" % (gds, block.dbu, layout.dbu))
        sys.exit(1)

    mapped = {source.cell_index(): target.cell_index()}
    copied = [source]
    for cell in block.each_cell():
        if cell.cell_index() == source.cell_index():
            continue
        kept = layout.cell(cell.name)
        if kept is not None and kept.is_empty() and cell.is_empty():
            mapped[cell.cell_index()] = kept.cell_index()
            continue
        if kept is not None and not kept.is_empty() and (not cell.name.startswith("VIA_") or shapes_of(kept) == shapes_of(cell)):
            mapped[cell.cell_index()] = kept.cell_index()
            continue
        name = cell.name if kept is None else "%s_%s" % (source.name, cell.name)
        mapped[cell.cell_index()] = layout.add_cell(name)
        copied.append(cell)

    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    for cell in copied:
        into = layout.cell(mapped[cell.cell_index()])
        for index, layer in layers.items():
            into.shapes(layer).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            into.insert(array)
    print("merged %s: %d cells of its own, %d from the kit" % (gds, len(copied), len(mapped) - len(copied)))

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

# Without time stamps, a layout streamed again gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("wrote %s: top %s, %d cells" % (out_file, top.name, len(list(top.called_cells())) + 1))
