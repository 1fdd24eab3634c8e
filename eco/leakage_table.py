#!/usr/bin/env python3
# =============================================================================
# leakage_table.py : ECO leakage above RVT, by what holds it
# =============================================================================

import argparse
import collections
import csv
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reasons", required=True)
parser.add_argument("--instances", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--details", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"leakage_table: {message}")


# =============================================================================
# Library leakage
# =============================================================================

# The state-free figure of each cell, or the mean of its states where the
# library gives none.
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    figures = {}
    for match in re.finditer(r"\n\s*cell \((\w+)\) \{(.*?)(?=\n\s*cell \(|\Z)", text, re.S):
        name, body = match.groups()
        free, states = None, []
        for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
            entry = group.group(1)
            if "related_pg_pin : VDD" not in entry:
                continue
            value = float(re.search(r"value : ([-0-9.eE+]+)", entry).group(1))
            if "when" in entry:
                states.append(value)
            else:
                free = value
        if free is None and states:
            free = sum(states) / len(states)
        if free is not None:
            figures[name] = free
    return figures


library = {}
paths = args.liberty.split()
if len(paths) < 15:
    fail(f"expected the 15 TT libraries of three flavours, got {len(paths)}")
for path in paths:
    library.update(read_liberty(path))
if not library:
    fail("no cell leakage read")

# =============================================================================
# Sign-off's instance leakage
# =============================================================================

signoff = {}
with open(args.instances) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        signoff[row["instance"].replace("\\", "")] = (row["cell"], float(row["leakage_w"]))
if not signoff:
    fail("no instance read")

flavour_re = re.compile(r"_ASAP7_75t_(R|L|SL)$")
cells_w = collections.Counter()
for cell, watts in signoff.values():
    match = flavour_re.search(cell)
    if match:
        cells_w[match.group(1)] += watts

# =============================================================================
# Leakage above each cell's RVT twin
# =============================================================================

order = [
    ("clock_tree", "clock tree cells, left as built"),
    ("dont_touch", "cells marked dont_touch"),
    ("untimed", "cells with no timed output"),
    ("no_twin", "no slower twin of the same footprint"),
    ("no_rvt_twin", "no RVT twin of the same footprint"),
    ("guard_port", "port registers under the guard"),
    ("guard_sram", "SRAM interface registers under the guard"),
    ("slew_share", "drivers over the slew share"),
    ("setup", "at RVT alone, setup slack below zero"),
    ("setup_margin", "at RVT alone, setup under the margin"),
    ("hold", "at RVT alone, hold slack below zero"),
    ("hold_margin", "at RVT alone, hold under the margin"),
    ("limit_margin", "at RVT alone, slew or load over the limit margin"),
    ("last_threshold", "pass alone, but under the margin plus the last step"),
    ("batch", "pass alone, refused in their batch"),
]
known = {reason for reason, _ in order}

groups = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
details = []
with open(args.reasons) as stream:
    rows = list(csv.DictReader(stream, delimiter="\t"))
if not rows:
    fail("no probed cell read")
for row in rows:
    name = row["instance"].replace("\\", "")
    if row["reason"] not in known:
        fail(f"unknown reason {row['reason']} for {name}")
    if name not in signoff:
        fail(f"{name} is not in the instance table")
    cell, watts = signoff[name]
    if cell != row["master"]:
        fail(f"{name} is {row['master']} in the layout and {cell} in the instance table")
    twin = flavour_re.sub("_ASAP7_75t_R", cell)
    if cell not in library or twin not in library:
        fail(f"no library leakage for {cell} or {twin}")
    ratio = library[twin] / library[cell] if library[cell] > 0 else 1.0
    above = watts * (1.0 - ratio)
    group = groups[row["reason"]]
    group[0] += 1
    group[1 if row["flavour"] == "SL" else 2] += 1
    group[3] += watts
    group[4] += above
    details.append((name, cell, row["reason"], watts * 1e6, above * 1e6))

# =============================================================================
# Tables
# =============================================================================

with open(args.details, "w") as stream:
    stream.write("instance\tcell\treason\tleakage_uw\tabove_rvt_uw\n")
    for name, cell, reason, now, above in details:
        stream.write(f"{name}\t{cell}\t{reason}\t{now:.4f}\t{above:.4f}\n")

total_cells = sum(cells_w.values())
print(f"sign-off TT leakage of the cells: {total_cells * 1e6:.2f} uW "
      f"(RVT {cells_w['R'] * 1e6:.2f}, LVT {cells_w['L'] * 1e6:.2f}, SLVT {cells_w['SL'] * 1e6:.2f})")
print(f"{'reason':<15} {'cells':>6} {'SLVT':>5} {'LVT':>6} {'now_uw':>8} {'above_uw':>9}  what")
sums = [0, 0, 0, 0.0, 0.0]
for reason, text in order:
    count, slvt, lvt, now, above = groups.get(reason, [0, 0, 0, 0.0, 0.0])
    sums = [a + b for a, b in zip(sums, [count, slvt, lvt, now, above])]
    print(f"{reason:<15} {count:>6} {slvt:>5} {lvt:>6} {now * 1e6:>8.2f} {above * 1e6:>9.2f}  {text}")
print(f"{'all':<15} {sums[0]:>6} {sums[1]:>5} {sums[2]:>6} {sums[3] * 1e6:>8.2f} {sums[4] * 1e6:>9.2f}")
print(f"floor of the cells at RVT: {(total_cells - sums[4]) * 1e6:.2f} uW")
