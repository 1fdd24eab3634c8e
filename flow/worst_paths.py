#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst paths by mode and corner for run records
# =============================================================================
"""Usage: worst_paths.py REPORT_DIR [COUNT]

REPORT_DIR is a sign-off output folder of one configuration. Its timing
reports are read for every mode and corner, and the COUNT worst setup and
hold paths of each are printed as a table for a run record.
"""

import pathlib
import re
import sys

CHECKS = (("setup", "setup.rpt"), ("hold", "hold.rpt"))
PIN_LINE = re.compile(r"^\s*(\d+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\^v]\s+(\S+)")
END_PIN_LINE = re.compile(r"^\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\^v]\s+(\S+)")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def short(name):
    return name.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "").replace("$_DFF_PN0_", "")


# -----------------------------------------------------------------------------
# One report
# -----------------------------------------------------------------------------
def parse(path):
    paths = []
    blocks = path.read_text().split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{path}: no path found")
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), None)
        slack = next((float(m.group(1)) for m in map(SLACK_LINE.match, lines) if m), None)
        if end is None or group is None or slack is None:
            fail(f"{path}: a path from {start} could not be read")

        # Data path: from the launch pin of the startpoint to the arrival line
        arrival_index = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        launch_time = 0.0
        levels = 0
        counting = False
        for line in lines[:arrival_index]:
            pin = PIN_LINE.match(line)
            end_pin = END_PIN_LINE.match(line)
            if end_pin and end_pin.group(2).startswith(start + "/"):
                launch_time = float(end_pin.group(1))
                counting = True
                continue
            if pin and pin.group(3).startswith(start + "/"):
                counting = True
                levels += 1
                continue
            if pin and pin.group(3) == start:
                counting = True
                continue
            if counting and pin:
                levels += 1
        paths.append({"start": short(start), "end": short(end), "group": group,
                      "slack": slack, "levels": levels, "launch": launch_time})
    return paths


# -----------------------------------------------------------------------------
# All modes and corners
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) not in (2, 3):
        fail(__doc__.strip())
    timing = pathlib.Path(sys.argv[1]) / "timing"
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    if not timing.is_dir():
        fail(f"{timing}: no timing reports")

    rows = []
    for mode in sorted(p.name for p in timing.iterdir() if p.is_dir()):
        for corner in ("SS", "TT", "FF"):
            for check, name in CHECKS:
                report = timing / mode / corner / name
                if not report.is_file():
                    fail(f"{report}: missing")
                for entry in sorted(parse(report), key=lambda p: p["slack"])[:count]:
                    rows.append((mode, corner, check, entry))
    if not rows:
        fail("no paths")

    header = ("mode", "corner", "check", "slack (ps)", "levels", "launch (ps)", "start", "end")
    table = [header] + [(mode, corner, check, f"{entry['slack'] * 1000:+.1f}", str(entry["levels"]),
                         f"{entry['launch'] * 1000:.0f}", entry["start"], entry["end"])
                        for mode, corner, check, entry in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
