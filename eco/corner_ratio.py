#!/usr/bin/env python3
# =============================================================================
# corner_ratio.py : cell delay at SS and FF against TT
# =============================================================================

import gzip
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: corner_ratio.py LIBRARY_DIR")
folder = sys.argv[1]

# cell, library group, date; the figure is the first delay table's middle
# entry (20 ps slew, third load), rise and fall averaged
cells = [
    ("INVx2", "INVBUF", "220122"),
    ("BUFx4", "INVBUF", "220122"),
    ("NAND2x1", "SIMPLE", "211120"),
    ("XOR2x1", "SIMPLE", "211120"),
    ("AO22x1", "AO", "211120"),
    ("DFFHQNx1", "SEQ", "220123"),
]
flavours = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


def middle(text, cell, kinds=("cell_rise", "cell_fall")):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"corner_ratio: no {cell}")
    body = text[start:start + 60000]
    figures = []
    for kind in kinds:
        match = re.search(kind + r" \([^)]*\) \{.*?values \((.*?)\);", body, re.S)
        if not match:
            sys.exit(f"corner_ratio: no {kind} for {cell}")
        rows = re.findall(r'"([^"]+)"', match.group(1))
        figures.append(float(rows[2].split(",")[2]))
    return sum(figures) / 2


def library(group, flavour, corner, date):
    suffix = ".lib" if group == "SEQ" else ".lib.gz"
    path = f"{folder}/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}{suffix}"
    opener = gzip.open if suffix.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


texts = {}
print(f"{'cell':<22} {'TT_ps':>7} {'SS/TT':>6} {'FF/TT':>6}")
ratios = {"SS": [], "FF": []}
for base, group, date in cells:
    for flavour, tag in flavours.items():
        name = f"{base}_ASAP7_75t_{tag}"
        delay = {}
        for corner in ("SS", "TT", "FF"):
            key = (group, flavour, corner)
            if key not in texts:
                texts[key] = library(group, flavour, corner, date)
            delay[corner] = middle(texts[key], name)
        for corner in ("SS", "FF"):
            ratios[corner].append(delay[corner] / delay["TT"])
        print(f"{name:<22} {delay['TT']:>7.2f} {delay['SS'] / delay['TT']:>6.3f} {delay['FF'] / delay['TT']:>6.3f}")
for corner, values in ratios.items():
    print(f"{corner}/TT over these cells: least {min(values):.3f}, most {max(values):.3f}")

# Output slew of the RVT twin against SLVT and LVT at SS, which a swap
# adds to the nets that the cell drives
steps = []
for base, group, date in cells:
    slew = {}
    for flavour, tag in flavours.items():
        slew[flavour] = middle(texts[(group, flavour, "SS")], f"{base}_ASAP7_75t_{tag}",
                               ("rise_transition", "fall_transition"))
    steps.append((slew["RVT"] / slew["SLVT"], slew["RVT"] / slew["LVT"], base))
    print(f"{base:<22} slew at SS, RVT/SLVT {steps[-1][0]:.3f}, RVT/LVT {steps[-1][1]:.3f}")
print(f"RVT/SLVT slew at SS over these cells: most {max(step[0] for step in steps):.3f}")
