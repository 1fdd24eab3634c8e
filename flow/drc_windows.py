#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : grid squares of sign-off's DRC windows
# =============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

COLUMNS    = 24
ROWS       = 15
PITCH_UM   = 9.864
MARGIN_UM  = 0.6
CHANNEL_UM = 10.0

# M2 to M9 and V1 to V9 of ASAP7
ROUTING_LAYERS = (20, 30, 40, 50, 60, 70, 80, 90,
                  21, 25, 35, 45, 55, 65, 75, 85, 95)

FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="full GDS of the layout")
parser.add_argument("folders", nargs="+", help="sign-off DRC folders")
parser.add_argument("--def", dest="def_file",
                    help="DEF of the layout, to list what the squares not judged hold")
parser.add_argument("--lef", nargs="*", default=[],
                    help="LEF files with the sizes of the DEF's cells")
args = parser.parse_args()


# =============================================================================
# Routing shapes
# =============================================================================

# Pins are on their own datatype in the full GDS and on the drawing datatype
# in a window, so every datatype of a routing layer is read.
def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path} has {len(tops)} top cells")
    layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).layer in ROUTING_LAYERS]
    return layout, tops[0], layers


# A path and a box of the same outline give the same key
def shape_key(layer, shape, trans):
    if shape.is_box():
        box = shape.box.transformed(trans)
        return (layer, box.left, box.bottom, box.right, box.top)
    if shape.is_path() or shape.is_polygon():
        polygon = shape.polygon.transformed(trans)
        if polygon.is_box():
            box = polygon.bbox()
            return (layer, box.left, box.bottom, box.right, box.top)
        return (layer,) + tuple(coordinate for point in polygon.each_point_hull()
                                for coordinate in (point.x, point.y))
    return None


def shape_keys(layout, top, layers, region=None):
    keys = set()
    for index in layers:
        layer = layout.get_info(index).layer
        if region is None:
            shapes = top.begin_shapes_rec(index)
        else:
            shapes = top.begin_shapes_rec_touching(index, region)
        while not shapes.at_end():
            key = shape_key(layer, shapes.shape(), shapes.trans())
            if key is not None:
                keys.add(key)
            shapes.next()
    return keys


def key_bounds(key):
    if len(key) == 5:
        return key[1:]
    xs = key[1::2]
    ys = key[2::2]
    return (min(xs), min(ys), max(xs), max(ys))


# =============================================================================
# Full layout and grid
# =============================================================================

full_layout, full_top, full_layers = read_layout(args.gds)
pitch = round(PITCH_UM / full_layout.dbu)
margin = round(MARGIN_UM / full_layout.dbu)

die = full_top.bbox()
if (die.left, die.bottom, die.right, die.top) != (0, 0, COLUMNS * pitch, ROWS * pitch):
    sys.exit(f"drc_windows: die {full_top.dbbox()} is not {COLUMNS} x {ROWS} squares of {PITCH_UM} um")


def widened_square(column, row):
    return db.Box(column * pitch - margin, row * pitch - margin,
                  (column + 1) * pitch + margin, (row + 1) * pitch + margin)


# =============================================================================
# Window naming
# =============================================================================

# A window holds every routing shape of the full layout that touches its
# widened square, and none that does not touch it. A window may hold shapes
# that the full GDS lacks, because sign-off adds the macros' LEF pins.
def name_window(path):
    layout, top, layers = read_layout(path)
    if abs(layout.dbu - full_layout.dbu) > 1e-12:
        return []
    keys = shape_keys(layout, top, layers)
    if not keys:
        return []

    bounds = [key_bounds(key) for key in keys]
    max_left = max(box[0] for box in bounds)
    max_bottom = max(box[1] for box in bounds)
    min_right = min(box[2] for box in bounds)
    min_top = min(box[3] for box in bounds)

    matches = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            square = widened_square(column, row)
            if (square.right < max_left or square.left > min_right
                    or square.top < max_bottom or square.bottom > min_top):
                continue
            if shape_keys(full_layout, full_top, full_layers, square) <= keys:
                matches.append((column, row))
    return matches


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def square_list(squares):
    return " ".join(f"{column},{row}" for column, row in sorted(squares))


failures = 0
judged_union = set()
for folder in args.folders:
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=window_number)
    if not paths:
        print(f"{folder}: no window GDS")
        failures += 1
        continue

    judged = {}
    for path in paths:
        name = os.path.basename(path)
        matches = name_window(path)
        if len(matches) != 1:
            print(f"{folder}: {name} matches {len(matches)} squares ({square_list(matches) or 'none'})")
            failures += 1
            continue
        if matches[0] in judged:
            print(f"{folder}: {name} and {judged[matches[0]]} match the same square {square_list(matches)}")
            failures += 1
        judged[matches[0]] = name

    print(f"{folder}: {len(judged)} squares from {len(paths)} windows")
    print(f"  {square_list(judged)}")
    judged_union |= judged.keys()

if len(args.folders) > 1:
    print(f"union: {len(judged_union)} of {COLUMNS * ROWS} squares")
    print(f"  {square_list(judged_union)}")

if not args.def_file:
    sys.exit(1 if failures else 0)


# =============================================================================
# Contents of the squares not judged
# =============================================================================

sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

component_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
point_re = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")

units = 1000
cells = []
macros = []
keepouts = []
wires = []
section = None
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS") and section is None:
        section = words[0]
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None

    elif section == "COMPONENTS":
        match = component_re.match(line)
        if not match:
            continue
        instance, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master not in sizes:
            sys.exit(f"drc_windows: no LEF size for {master}")
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeram"):
            macros.append((instance, (x, y, x + width, y + height)))
        else:
            cells.append((master.startswith(FILL_MASTERS), x + width / 2, y + height / 2))

    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        corners = [(int(a), int(b)) for a, b in point_re.findall(line)]
        keepouts.append((corners[0][0] / units, corners[0][1] / units,
                         corners[1][0] / units, corners[1][1] / units))

    # Routed wire as two-point centre lines, vias and patches left out
    elif section == "NETS" and words[0] in ("+", "NEW"):
        points = point_re.findall(line)
        x0 = y0 = None
        for x, y in points:
            x1 = x0 if x == "*" else int(x) / units
            y1 = y0 if y == "*" else int(y) / units
            if x0 is not None and "RECT" not in line:
                wires.append((x0, y0, x1, y1))
            x0, y0 = x1, y1

if not cells or not macros or not wires:
    sys.exit(f"drc_windows: {args.def_file} gave no cells, macros or wires")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def macro_name(instance):
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", instance)
    if bank:
        return f"bank {bank.group(1)}"
    neighbor = re.search(r"nbr_bank_(\d+)", instance)
    return f"NBR{neighbor.group(1)}" if neighbor else instance


# Channel: the gap between two macros facing each other at most CHANNEL_UM apart
channels = []
for first in macros:
    for second in macros:
        a, b = first[1], second[1]
        if 0 < b[0] - a[2] <= CHANNEL_UM + 1e-6 and min(a[3], b[3]) > max(a[1], b[1]):
            channels.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
        if 0 < b[1] - a[3] <= CHANNEL_UM + 1e-6 and min(a[2], b[2]) > max(a[0], b[0]):
            channels.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))

print()
print(f"squares not judged: {COLUMNS * ROWS - len(judged_union)}")
print(f"{'square':>8} {'x um':>7} {'y um':>7} {'cells':>6} {'fill':>5} {'wire um':>8}  share")
for column in range(COLUMNS):
    for row in range(ROWS):
        if (column, row) in judged_union:
            continue
        box = (column * PITCH_UM, row * PITCH_UM, (column + 1) * PITCH_UM, (row + 1) * PITCH_UM)
        area = PITCH_UM * PITCH_UM

        inside = [fill for fill, x, y in cells if box[0] <= x < box[2] and box[1] <= y < box[3]]
        logic = inside.count(False)
        fill = inside.count(True)

        wire = 0.0
        for x0, y0, x1, y1 in wires:
            if x0 == x1 and box[0] <= x0 < box[2]:
                wire += max(0.0, min(max(y0, y1), box[3]) - max(min(y0, y1), box[1]))
            elif y0 == y1 and box[1] <= y0 < box[3]:
                wire += max(0.0, min(max(x0, x1), box[2]) - max(min(x0, x1), box[0]))

        shares = [f"{macro_name(name)} {100 * overlap(box, outline) / area:.0f}%"
                  for name, outline in macros if overlap(box, outline) > 0]
        channel = sum(overlap(box, gap) for gap in channels)
        if channel > 0:
            shares.append(f"channel {100 * channel / area:.0f}%")
        keepout = sum(overlap(box, region) for region in keepouts)
        if keepout > 0:
            shares.append(f"keep-out {100 * keepout / area:.0f}%")

        print(f"{column:>5},{row:<2} {box[0]:7.1f} {box[1]:7.1f} {logic:6d} {fill:5d} {wire:8.0f}  "
              + (", ".join(shares) or "-"))

sys.exit(1 if failures else 0)
