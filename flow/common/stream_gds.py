# GDS of a finished level from its DEF and the layouts of its cells

import re
import sys

import pya

lef_files = lefs.split()
layout_files = gds.split()

# Read the DEF with the platform's layer map, taking the LEFs as given
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")
print(f"stream: {def_file} read, {layout.cells()} cells")

# Empty the cells that stand for LEF macros, keeping the vias of the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the layouts: hardened blocks first, the kit's cells last,
# each replacing a cell of the same name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layout_files:
    layout.read(path, merge)
    print(f"stream: cells from {path}")

# Keep the design's own tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(black_boxes) if black_boxes else None
faults = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            faults += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"stream: ERROR stray top cell {cell.name}")
        faults += 1
if faults:
    sys.exit(f"stream: {faults} faults, no GDS written")

# Leave the dates out, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print(f"stream: {out_file} written, {result.cells()} cells")
