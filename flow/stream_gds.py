# ============================================================================
# stream_gds.py: KLayout merge of DEF, cell and block layouts
# ============================================================================

import re
import sys

import pya

# Set by klayout -rd
# tech_file, def_file, lef_files, cell_gds, block_gds, top_cell, allow_empty, out_file

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
              "V5": (55, 0), "V6": (65, 0), "V7": (75, 0)}


def paths(text):
    return [path for path in text.split(",") if path]


# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# Absolute LEF paths, so that the vias do not depend on the DEF's folder
options.lefdef_config.lef_files = paths(lef_files)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)

# The DEF reader draws each cell from its LEF; the layouts replace them.
# Generated via cells take the design's name, so that a block's vias never
# collide with the top's.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = top_cell + "_" + cell.name
    else:
        cell.clear()

# ----------------------------------------------------------------------------
# Cell and block layouts
# ----------------------------------------------------------------------------

for path in paths(cell_gds):
    print("Reading", path)
    layout.read(path)

# A block brings copies of the kit's cells, identical to those read above.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in paths(block_gds):
    print("Reading", path)
    layout.read(path, overwrite)

# ----------------------------------------------------------------------------
# Design tree only, with checks
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(layout.cell(top_cell))

# An empty via cell means that the DEF reader lost the via's geometry.
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print("Empty cell allowed:", cell.name)
        else:
            print("Error: no layout for cell", cell.name)
            errors += 1

top_result = result.cell(top_cell)
for name, (layer, datatype) in VIA_LAYERS.items():
    index = result.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = top_result.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"{name} shapes: {count}")

result.write(out_file)
print("Wrote", out_file)
sys.exit(1 if errors else 0)
