#!/usr/bin/env python3
# =============================================================================
# spare_picture.py : picture of the spare islands on a placed DEF
# =============================================================================

import argparse
import re
import struct
import zlib

BACKGROUND = (16, 16, 16)
CELLS      = (96, 96, 96)
MACROS     = (120, 170, 90)
TIES       = (90, 160, 255)
SPARES     = (255, 64, 48)
USED       = (255, 220, 40)

# Tap buffers and clock spares stand apart from the islands.
KINDS      = {"t": (255, 80, 255), "k": (80, 255, 255)}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for block in text.split("\nMACRO ")[1:]:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            if match:
                sizes[block.split()[0]] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(path):
    die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    yield die, match.group(1), match.group(2), int(match.group(3)) / 1000.0, \
                        int(match.group(4)) / 1000.0, match.group(5)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--used", help="record of a metal-only change: its spares are drawn apart")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    used = set()
    if args.used:
        import json
        record = json.load(open(args.used))
        used = set(record["assigned"].values())
        used |= {key[2:].replace("[", "\\[").replace("]", "\\]")
                 for key in record["assigned"] if key.startswith("r:")}
    placed = list(components(args.def_file))
    if not placed or placed[0][0] is None:
        raise SystemExit(f"spare_picture: {args.def_file} has no die or no placed cells")
    die_width, die_height = placed[0][0]
    width, height = int(die_width * args.scale) + 1, int(die_height * args.scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x, y, w, h, colour, grow=0):
        x0 = max(0, int(x * args.scale) - grow)
        x1 = min(width, int((x + w) * args.scale) + 1 + grow)
        y0 = max(0, int(y * args.scale) - grow)
        y1 = min(height, int((y + h) * args.scale) + 1 + grow)
        for row in range(y0, y1):
            line = pixels[height - 1 - row]
            for column in range(x0, x1):
                line[column] = colour

    # Spares are drawn last and grown, so that each stands out of the rows.
    spares = 0
    order = sorted(placed, key=lambda item: (item[1].startswith("spare_") or item[1] in used, item[1] in used))
    for _, name, master, x, y, orient in order:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fakeram"):
            fill(x, y, w, h, MACROS)
        elif name in used:
            fill(x, y, w, h, USED, grow=1)
            spares += 1
        elif name.startswith("spare_"):
            colour = KINDS.get(name[6], SPARES)
            fill(x, y, w, h, TIES if "_tie_" in name else colour, grow=1)
            spares += 1
        else:
            fill(x, y, w, h, CELLS)
    if spares == 0:
        raise SystemExit(f"spare_picture: {args.def_file} holds no spare cells")
    write_png(args.image, width, height, pixels)
    print(f"spare_picture: {spares} spare and tie cells drawn, {width} x {height} pixels")


if __name__ == "__main__":
    main()
