#!/usr/bin/env python3
# =============================================================================
# sram_paths.py : SRAM clock offsets and path groups against their margins
# =============================================================================

# Reads the tables of flow/sram_paths.tcl for FF, SS and TT and prints, for
# each corner, the SRAM clock pin's offset from its writers and readers and
# the worst slack of the two path groups: the input paths (registers into
# the SRAM pins) and the read paths (SRAM clock through the read data into
# registers). It fails where a group is under the margin that the
# specification's timing budget (section 9) keeps for the corner spread
# that the typical-only SRAM model leaves out.

import argparse
import csv
import sys

COLUMNS = ["sram", "clock", "writers", "writer_mean", "readers", "reader_mean", "offset_write",
           "offset_read", "in_setup", "in_hold", "read_setup", "read_hold"]


def fail(message):
    sys.exit(f"sram_paths: {message}")


def read(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines, delimiter="\t")
    head = next(reader, None)
    if head != COLUMNS:
        fail(f"{path}: unexpected header {head}")
    for fields in reader:
        if len(fields) != len(COLUMNS):
            fail(f"{path}: unparsed line {fields}")
        row = dict(zip(COLUMNS, fields))
        for key in COLUMNS[1:]:
            if row[key] == "-":
                fail(f"{path}: {row['sram']} has no {key}")
            row[key] = float(row[key])
        rows.append(row)
    if len(rows) != 10:
        fail(f"{path}: {len(rows)} SRAMs, expected 10")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with FF.tsv, SS.tsv and TT.tsv")
    parser.add_argument("--goal", type=float, default=26.2, help="setup goal at SS, ps")
    parser.add_argument("--hold-time-spread", type=float, default=24.0,
                        help="SRAM hold and setup time growth at SS left out of the model, ps")
    parser.add_argument("--read-spread-ss", type=float, default=83.0,
                        help="read delay growth at SS left out of the model's derate, ps")
    parser.add_argument("--read-spread-ff", type=float, default=40.0,
                        help="read delay shrink at FF left out of the model's derate, ps")
    parser.add_argument("--check", action="store_true", help="fail on a group under its margin")
    args = parser.parse_args()

    tables = {corner: read(f"{args.dir}/{corner}.tsv") for corner in ("FF", "SS", "TT")}
    print(f"{'corner':<6} {'write offset':>17} {'read offset':>17} {'in setup':>9} {'in hold':>8} "
          f"{'read setup':>10} {'read hold':>9}   ps, offset = SRAM clock pin less the registers' mean")
    for corner, rows in tables.items():
        low = lambda key: min(row[key] for row in rows)
        high = lambda key: max(row[key] for row in rows)
        print(f"{corner:<6} {low('offset_write'):>8.1f}..{high('offset_write'):<6.1f} "
              f"{low('offset_read'):>8.1f}..{high('offset_read'):<6.1f} {low('in_setup'):>9.1f} "
              f"{low('in_hold'):>8.1f} {low('read_setup'):>10.1f} {low('read_hold'):>9.1f}")

    # Each group against its margin at the corner where the spread binds
    checks = [
        ("SS", "in_setup", args.goal + args.hold_time_spread, "input setup at SS, goal and setup time spread"),
        ("SS", "in_hold", args.hold_time_spread, "input hold at SS, hold time spread"),
        ("FF", "in_hold", 0.0, "input hold at FF"),
        ("TT", "in_hold", 0.0, "input hold at TT"),
        ("SS", "read_setup", args.goal + args.read_spread_ss, "read setup at SS, goal and read delay spread"),
        ("FF", "read_hold", args.read_spread_ff, "read hold at FF, read delay spread"),
        ("SS", "read_hold", 0.0, "read hold at SS"),
        ("TT", "read_hold", 0.0, "read hold at TT"),
    ]
    failed = 0
    print()
    # With a clock gate in front of each SRAM pin, the gate's delay grows
    # faster from FF to SS than the tree's, so the lead is read at each corner.
    for corner in ("FF", "SS", "TT"):
        lag = max(row["offset_write"] for row in tables[corner])
        verdict = "met" if lag < 0.0 else "MISSED"
        failed += verdict != "met"
        label = f"every SRAM clock pin ahead of its writers, {corner}"
        print(f"{label:<46} {lag:8.1f} against {0.0:6.1f}  {verdict}")
    for corner, key, floor, label in checks:
        row = min(tables[corner], key=lambda row: row[key])
        verdict = "met" if row[key] >= floor else "MISSED"
        failed += verdict != "met"
        print(f"{label:<46} {row[key]:8.1f} against {floor:6.1f}  {verdict}  ({row['sram']})")
    if args.check and failed:
        fail(f"{failed} SRAM path groups under their margins")


if __name__ == "__main__":
    main()
