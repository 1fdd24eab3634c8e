#!/usr/bin/env python3
# =============================================================================
# check_lane_cells.py : collide-lane cells of the unit build against the goal
# =============================================================================
"""Usage: check_lane_cells.py UNITS_RST GOAL

The collide lanes count together with the shared units that took over lane
work (the force constants), so that moving logic out of a lane is no cut.
"""

import re
import sys

LANE_UNITS = ("g_lane[*].u_collide_lane", "u_force_constants")
RELEASE_1_0 = 23045


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    path, goal = sys.argv[1], int(sys.argv[2])
    totals = {}
    for line in open(path):
        match = re.match(r"^``(\S+)``\s+(\d+)\s+([\d,]+)\s+([\d,]+)\s+([\d,]+)\s", line)
        if match:
            totals[match.group(1)] = (int(match.group(3).replace(",", "")),
                                      int(match.group(5).replace(",", "")))
    if LANE_UNITS[0] not in totals:
        sys.exit(f"check_lane_cells: {path}: no row for the collide lanes")

    lanes = totals[LANE_UNITS[0]][1]
    flops = totals[LANE_UNITS[0]][0]
    shared = sum(totals[name][1] for name in LANE_UNITS[1:] if name in totals)
    cells = lanes + shared
    cut = 100.0 * (RELEASE_1_0 - cells) / RELEASE_1_0
    verdict = "PASS" if cells <= goal else "FAIL"
    print(f"{verdict}  collide lanes {lanes} cells ({flops} flops) and shared lane units {shared}: "
          f"{cells} against release 1.0's {RELEASE_1_0} ({cut:.1f}% fewer), goal at most {goal}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
