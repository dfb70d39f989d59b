"""Stream a routed DEF to GDS with the kit's cell layouts merged in.

Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... -rd top=...
        -rd tech=... -rd lefs="A.lef B.lef" -rd cell_gds="C.gds"
"""

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
# The LEF paths are given whole, because the technology's own are taken
# from the DEF's folder and a miss only drops the vias with a warning.
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the DEF are empty shells; the kit's GDS fills them.
shells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        shells.add(cell.name)
for path in cell_gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Only a shell that no GDS filled is an error. Some SRAM layouts hold
# empty cells of their own.
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in shells]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in empty:
    print("ERROR empty cell %s" % name)
for name in orphans:
    print("ERROR orphan cell %s" % name)

# The stream's date would otherwise go into the library and structure
# headers, and no two streams of one DEF would be equal byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print("wrote %s with %d cells" % (gds_file, result.cells()))
sys.exit(1 if empty or orphans else 0)
