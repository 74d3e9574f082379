import os
import re
import sys

import pya

# KLayout runs this file with -rd; each setting also comes from the environment
settings = {}
for name in ("design", "def_file", "tech_file", "lef_files", "cell_gds", "block_gds", "out_file", "allow_empty"):
    value = globals().get(name)
    if value is None:
        value = os.environ.get(name.upper(), "")
    settings[name] = value

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

technology = pya.Technology()
technology.load(settings["tech_file"])
options = technology.load_layout_options
# the reader takes relative LEF paths from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in settings["lef_files"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(settings["design"])
if top is None:
    sys.exit("gds_merge: the DEF has no cell %s" % settings["design"])

# the DEF reader draws cells from their LEF views, which the real layouts replace
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in settings["cell_gds"].split():
    layout.read(path)

# A partition's layout holds the same standard cells again, and its own top cell replaces the
# empty one that its LEF view left.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in settings["block_gds"].split():
    layout.read(path, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(settings["design"])
merged_top.copy_tree(top)

# Pins come on their own datatype only; a copy on the drawn datatype makes them metal for the
# deck and for the wires of a level above, which may end on the pin shape.
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    target = merged.layer(info.layer, DRAWN_DATATYPE)
    for shape in merged_top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            merged_top.shapes(target).insert(shape)
            copied += 1
print("gds_merge: %d pin shapes copied to datatype %d" % (copied, DRAWN_DATATYPE))

errors = 0
allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print("gds_merge: cell %s has no layout" % cell.name)
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print("gds_merge: cell %s is placed nowhere" % cell.name)
        errors += 1

# no timestamps, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(settings["out_file"], options)
print("gds_merge: wrote %s, %d cells" % (settings["out_file"], merged.cells()))
sys.exit(1 if errors else 0)
