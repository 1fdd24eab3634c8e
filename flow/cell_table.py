#!/usr/bin/env python3
# =============================================================================
# cell_table.py : placed cells of a DEF by origin
# =============================================================================

import argparse
import re
import sys

CLASSES = [
    ("fill",               re.compile(r"^(FILLER|DECAP)"), "master"),
    ("macros",             re.compile(r"^fakeram_"), "master"),
    ("taps",               re.compile(r"^TAPCELL_"), "master"),
    ("spare cells",        re.compile(r"^spare_"), "name"),
    ("port buffers",       re.compile(r"_port_buffer\d*$"), "name"),
    ("scan-out inverters", re.compile(r"^scan_out_inverter_"), "name"),
    ("clock tree",         re.compile(r"^(clkbuf_|clkload|clk_root|ring_clk_root)"), "name"),
    ("hold buffers",       re.compile(r"^hold\d"), "name"),
    ("other repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_length)\d"), "name"),
    ("logic rebuilt by repair", re.compile(r"^remap\d"), "name"),
]


def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1).replace("\\", ""), match.group(2)
    raise SystemExit(f"cell_table: {path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    counts = {name: 0 for name, _, _ in CLASSES}
    counts["synthesized logic and flops"] = 0
    for name, master in components(args.def_file):
        for label, pattern, field in CLASSES:
            if pattern.search(master if field == "master" else name):
                counts[label] += 1
                break
        else:
            counts["synthesized logic and flops"] += 1

    order = ["synthesized logic and flops", "logic rebuilt by repair", "scan-out inverters",
             "clock tree", "hold buffers", "other repair buffers", "taps", "port buffers",
             "spare cells"]
    placed = sum(counts[label] for label in order)
    if placed == 0:
        sys.exit("cell_table: no placed cells found")
    width = max(len(label) for label in order) + 2
    rule = "=" * width + "  " + "=" * 7
    print(rule)
    print(f"{'Origin':<{width}}  {'Cells':>7}")
    print(rule)
    for label in order:
        print(f"{label:<{width}}  {counts[label]:>7,}")
    print(f"{'placed cells':<{width}}  {placed:>7,}")
    print(rule)
    print(f"\nnot counted: {counts['macros']} macros, {counts['fill']:,} fill and decap cells")


if __name__ == "__main__":
    main()
