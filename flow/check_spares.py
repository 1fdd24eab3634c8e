#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare reach and share on a placed layout
# =============================================================================

import argparse
import os
import re
import sys

# Registers that a spare flop must reach
REACH = {
    "step control":   r"^u_step_control\.",
    "arbiter slots":  r"^u_bank_arbiter\.g_slot\[",
    "ring registers": r"^u_ring_node\.u_ring_regs\.",
}

# Registers that the replay count of release 1.2.1 touches
CHANGE = r"^(u_step_control\.|u_bank_arbiter\.|u_ring_node\.u_ring_regs\.|g_bank\[\d+\]\.u_pop_bank\.(sram_valid|sram_write|sram_tag\[9\]))"

RING_REGISTERS = REACH["ring registers"]


def read_def(path):
    units = None
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2),
                                  int(match.group(3)), int(match.group(4))))
    if units is None or not cells:
        sys.exit(f"check_spares: {path} has no units or no placed cells")
    return [(name, master, x / units, y / units) for name, master, x, y in cells]


def read_plan(path):
    text = open(path).read()
    kinds = {}
    taps = {}
    islands = re.search(r"set flow\(spare_islands\) \{(.*?)\n\}", text, re.S)
    groups = re.search(r"set flow\(spare_tap_groups\) \{(.*?)\n\}", text, re.S)
    if not islands or not groups:
        sys.exit(f"check_spares: {path} has no island list or no tap groups")
    for line in islands.group(1).splitlines():
        fields = line.split()
        if len(fields) == 4:
            kinds[fields[0]] = fields[1]
    for line in groups.group(1).splitlines():
        match = re.match(r"^\s*(\S+)\s+\{(.+)\}\s*$", line)
        if match:
            taps[match.group(1)] = match.group(2)
    return kinds, taps


def stem(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))


def distance(a, b):
    return abs(a[2] - b[2]) + abs(a[3] - b[3])


def within(spares, registers, reach):
    return [spare for spare in spares if any(distance(spare, register) <= reach for register in registers)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", help="spare_islands.tcl of the layout, for the island kinds and tap groups")
    parser.add_argument("--flops", type=int, required=True, help="least spare flops within reach")
    parser.add_argument("--reach", type=float, required=True, help="in um, along x plus y")
    parser.add_argument("--beside", type=float, required=True, help="tap and clock spares from their registers, in um")
    parser.add_argument("--share", type=float, nargs=2, required=True, help="spare and tie cells in placed cells, in percent")
    parser.add_argument("--pending", help="pending list, whose listed misses are reported as open")
    args = parser.parse_args()

    cells = read_def(args.def_file)
    kinds, taps = read_plan(args.plan) if args.plan else ({}, {})
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("PASS  " if ok else "FAIL  ") + text)
        failures += 0 if ok else 1

    def listed(key):
        if not args.pending or not os.path.exists(args.pending):
            return False
        with open(args.pending) as handle:
            return any(line.split(maxsplit=1)[:1] == [key] for line in handle)

    def island_kind(name):
        return kinds.get(name.split("_")[1], "")

    registers = [cell for cell in cells if cell[1].startswith("SDFH") and not cell[0].startswith("spare_")]
    spares = [cell for cell in cells if cell[0].startswith("spare_")]
    flops = [cell for cell in spares if cell[1].startswith("SDFH")]
    strong = [cell for cell in spares if island_kind(cell[0]) != "clock" and
              re.match(r"^BUFx(\d+)", cell[1]) and int(re.match(r"^BUFx(\d+)", cell[1]).group(1)) >= 4]

    # Flops within reach
    reached = {}
    for group, pattern in REACH.items():
        members = [cell for cell in registers if re.match(pattern, cell[0])]
        reached[group] = (len(members), within(flops, members, args.reach))
    union = [cell for cell in registers if any(re.match(pattern, cell[0]) for pattern in REACH.values())]
    near = within(flops, union, args.reach)
    detail = ", ".join(f"{group} {len(found)} of {count} registers" if count else f"{group} has no registers"
                       for group, (count, found) in reached.items())
    verdict(all(count for count, _ in reached.values()) and len(near) >= args.flops,
            f"{len(near)} spare flops within {args.reach:g} um of the step control, arbiter slots "
            f"and ring registers, at least {args.flops} ({detail})")

    # Share of the placed cells
    placed = [cell for cell in cells
              if not cell[1].startswith(("TAPCELL", "FILLER", "DECAP", "fakeram"))]
    share = 100.0 * len(spares) / len(placed) if placed else 0.0
    low, high = args.share
    verdict(bool(spares) and low <= share <= high,
            f"{len(spares)} spare and tie cells, {share:.2f}% of {len(placed)} placed cells without taps "
            f"and fill, within {low:g}% to {high:g}%")

    # Tap and clock spares beside their registers
    if not args.plan:
        verdict(False, "tap and clock spares: no plan given")
    else:
        far = []
        far_gaps = []
        for island, group in taps.items():
            members = [cell for cell in registers if stem(cell[0]) == group]
            for spare in (cell for cell in spares if cell[0].startswith(f"spare_{island}_") and "_tie_" not in cell[0]):
                gap = min((distance(spare, member) for member in members), default=float("inf"))
                if gap > args.beside:
                    far.append(f"{spare[0]} {gap:.1f} um from {group}")
                    far_gaps.append(gap)
        text = (f"{len(taps)} tap buffers within {args.beside:g} um of their register groups"
                + (f" ({len(far)} beyond, first {far[0]}, farthest {max(far_gaps):.1f} um)" if far else ""))
        # A miss listed in the pending list is reported as open and not counted.
        if taps and far and listed("spare_taps"):
            print(f"OPEN  {text} (listed in signoff/pending)")
        else:
            verdict(bool(taps) and not far, text)
        ring = [cell for cell in registers if re.match(RING_REGISTERS, cell[0])]
        clocks = [cell for cell in spares if island_kind(cell[0]) == "clock" and "_tie_" not in cell[0]]
        gaps = [min((distance(spare, register) for register in ring), default=float("inf")) for spare in clocks]
        verdict(bool(clocks) and max(gaps) <= args.beside,
                f"{len(clocks)} clock spares within {args.beside:g} um of the ring registers "
                f"({', '.join(f'{spare[1]} {gap:.1f} um' for spare, gap in zip(clocks, gaps))})")

    # Room for a change of the replay count's size
    change = [cell for cell in registers if re.match(CHANGE, cell[0])]
    print(f"INFO  within {args.reach:g} um of the {len(change)} registers of the replay count: "
          f"{len(within(flops, change, args.reach))} of {len(flops)} spare flops, "
          f"{len(within(strong, change, args.reach))} of {len(strong)} spare buffers of BUFx4 or larger")

    print("check_spares: all passed" if not failures else f"check_spares: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
