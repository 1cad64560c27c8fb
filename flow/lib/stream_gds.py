# Streams a routed DEF to GDS and merges the layouts of its cells and blocks.
# Run as: klayout -zz -r stream_gds.py -rd top=T -rd def_file=D -rd gds_out=O
#         -rd lyt_file=LYT -rd map_file=MAP -rd lef_files="..." -rd gds_files="..."

import os
import sys

import pya

# The technology's reader settings, with every LEF given by its full path:
# the reader looks for others beside the DEF.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells come from their own GDS, so the abstracts that the DEF reader drew are
# emptied first. Vias stay as the reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A block's GDS holds the cells again: a later copy of a cell replaces the
# earlier one rather than adding to it.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Every cell placed in the design needs a layout. Cells inside a macro are
# the macro's own: the SRAMs hold a few empty ones.
errors = 0
top_cell = result.cell(top)
for index in top_cell.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty():
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        errors += 1

# Pins must be on the pin datatype (2) with their names on the text datatype (25)
pin_shapes = 0
labels = 0
for layer_index in result.layer_indexes():
    info = result.get_info(layer_index)
    shapes = top_cell.shapes(layer_index)
    if info.datatype == 2:
        pin_shapes += shapes.size()
    if info.datatype == 25:
        labels += shapes.size()
print(f"stream_gds: {pin_shapes} pin shapes, {labels} pin labels in {top}")
if pin_shapes == 0 or labels == 0:
    print("stream_gds: pins are missing from the pin or text datatype")
    errors += 1

# No time stamps, so that the same layout always streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(gds_out, save)
sys.exit(1 if errors else 0)
