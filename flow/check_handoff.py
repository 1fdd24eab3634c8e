# =============================================================================
# check_handoff.py : reads the hand-off GDS against its abstract
# =============================================================================

import os
import re
import sys

import klayout.db as db

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# view_dir, tech_file, settings and the cell name top come from the command
# line (-rd).


# The layout viewer returns 0 for sys.exit with a message, so the message is
# printed and the status given as a number.
def stop(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


gds_file = os.path.join(view_dir, top + ".gds")
lef_file = os.path.join(view_dir, top + ".lef")
for path in (gds_file, lef_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"check gds: view {path} is missing or empty")

with open(settings) as stream:
    text = stream.read()
keepout = [float(value) for value in
           re.search(r"set flow\(keepout\)\s+\{([\d.]+) ([\d.]+)\}", text).groups()]
keepout_layers = re.search(r"set flow\(keepout_layers\)\s+\{([^}]*)\}", text).group(1).split()

with open(lef_file) as stream:
    width, height = (float(value) for value in
                     re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read()).groups())

# GDS numbers of each layer name, from the kit's technology file
with open(tech_file) as stream:
    layer_map = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read()):
        layer_map[name] = (int(number), int(datatype))

faults = []

# -----------------------------------------------------------------------------
# Top cell and outline
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_file)
cells = [cell for cell in layout.top_cells() if cell.name == top]
if not cells:
    stop(f"check gds: no top cell {top} in {gds_file}")
cell = cells[0]

box = cell.dbbox()
print(f"gds: {cell.name} from ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um")
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
        or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    faults.append(f"outline differs from the abstract's {width} x {height} um")

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# Shapes that only touch the corner's edges lie outside it.
corner = db.DBox(width - keepout[0], height - keepout[1], width, height)
inside = corner.enlarged(-0.001, -0.001).to_itype(layout.dbu)
for name in keepout_layers:
    for suffix in ("", ".PIN"):
        if name + suffix not in layer_map:
            continue
        index = layout.find_layer(*layer_map[name + suffix])
        if index is None:
            continue
        shapes = cell.begin_shapes_rec_overlapping(index, inside)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            faults.append(f"{count} shapes on {name + suffix} inside the keep-out")
    print(f"keep-out {corner} checked on {name}")

for fault in faults:
    print(f"FAULT gds: {fault}")
if faults:
    stop(f"check gds: {len(faults)} faults")
print("check gds: pass")
