#!/usr/bin/env python3
# =============================================================================
# slack_compare.py : ECO timing against sign-off's, endpoint by endpoint
# =============================================================================

import argparse
import csv
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--endpoints", required=True)
parser.add_argument("--signoff", required=True, help="sign-off's timing/func folder")
parser.add_argument("--under", type=float, default=60.0, help="sign-off slack bound, in ps")
args = parser.parse_args()

# setup binds at SS and hold at FF; SS hold is compared as well
pairs = [("ss", "SS", "max", "setup"), ("ss", "SS", "min", "hold"), ("ff", "FF", "min", "hold")]

tool = {}
with open(args.endpoints) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        tool[(row["scene"], row["side"], row["endpoint"])] = float(row["slack_ps"])
if not tool:
    sys.exit("slack_compare: no endpoint read")

print(f"{'scene':<5} {'check':<6} {'endpoints':>9} {'least':>8} {'median':>8} {'most':>8}"
      f"  sign-off less the ECO's timing, ps, endpoints under {args.under:.0f} ps at sign-off")
for scene, corner, side, check in pairs:
    signoff = {}
    path = f"{args.signoff}/{corner}/sta.tsv"
    with open(path) as stream:
        for fields in csv.reader(stream, delimiter="\t"):
            if fields[0] != "slack" or fields[2] not in ("setup", "hold") or fields[3] != "0":
                continue
            signoff[(fields[1], fields[5])] = 1e3 * float(fields[4])
    if not signoff:
        sys.exit(f"slack_compare: no endpoint slack in {path}")
    differences = [(slack - tool[(scene, side, pin)], pin, slack)
                   for (other, pin), slack in signoff.items()
                   if other == side and slack < args.under and (scene, side, pin) in tool]
    missing = [pin for (other, pin), slack in signoff.items()
               if other == side and slack < args.under and (scene, side, pin) not in tool]
    if not differences:
        sys.exit(f"slack_compare: no common {check} endpoint at {corner}")
    values = sorted(value for value, _, _ in differences)
    print(f"{scene:<5} {check:<6} {len(values):>9} {values[0]:>8.2f} {statistics.median(values):>8.2f} {values[-1]:>8.2f}"
          + (f"  ({len(missing)} not under the ECO's bound)" if missing else ""))
    least = min(differences)
    print(f"      least at {least[1]} (sign-off {least[2]:.2f} ps)")
