# =============================================================================
# gds_rename.py : layout copy with its top cell renamed
# =============================================================================

# klayout -zz -r flow/gds_rename.py -rd in_file=.. -rd out_file=..
#     -rd from_cell=.. -rd to_cell=..

import sys

import pya

layout = pya.Layout()
layout.read(in_file)
tops = [cell for cell in layout.top_cells() if cell.name == from_cell]
if len(tops) != 1:
    print(f"gds_rename: {len(tops)} top cells named {from_cell} in {in_file}", file=sys.stderr, flush=True)
    sys.exit(1)
if layout.has_cell(to_cell):
    print(f"gds_rename: {in_file} already holds a cell {to_cell}", file=sys.stderr, flush=True)
    sys.exit(1)
tops[0].name = to_cell
layout.write(out_file)
print(f"gds_rename: {from_cell} written as {to_cell} to {out_file}")
