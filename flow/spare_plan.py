#!/usr/bin/env python3
# =============================================================================
# spare_plan.py : spare-cell island places from a first placement
# =============================================================================

import argparse
import os
import re
import textwrap
from collections import Counter, defaultdict

# Registers are the only cells that keep their unit's name after flat
# synthesis, so they name the region of an island.
REGIONS = [
    ("lane 0",             r"^g_lane\[0\]"),
    ("lane 1",             r"^g_lane\[1\]"),
    ("lane 2",             r"^g_lane\[2\]"),
    ("lane 3",             r"^g_lane\[3\]"),
    ("lane 4",             r"^g_lane\[4\]"),
    ("collide buffer",     r"^u_collide_buffer\."),
    ("moments",            r"^(u_moments|u_force_constants|u_momentum_acc)\."),
    ("writeback",          r"^u_writeback_packer\."),
    ("bank arbiter",       r"^(u_bank_arbiter|u_bank_addr|u_gather_xbar)\."),
    ("population banks",   r"^g_bank\["),
    ("neighbor fetch",     r"^u_index_fetch\."),
    ("stream port",        r"^u_stream_port\."),
    ("ring and control",   r"^(u_ring_node|u_step_control|u_\w*reset\w*sync)\."),
]

# Control, arbiter, ring and stream registers, where late fixes most often land
CONTROL = r"^(u_step_control|u_bank_arbiter|u_bank_addr|u_ring_node|u_stream_port|u_\w*reset\w*sync)\."

# The clock spares stand beside these registers.
RING_REGISTERS = r"^u_ring_node\.u_ring_regs\."


def read_def(path):
    cells = []
    rows = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4])))
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    name, master = match.group(1).replace("\\", ""), match.group(2)
                    if master.startswith(("TAPCELL", "fakeram", "FILLER", "DECAP")) or name.startswith("spare_"):
                        continue
                    cells.append((name, master, int(match.group(4)), int(match.group(5))))
    if not cells or not rows:
        raise SystemExit(f"spare_plan: {path} has no placed cells or no rows")
    return cells, rows


def read_slack(path):
    groups = defaultdict(list)
    for line in open(path):
        name, x, y, slack = line.split()
        slack = float(slack) if re.match(r"^-?[\d.]+(e[-+]?\d+)?$", slack) else float("inf")
        stem = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))
        groups[stem].append((slack, float(x), float(y), name))
    if not groups:
        raise SystemExit(f"spare_plan: {path} holds no register slack")
    return groups


def region_of(chunk):
    votes = Counter()
    for name, master, _, _ in chunk:
        if not master.startswith("SDFH"):
            continue
        for region, pattern in REGIONS:
            if re.match(pattern, name):
                votes[region] += 1
                break
    return votes.most_common(1)[0][0] if votes else "logic"


def centre_of(chunk):
    xs = sorted(cell[2] for cell in chunk)
    ys = sorted(cell[3] for cell in chunk)
    centre_x, centre_y = xs[len(xs) // 2], ys[len(ys) // 2]
    return min(chunk, key=lambda cell: abs(cell[2] - centre_x) + abs(cell[3] - centre_y))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--slack", required=True, help="register name, x, y and output setup slack per line")
    parser.add_argument("--islands", type=int, required=True)
    parser.add_argument("--bands", type=int, required=True)
    parser.add_argument("--control-pitch", type=float, required=True,
                        help="least distance of control islands along x plus y, and their square, in um")
    parser.add_argument("--control-registers", type=int, required=True,
                        help="control registers that a square needs for an island")
    parser.add_argument("--tight-groups", type=int, required=True)
    parser.add_argument("--tight-control-slack", type=float, required=True,
                        help="control groups with less output slack also get a tap buffer, in ps")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()
    options = [f"--{key.replace('_', '-')} {value:g}" for key, value in vars(args).items()
               if isinstance(value, (int, float))]

    cells, rows = read_def(args.def_file)
    y_low = min(y for _, y in rows)
    y_high = max(y for _, y in rows)
    pitch = round(args.control_pitch * 1000)
    islands = []

    # Control islands go where the control registers are densest, each at
    # the centre of those in a square of the pitch about it, and each at
    # least the pitch from the others along x plus y.
    control = [cell for cell in cells if cell[1].startswith("SDFH") and re.match(CONTROL, cell[0])]
    squares = []
    for cell in control:
        members = [other for other in control
                   if abs(other[2] - cell[2]) <= pitch // 2 and abs(other[3] - cell[3]) <= pitch // 2]
        squares.append((len(members), cell[0], members))
    squares.sort(key=lambda square: (-square[0], square[1]))
    for count, _, members in squares:
        if count < args.control_registers:
            break
        anchor = centre_of(members)
        if any(abs(anchor[2] - x) + abs(anchor[3] - y) < pitch for _, x, y, _ in islands):
            continue
        islands.append(("control", anchor[2], anchor[3], region_of(members)))
    islands.sort(key=lambda island: (island[2] // pitch, island[1]))

    # The other cells are taken band by band, in a serpentine, and cut into
    # chunks of equal count, so that islands follow the cell density.
    def near_control(cell):
        return any(abs(cell[2] - x) <= pitch // 2 and abs(cell[3] - y) <= pitch // 2 for _, x, y, _ in islands)

    band_height = (y_high - y_low) / args.bands
    ordered = []
    for band in range(args.bands):
        members = [cell for cell in cells if not near_control(cell) and
                   band == min(args.bands - 1, int((cell[3] - y_low) / band_height))]
        members.sort(key=lambda cell: (cell[2], cell[3]), reverse=bool(band % 2))
        ordered.extend(members)
    for index in range(args.islands):
        chunk = ordered[index * len(ordered) // args.islands:(index + 1) * len(ordered) // args.islands]
        anchor = centre_of(chunk)
        islands.append(("general", anchor[2], anchor[3], region_of(chunk)))

    # A tap buffer beside the register with the least slack of each tight
    # group: the groups with the least output slack over the design, and
    # every control group below the slack that a tap may take unbuffered.
    groups = read_slack(args.slack)
    ranked = sorted(groups, key=lambda stem: (min(groups[stem])[0], stem))
    tight = ranked[:args.tight_groups]
    tight += [stem for stem in ranked if stem not in tight and re.match(CONTROL, stem)
              and min(groups[stem])[0] < args.tight_control_slack]
    taps = []
    for stem in tight:
        slack, x, y, _ = min(groups[stem])
        taps.append((stem, len(groups[stem]), slack))
        islands.append(("tap", round(x * 1000), round(y * 1000), stem))

    # Clock spares at the centre of the ring registers
    ring = [cell for cell in cells if cell[1].startswith("SDFH") and re.match(RING_REGISTERS, cell[0])]
    if not ring:
        raise SystemExit("spare_plan: no ring registers in the placement")
    anchor = centre_of(ring)
    islands.append(("clock", anchor[2], anchor[3], "ring registers"))

    prefixes = {"general": "s", "control": "c", "tap": "t", "clock": "k"}
    named = []
    counts = Counter()
    for kind, x, y, region in islands:
        named.append((f"{prefixes[kind]}{counts[kind]:02d}", kind, x / 1000.0, y / 1000.0, region))
        counts[kind] += 1

    with open(args.tcl, "w") as handle:
        handle.write("# " + "=" * 77 + "\n")
        handle.write(f"# {os.path.basename(args.tcl)} : spare island places, written by spare_plan.py\n")
        handle.write("# " + "=" * 77 + "\n\n")
        words = ("Written by flow/spare_plan.py from a first placement and the register slack "
                 f"of its placed design, with {' '.join(options)}.")
        for line in textwrap.wrap(words, 75, break_on_hyphens=False):
            handle.write(f"# {line}\n")
        handle.write("# Do not edit; run the generator again.\n")
        handle.write("set flow(spare_islands) {\n")
        for name, kind, x, y, _ in named:
            handle.write(f"    {name}  {kind:<8} {x:8.3f} {y:8.3f}\n")
        handle.write("}\n\n")
        handle.write("# register group beside each tap buffer\n")
        handle.write("set flow(spare_tap_groups) {\n")
        for name, kind, _, _, region in named:
            if kind == "tap":
                handle.write(f"    {name}  {{{region}}}\n")
        handle.write("}\n")

    with open(args.rst, "w") as handle:
        rule = "======= ========= ========== ========== " + "=" * 50 + "\n"
        handle.write(rule)
        handle.write(f" {'island':<6} {'kind':<9} {'x (um)':>10} {'y (um)':>10} region or register group\n")
        handle.write(rule)
        for name, kind, x, y, region in named:
            handle.write(f" {name:<6} {kind:<9} {x:>10.3f} {y:>10.3f} {region}\n")
        handle.write(rule)
        handle.write("\n")
        rule = "======= " + "=" * 50 + " ========= ==========\n"
        handle.write(rule)
        handle.write(f" {'island':<6} {'register group':<50} {'registers':>9} {'slack (ps)':>10}\n")
        handle.write(rule)
        tap_names = [name for name, kind, _, _, _ in named if kind == "tap"]
        for name, (stem, size, slack) in zip(tap_names, taps):
            handle.write(f" {name:<6} {'``' + stem + '``':<50} {size:>9} {slack:>10.1f}\n")
        handle.write(rule)

    for kind in ("general", "control", "tap", "clock"):
        print(f"{counts[kind]:3d}  {kind}")
    for region, count in sorted(Counter(region for _, kind, _, _, region in named
                                        if kind in ("general", "control")).items()):
        print(f"{count:3d}  {region}")


if __name__ == "__main__":
    main()
