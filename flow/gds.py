# =============================================================================
# gds.py : routed DEF and cell layouts merged into one GDS
# =============================================================================
# klayout -zz -r flow/gds.py -rd def_file=.. -rd gds_file=.. -rd tech_file=..
#     -rd lef_files=".." -rd cell_gds=".." -rd allow_empty=REGEX

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEFs relative to the DEF's folder, so they
# are given here with full paths. The kit's cells come from their GDS and
# keep their names, so they stay instances of the library's layouts.
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds.split()
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Only the SRAMs, which have no layout in the kit, may stay empty.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if re.fullmatch(allow_empty, cell.name):
        continue
    empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells without a layout, first {empty[0]}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")
