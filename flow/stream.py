# GDS of the final DEF with the kit's cell layouts, as the ASAP7 platform
# streams it. Run by $PYTHON_EXE with the klayout module:
# stream.py DEF GDS --top NAME --tech LYT --lef LEF... --gds CELL_GDS...
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("def_file")
parser.add_argument("gds_file")
arguments = parser.parse_args()

# The platform's layer map and reader options. The LEF paths are given whole,
# since the platform's file counts them from the DEF's folder.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# Cells keep only what the kit's GDS gives them; the vias that the DEF made
# stay as they are
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

# The fakeram and fakeregfile macros have no layout in the kit and stay
# empty black boxes
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fake", cell.name):
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
    if cell.name != final_top.name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

final.write(arguments.gds_file)
print(f"wrote {arguments.gds_file}")
sys.exit(1 if errors else 0)
