#!/usr/bin/env python3
# =============================================================================
# hold_error.py : a stage's hold slack against sign-off's, endpoint by endpoint
# =============================================================================

# Reads the tables of flow/hold_error.tcl and sign-off's endpoint slack of
# the same layout and corner, and gives sign-off's slack less the stage's,
# in ps, over the endpoints under a bound at sign-off: the least, the
# percentiles and the most, by endpoint kind. A stage that reads hold above
# sign-off shows a negative difference; its repair then needs that much
# margin to meet hold at sign-off.

import argparse
import csv
import re
import statistics
import sys


def fail(message):
    sys.exit(f"hold_error: {message}")


def kind(pin):
    if "/" not in pin:
        return "port"
    name = pin.rsplit("/", 1)[1]
    if "u_sram/" in pin:
        return "SRAM input"
    if re.fullmatch(r"SI", name):
        return "SI"
    if re.fullmatch(r"D", name):
        return "D"
    return "other"


def read_stage(path):
    rows = {}
    head = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                key, _, value = line[1:].strip().partition(" ")
                head[key] = value.strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "scene":
                continue
            if len(fields) != 4:
                fail(f"{path}: unparsed line {line.strip()!r}")
            rows[fields[2]] = float(fields[3])
    if not rows:
        fail(f"{path} holds no endpoint")
    return head, rows


def read_signoff(path):
    rows = {}
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if fields and fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold" and fields[3] == "0":
                rows[fields[5]] = 1e3 * float(fields[4])
    if not rows:
        fail(f"no hold slack in {path}")
    return rows


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the corner")
    parser.add_argument("--under", type=float, default=60.0, help="sign-off slack bound, in ps")
    parser.add_argument("--tolerance", type=float, default=0.25, help="added to a derived margin, in ps")
    parser.add_argument("--worst", type=int, default=5, help="endpoints listed where the stage reads highest")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    print(f"{'stage':<28} {'kind':<11} {'ends':>6} {'least':>8} {'1%':>7} {'median':>7} {'99%':>7} {'most':>7}"
          f"  sign-off less the stage, ps, ends under {args.under:.0f} ps at sign-off")
    for path in args.stages:
        head, stage = read_stage(path)
        label = f"{head.get('parasitics', '?')} ({len(head.get('corners', '').split()) // 2} corners)"
        pairs = [(slack - stage[pin], pin, slack) for pin, slack in signoff.items()
                 if slack < args.under and pin in stage]
        missing = [pin for pin, slack in signoff.items() if slack < args.under and pin not in stage]
        if not pairs:
            fail(f"no common endpoint in {path}")
        if missing:
            fail(f"{len(missing)} endpoints under {args.under:.0f} ps at sign-off missing from {path}, "
                 f"first {missing[0]}")
        for name in ("all", "SRAM input", "D", "SI", "port"):
            values = sorted(d for d, pin, _ in pairs if name == "all" or kind(pin) == name)
            if not values:
                continue
            print(f"{label:<28} {name:<11} {len(values):>6} {values[0]:>8.2f} {percentile(values, 0.01):>7.2f} "
                  f"{statistics.median(values):>7.2f} {percentile(values, 0.99):>7.2f} {values[-1]:>7.2f}")
        least = min(d for d, _, _ in pairs)
        margin = max(0.0, -least) + args.tolerance
        print(f"{label:<28} margin for sign-off's figures: {margin:.2f} ps (most read above sign-off "
              f"{max(0.0, -least):.2f} plus {args.tolerance:.2f})")
        for d, pin, slack in sorted(pairs)[:args.worst]:
            print(f"    {d:8.2f}  {pin}  (sign-off {slack:.2f} ps)")


if __name__ == "__main__":
    main()
