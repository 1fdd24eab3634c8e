#!/usr/bin/env python3
# =============================================================================
# hold_trace.py : hold buffers by endpoint group and cause
# =============================================================================

import argparse
import collections
import csv
import re
import sys

GROUPS = [
    ("u_stream_port", "stream port"),
    ("g_lane", "collide lanes"),
    ("u_moments", "moments"),
    ("u_writeback_packer", "write-back packer"),
    ("u_gather_xbar", "gather crossbar"),
    ("u_collide_buffer", "collide buffer"),
    ("g_bank", "population banks"),
    ("u_index_fetch", "index fetch"),
    ("u_bank_addr", "bank address"),
    ("u_bank_arbiter", "arbiter"),
    ("u_step_control", "step control"),
    ("u_force_constants", "force constants"),
    ("u_momentum_acc", "momentum accumulator"),
    ("u_ring_node", "ring node"),
    ("u_core_reset_sync", "reset synchronizers"),
    ("u_ring_reset_sync", "reset synchronizers"),
    ("u_core_reset_ring_sync", "reset synchronizers"),
    ("u_ring_reset_core_sync", "reset synchronizers"),
]

CAUSES = [
    "stream input minimum delay",
    "other input minimum delay",
    "SRAM output hold",
    "SRAM input hold",
    "scan shift",
    "clock skew",
    "short path",
    "repair margin",
]

STREAM_INPUTS = re.compile(r"^(s_axis_tdata\[\d+\]|s_axis_tvalid|s_axis_tlast|m_axis_tready)$")
COLUMNS = ["buffer", "master", "area", "start", "start_kind", "end", "end_kind", "end_pin", "slack",
           "launch", "capture", "crpr", "library_hold", "chain", "endpoints"]


def fail(message):
    sys.exit(f"hold_trace: {message}")


# =============================================================================
# Inputs
# =============================================================================

def read_session(path):
    head = {}
    rows = {}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# traced"):
                complete = True
                continue
            if line.startswith("#"):
                key, _, value = line[1:].strip().partition(" ")
                head[key] = value.strip()
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            row["area"] = float(row["area"])
            row["endpoints"] = row["endpoints"].split(",") if row["endpoints"] else []
            if row["end"] == "-":
                row["path"] = False
            else:
                row["path"] = True
                row["slack"] = float(row["slack"])
                row["capture"] = float(row["capture"])
                row["crpr"] = float(row["crpr"])
                row["library_hold"] = float(row["library_hold"])
                row["launch"] = None if row["launch"] == "-" else float(row["launch"])
                chain = {}
                for item in row["chain"].split(",") if row["chain"] else []:
                    name, _, delay = item.partition(":")
                    chain[name] = float(delay)
                if row["buffer"] not in chain:
                    fail(f"{path}:{number}: {row['buffer']} is not on its own worst path")
                row["chain"] = chain
            rows[row["buffer"]] = row
    if not complete:
        fail(f"{path} ends early, without its traced line")
    for key in ("corner", "mode"):
        if key not in head:
            fail(f"{path} names no {key}")
    return head["corner"], head["mode"], rows


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            power[name] = (float(row["total_w"]), float(row["leakage_w"]))
    if not power:
        fail(f"{path} holds no instance")
    return power


def group_of(pin):
    if "/" not in pin:
        return "output ports"
    top = re.sub(r"\[\d+\]$", "", pin.split(".")[0].split("/")[0])
    for prefix, label in GROUPS:
        if top == prefix:
            return label
    fail(f"no register group for {pin}")


def pin_kind(row):
    pin = re.sub(r"\[\d+\]$", "", row["end_pin"])
    if row["end_kind"] == "port":
        return "output port"
    if row["end_kind"] == "macro":
        return f"SRAM {pin}"
    if pin in ("D", "SI", "SE"):
        return pin
    if pin == "ENA":
        return "clock gate enable"
    fail(f"unknown endpoint pin {row['end']}")


def skew(row):
    if row["launch"] is None:
        return None
    return row["capture"] - row["launch"] + row["crpr"]


# =============================================================================
# Margin
# =============================================================================

def margin_buffers(sessions, buffers, shift=lambda corner, row: 0.0, floor=0.0):
    """Buffers that every worst path through them can lose and keep floor,
    latest inserted first, with the path's slack moved by shift."""
    paths = []
    through = collections.defaultdict(list)
    for (corner, mode), rows in sessions.items():
        for row in rows.values():
            if not row["path"]:
                continue
            index = len(paths)
            paths.append([row["slack"] + shift(corner, row), row["chain"]])
            for name in row["chain"]:
                through[name].append(index)
    taken = set()
    for name in sorted(buffers, key=lambda buffer: -int(buffer[4:])):
        if not through[name]:
            continue
        if all(paths[i][0] - paths[i][1][name] >= floor for i in through[name]):
            taken.add(name)
            for i in through[name]:
                paths[i][0] -= paths[i][1][name]
    return taken


# =============================================================================
# Cause
# =============================================================================

def cause_of(row):
    start = row["start"]
    if row["start_kind"] == "port" and STREAM_INPUTS.match(start):
        return "stream input minimum delay"
    if row["start_kind"] == "macro":
        return "SRAM output hold"
    if row["end_kind"] == "macro":
        return "SRAM input hold"
    if row["end_pin"] == "SI":
        return "scan shift"
    if row["start_kind"] == "port":
        return "other input minimum delay"
    if skew(row) is not None and skew(row) > 0.0:
        return "clock skew"
    return "short path"


# =============================================================================
# Tables
# =============================================================================

def totals(names, area, power):
    missing = [name for name in names if name not in power]
    if missing:
        fail(f"{len(missing)} hold buffers missing from the instance power, first {missing[0]}")
    return (len(names), sum(area[name] for name in names),
            sum(power[name][0] for name in names) * 1e6, sum(power[name][1] for name in names) * 1e9)


def table(out, title, label, keyed, area, power, order=None):
    keys = order if order else sorted(keyed, key=lambda key: -len(keyed[key]))
    width = max([len(label)] + [len(" / ".join(key) if isinstance(key, tuple) else key) for key in keys])
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 9}  {'=' * 11}  {'=' * 12}"
    print(f"\n{title}\n", file=out)
    print(rule, file=out)
    print(f"{label:<{width}}  {'buffers':>7}  {'area um2':>9}  {'power uW':>11}  {'leakage nW':>12}", file=out)
    print(rule, file=out)
    everything = []
    for key in keys:
        names = keyed.get(key, [])
        everything += names
        count, cell_area, total, leakage = totals(names, area, power)
        text = " / ".join(key) if isinstance(key, tuple) else key
        print(f"{text:<{width}}  {count:>7,}  {cell_area:>9.2f}  {total:>11.3f}  {leakage:>12.2f}", file=out)
    count, cell_area, total, leakage = totals(everything, area, power)
    print(f"{'all':<{width}}  {count:>7,}  {cell_area:>9.2f}  {total:>11.3f}  {leakage:>12.2f}", file=out)
    print(rule, file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-buffers", type=int)
    parser.add_argument("--max-margin", type=int)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    sessions = {}
    for path in args.sessions:
        corner, mode, rows = read_session(path)
        if (corner, mode) in sessions:
            fail(f"two sessions of {corner} {mode}")
        sessions[(corner, mode)] = rows
    for needed in (("FF", "func"), ("FF", "shift")):
        if needed not in sessions:
            fail(f"no {needed[0]} {needed[1]} session")
    buffers = set(sessions[("FF", "func")])
    if not buffers:
        fail("no hold buffer in the FF func session")
    for key, rows in sessions.items():
        if set(rows) != buffers:
            fail(f"the {key[0]} {key[1]} session traced other buffers than FF func")
    power = read_power(args.instances)
    area = {name: row["area"] for name, row in sessions[("FF", "func")].items()}

    # The FF path decides, SI endpoints taken from the shift mode.
    deciding = {}
    for name in buffers:
        row = sessions[("FF", "func")][name]
        if not row["path"] or row["end_pin"] == "SI":
            row = sessions[("FF", "shift")][name]
        if not row["path"]:
            fail(f"{name} has no hold path at FF in either mode")
        deciding[name] = row

    margin = margin_buffers(sessions, buffers)
    margin_ff = margin_buffers({key: rows for key, rows in sessions.items() if key[0] == "FF"}, buffers)

    cause = {}
    for name in buffers:
        cause[name] = "repair margin" if name in margin else cause_of(deciding[name])
    unassigned = [name for name in buffers if cause.get(name) not in CAUSES]
    if unassigned:
        fail(f"{len(unassigned)} buffers without a cause, first {unassigned[0]}")

    by_group = collections.defaultdict(list)
    by_cause = collections.defaultdict(list)
    by_both = collections.defaultdict(list)
    by_skew_pair = collections.defaultdict(list)
    margin_by_path = collections.defaultdict(list)
    for name in buffers:
        row = deciding[name]
        group = (group_of(row["end"]), pin_kind(row))
        by_group[group].append(name)
        by_cause[cause[name]].append(name)
        by_both[(group[0], cause[name])].append(name)
        if row["start_kind"] == "cell" and row["end_pin"] == "D" and skew(row) is not None and skew(row) > 0.0:
            by_skew_pair[(group_of(row["start"]), group[0], cause[name])].append(name)
        if cause[name] == "repair margin":
            margin_by_path[(cause_of(row), group[0])].append(name)

    with open(args.report, "w") as out:
        corners = " ".join(f"{corner} {mode}" for corner, mode in sorted(sessions))
        print(f"sessions: {corners}", file=out)
        print(f"hold buffers {len(buffers)}, margin judged at every session {len(margin)}, "
              f"at FF alone {len(margin_ff)}", file=out)
        shared = [name for name in buffers if len(deciding[name]["endpoints"]) > 1]
        mixed = [name for name in shared if len({group_of(pin) for pin in deciding[name]["endpoints"]}) > 1]
        print(f"buffers with several endpoints {len(shared)}, of them across groups {len(mixed)}", file=out)

        table(out, "By endpoint group and pin", "group / pin", by_group, area, power)
        table(out, "By cause", "cause", by_cause, area, power, order=CAUSES)
        table(out, "D pins with a later capture clock, by launch and capture group", "launch / capture / cause",
              by_skew_pair, area, power)
        table(out, "By group and cause", "group / cause", by_both, area, power)
        table(out, "Repair margin by the cause that its path would have", "path cause / group",
              margin_by_path, area, power)

        # Deficits at FF without the buffers, by cause of the needed ones
        print("\nFF deficit without the hold buffers of the path (ps), needed buffers\n", file=out)
        print(f"{'cause':<28} {'paths':>6} {'mean':>7} {'worst':>7} {'skew':>7} {'hold':>7}", file=out)
        for name in CAUSES[:-1]:
            rows = {}
            for buffer in by_cause.get(name, []):
                row = deciding[buffer]
                rows[(row["start"], row["end"])] = row
            if not rows:
                continue
            deficits = [sum(row["chain"].values()) - row["slack"] for row in rows.values()]
            skews = [skew(row) for row in rows.values() if skew(row) is not None]
            mean_skew = f"{sum(skews) / len(skews):7.1f}" if skews else f"{'-':>7}"
            holds = [row["library_hold"] for row in rows.values()]
            print(f"{name:<28} {len(rows):>6} {sum(deficits) / len(deficits):7.1f} {max(deficits):7.1f} "
                  f"{mean_skew} {sum(holds) / len(holds):7.1f}", file=out)

        # Fixes at the source, each moving the slack of the paths that it
        # reaches and taking out the buffers that become margin.
        stream = lambda row: row["start_kind"] == "port" and STREAM_INPUTS.match(row["start"])
        sram_in = lambda row: row["end_kind"] == "macro" and row["start_kind"] != "port"
        scan = lambda row: row["end_pin"] == "SI"
        late = lambda row: (row["end_pin"] != "SI" and row["end_kind"] == "cell" and skew(row) is not None
                            and skew(row) > 0.0)
        packer = lambda row: late(row) and group_of(row["end"]) == "write-back packer"
        fixes = [
            ("stream inputs, minimum input delay 20 ps", lambda c, row: 20.0 if stream(row) else 0.0),
            ("stream inputs, minimum input delay 40 ps", lambda c, row: 40.0 if stream(row) else 0.0),
            ("SRAM inputs, macro hold 20 ps", lambda c, row: max(0.0, row["library_hold"] - 20.0) if sram_in(row) else 0.0),
            ("SRAM inputs, SRAM clock with the launch", lambda c, row: max(0.0, skew(row)) if sram_in(row) else 0.0),
            ("scan links, no later capture", lambda c, row: max(0.0, skew(row)) if scan(row) and skew(row) is not None else 0.0),
            ("data paths, no later capture", lambda c, row: max(0.0, skew(row)) if late(row) else 0.0),
            ("packer ends balanced", lambda c, row: max(0.0, skew(row)) if packer(row) else 0.0),
        ]
        print("\nEstimated savings of fixes at the source, against the repair margin above\n", file=out)
        print(f"{'fix':<44} {'buffers':>7} {'area um2':>9} {'power uW':>9} {'leakage nW':>11}", file=out)
        print(f"{'repair to sign-off figures (margin)':<44} {len(margin):>7} "
              + " ".join(f"{value:>{width}.{digits}f}" for value, width, digits in
                         zip(totals(list(margin), area, power)[1:], (9, 9, 11), (2, 3, 2))), file=out)
        for floor in (2.0, 5.0):
            kept = list(margin_buffers(sessions, buffers, floor=floor))
            count, cell_area, total, leakage = totals(kept, area, power)
            label = f"repair to sign-off figures, {floor:.0f} ps kept"
            print(f"{label:<44} {count:>7} {cell_area:>9.2f} {total:>9.3f} {leakage:>11.2f}", file=out)
        for label, shift in fixes:
            freed = list(margin_buffers(sessions, buffers, shift) - margin)
            count, cell_area, total, leakage = totals(freed, area, power)
            print(f"{label:<44} {count:>7} {cell_area:>9.2f} {total:>9.3f} {leakage:>11.2f}", file=out)

        print("\nEvery buffer, with its cause and deciding path at FF\n", file=out)
        for name in sorted(buffers, key=lambda buffer: int(buffer[4:])):
            row = deciding[name]
            print(f"{name}\t{cause[name]}\t{group_of(row['end'])}\t{pin_kind(row)}\t{row['slack']:.2f}\t"
                  f"{row['start']}\t{row['end']}", file=out)

    counts = ", ".join(f"{name} {len(by_cause.get(name, []))}" for name in CAUSES)
    print(f"hold_trace: {len(buffers)} hold buffers, {counts}; report {args.report}")

    # goals of the closed layout
    if args.max_buffers is not None and len(buffers) > args.max_buffers:
        fail(f"{len(buffers)} hold buffers, above the goal of {args.max_buffers}")
    if args.max_margin is not None and len(margin) > args.max_margin:
        fail(f"{len(margin)} hold buffers not needed at sign-off, above the goal of {args.max_margin}")


if __name__ == "__main__":
    main()
