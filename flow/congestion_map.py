#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : routing congestion map and usage table by layer
# =============================================================================
# congestion_map.py TSV --png FILE --rst FILE [--scale N]
#
# TSV is written by congestion.tcl: the macro outlines and, for every gcell
# and signal layer, the tracks used and the tracks free after blockages.
# The picture gives each gcell the highest use of its capacity over the
# layers, on a scale from dark blue (unused) through green and yellow to red
# (full) and magenta (over capacity), with the macro outlines in white and
# gcells under macros and obstructions grey. Use counts the tracks that wires and blockages (the
# supply straps and their vias, pins) take, as the router counts them. The
# table gives the use of each layer outside the macros and the keep-out and
# over the regions of the floorplan that the macro places bound.

import argparse
import struct
import sys
import zlib
from collections import defaultdict


def read_tsv(path):
    macros, blockages, cells = {}, [], defaultdict(dict)
    xs, ys = set(), set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro" and len(fields) == 6:
                macros[fields[1].replace("\\", "")] = tuple(float(v) for v in fields[2:])
            elif fields[0] == "blockage" and len(fields) == 5:
                blockages.append(tuple(float(v) for v in fields[1:]))
            elif fields[0] == "gcell" and len(fields) == 8:
                layer = fields[1]
                x0, y0, x1, y1, usage, capacity = (float(v) for v in fields[2:])
                cells[(x0, y0, x1, y1)][layer] = (usage, capacity)
                xs.add(x0)
                ys.add(y0)
            else:
                sys.exit(f"congestion_map: {path}:{number}: line not understood")
    if not cells or not macros:
        sys.exit(f"congestion_map: {path} holds no gcells or no macros")
    return macros, blockages, cells, sorted(xs), sorted(ys)


def regions(macros):
    """Regions bounded by the macro places: the centre band between the bank
    rows, the channels between facing banks, the neighbor macro channel, and
    the lane half east of the banks."""
    banks = [box for name, box in macros.items() if name.startswith("g_bank")]
    nbrs = [box for name, box in macros.items() if "nbr_bank" in name]
    if len(banks) != 8 or len(nbrs) != 2:
        sys.exit("congestion_map: expected eight population banks and two neighbor macros")
    south = [b for b in banks if b[1] < 60]
    north = [b for b in banks if b[1] >= 60]
    west, east = min(b[0] for b in banks), max(b[2] for b in banks)
    band = ("centre band (crossbar)", west, max(b[3] for b in south), east, min(b[1] for b in north))
    channels = []
    for row, name in ((south, "south"), (north, "north")):
        row = sorted(row)
        for left, right in zip(row, row[1:]):
            if right[0] - left[2] > 1.0:
                channels.append((f"bank channel {name} {left[2]:.0f}-{right[0]:.0f} um",
                                 left[2], left[1], right[0], left[3]))
    nbrs = sorted(nbrs)
    nbr = ("neighbor macro channel", nbrs[0][2], nbrs[0][1], nbrs[1][0], nbrs[0][3])
    lanes = ("lane half (east of the banks)", east, 0.0, 1e9, 1e9)
    return [band] + channels + [nbr, lanes]


def colour(ratio):
    stops = [(0.0, (20, 20, 80)), (0.5, (30, 160, 60)), (0.8, (230, 220, 40)),
             (1.0, (220, 40, 30))]
    if ratio > 1.0:
        return (230, 40, 230)
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--png", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    macros, blockages, cells, xs, ys = read_tsv(args.tsv)
    layers = sorted({layer for per in cells.values() for layer in per}, key=lambda n: int(n[1:]))
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    width, height = len(xs) * args.scale, len(ys) * args.scale
    pixels = [[0] * (3 * width) for _ in range(height)]

    def paint(i, j, rgb):
        for dy in range(args.scale):
            line = pixels[height - 1 - (j * args.scale + dy)]
            for dx in range(args.scale):
                k = 3 * (i * args.scale + dx)
                line[k:k + 3] = rgb

    # A gcell under a macro or a routing obstruction of the lowest signal
    # layer (the keep-out) holds no routing of its own: it is drawn grey and
    # left out of the table.
    def blocked(box, per):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return any(m[0] <= cx < m[2] and m[1] <= cy < m[3]
                   for m in list(macros.values()) + blockages)

    worst = 0.0
    open_cells = {}
    for box, per in cells.items():
        if blocked(box, per):
            paint(column[box[0]], row[box[1]], (90, 90, 90))
            continue
        open_cells[box] = per
        ratios = [u / c for u, c in per.values() if c > 0]
        ratio = max(ratios) if ratios else 0.0
        worst = max(worst, ratio)
        paint(column[box[0]], row[box[1]], colour(ratio))

    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]
    for x0, y0, x1, y1 in macros.values():
        i0, i1 = int(x0 / step_x), min(len(xs) - 1, int(x1 / step_x))
        j0, j1 = int(y0 / step_y), min(len(ys) - 1, int(y1 / step_y))
        for i in range(i0, i1 + 1):
            paint(i, j0, (255, 255, 255))
            paint(i, j1, (255, 255, 255))
        for j in range(j0, j1 + 1):
            paint(i0, j, (255, 255, 255))
            paint(i1, j, (255, 255, 255))
    write_png(args.png, width, height, pixels)

    def usage_in(box):
        name, bx0, by0, bx1, by1 = box
        totals = {layer: [0.0, 0.0, 0, 0, 0] for layer in layers}
        for (x0, y0, x1, y1), per in open_cells.items():
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not (bx0 <= cx < bx1 and by0 <= cy < by1):
                continue
            for layer, (usage, capacity) in per.items():
                t = totals[layer]
                t[0] += usage
                t[1] += capacity
                if capacity > 0:
                    t[2] += 1
                    if usage >= 0.9 * capacity:
                        t[3] += 1
                    if usage > capacity:
                        t[4] += 1
        return totals

    boxes = [("die outside macros and keep-out", 0.0, 0.0, 1e9, 1e9)] + regions(macros)
    lines = []
    header = f"{'region':40s} {'layer':5s} {'used':>9s} {'capacity':>9s} {'use':>6s} {'>=90%':>7s} {'over':>6s}"
    rule = " ".join("=" * n for n in (40, 5, 9, 9, 6, 7, 6))
    lines += [rule, header, rule]
    for box in boxes:
        totals = usage_in(box)
        for layer in layers:
            used, capacity, gcells, near, over = totals[layer]
            share = 100.0 * used / capacity if capacity else 0.0
            lines.append(f"{box[0]:40s} {layer:5s} {used:9.0f} {capacity:9.0f} {share:5.1f}% {near:7d} {over:6d}")
        used = sum(t[0] for t in totals.values())
        capacity = sum(t[1] for t in totals.values())
        share = 100.0 * used / capacity if capacity else 0.0
        lines.append(f"{box[0]:40s} {'all':5s} {used:9.0f} {capacity:9.0f} {share:5.1f}% "
                     f"{sum(t[3] for t in totals.values()):7d} {sum(t[4] for t in totals.values()):6d}")
    lines.append(rule)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"congestion_map: {len(xs)} x {len(ys)} gcells, {len(open_cells)} open, highest use of an open gcell {100 * worst:.0f}%, picture {args.png}")


if __name__ == "__main__":
    main()
