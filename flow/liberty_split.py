#!/usr/bin/env python3
# =============================================================================
# liberty_split.py : view setup arcs against ramp-driven block paths
# =============================================================================

import argparse
import sys

from check_liberty import (INTERFACES, ParseError, Path, block_paths, block_value,
                           interface, liberty_arcs)


def port_wire(record, port):
    """Delay from the input port to the first pin that its net reaches."""
    path, where = record
    pins = Path.pins(path.arrival)
    for number, (row, (name, cell)) in enumerate(pins):
        if name == port and cell == "in":
            return pins[number + 1][0][2] - row[2]
    raise ParseError(f"{where}: no data path from {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="lbm_engine")
    parser.add_argument("--details", help="file for every compared arc")
    parser.add_argument("--step", help="records of the same session at zero data slew")
    options = parser.parse_args()

    try:
        arcs, directions, capacitances, skipped = liberty_arcs(options.liberty, options.top)
        ports, paths, loads, latencies = block_paths(options.report)
        step_paths = block_paths(options.step)[1] if options.step else {}
    except (ParseError, OSError) as error:
        print(f"liberty_split {options.corner}: cannot compare: {error!r}", file=sys.stderr)
        return 2

    # Arcs under a delay bound without latency (the resets) have no capture
    # clock in these records and are left out.
    rows = []
    bounded = 0
    for key in sorted(paths):
        port, kind, clock, edge = key
        if key not in arcs:
            print(f"liberty_split {options.corner}: {port} setup {edge} from {clock} not in the view",
                  file=sys.stderr)
            return 2
        try:
            block, point = block_value(key, paths[key], loads, latencies, capacitances)
        except ParseError:
            bounded += 1
            continue
        view = arcs[key].lookup(point)
        # The view keeps the port net's wire delay of a step at every slew
        # of its table, so that part is taken off when a step record is given.
        wire = port_wire(paths[key], port) - port_wire(step_paths[key], port) if key in step_paths else 0.0
        rows.append((port, clock, edge, block, view, point, wire))

    if options.details:
        with open(options.details, "w") as stream:
            stream.write("port\tclock\tedge\tblock_ps\tview_ps\tdifference_ps\twire_ps\tpoint\n")
            for port, clock, edge, block, view, point, wire in rows:
                where = " ".join(f"{name}={value:.3f}" for name, value in sorted(point.items()))
                stream.write(f"{port}\t{clock}\t{edge}\t{block:.3f}\t{view:.3f}\t"
                             f"{view - block:.3f}\t{wire:.3f}\t{where}\n")

    print(f"liberty_split {options.corner}: {len(rows)} setup arcs, {bounded} under delay bounds left out")
    print(f"{'interface':<22}{'arcs':>6}{'lowest':>9}{'highest':>9}{'wire':>9}"
          f"{'rest low':>10}{'rest high':>10}   (ps)")
    order = [name for name, pattern in INTERFACES] + ["other"]
    groups = {}
    for port, clock, edge, block, view, point, wire in rows:
        groups.setdefault(interface(port), []).append((view - block, wire, view - block + wire))
    for name in sorted(groups, key=order.index):
        values = groups[name]
        differences = [value[0] for value in values]
        wires = [value[1] for value in values]
        rests = [value[2] for value in values]
        print(f"{name:<22}{len(values):>6}{min(differences):>9.2f}{max(differences):>9.2f}"
              f"{max(wires):>9.2f}{min(rests):>10.2f}{max(rests):>10.2f}")
    if rows:
        differences = [view - block for port, clock, edge, block, view, point, wire in rows]
        rests = [view - block + wire for port, clock, edge, block, view, point, wire in rows]
        print(f"{options.corner} view - block: {min(differences):+.2f} to {max(differences):+.2f} ps, "
              f"without the port wire's slew term {min(rests):+.2f} to {max(rests):+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
