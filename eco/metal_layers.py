#!/usr/bin/env python3
"""Layers, nets and wire that a metal-only change moved, from two DEFs."""

import argparse
import collections
import re


def read_routes(path):
    """Net -> set of (layer, shape) of its regular wiring, and special nets."""
    routes = {}
    special = collections.Counter()
    section = None
    name = None
    layer = None
    text = open(path).read()
    for block_name in ("SPECIALNETS", "NETS"):
        start = text.find("\n%s " % block_name)
        end = text.find("\nEND %s" % block_name, start)
        if start < 0:
            continue
        body = text[start:end]
        for statement in body.split(";")[1:]:
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            shapes = set()
            for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
                vias = re.findall(r"\)\s+([A-Za-z_][\w\-]*)", part)
                last = None
                for x, y in points:
                    x = last[0] if x == "*" and last else x
                    y = last[1] if y == "*" and last else y
                    if last is not None:
                        shapes.add((layer, "wire", last, (x, y)))
                    last = (x, y)
                for via in vias:
                    if via not in ("RECT", "MASK"):
                        shapes.add((via, "via", last))
            if block_name == "NETS":
                routes[name] = shapes
            else:
                special[name] = len(shapes)
    return routes, special


def length(shape):
    (x1, y1), (x2, y2) = shape[2], shape[3]
    return (abs(int(x1) - int(x2)) + abs(int(y1) - int(y2))) / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, base_special = read_routes(args.base)
    final, final_special = read_routes(args.final)
    if not base or not final:
        raise SystemExit("metal_layers: no routed nets read")
    changed_layers = collections.Counter()
    added = collections.Counter()
    removed = collections.Counter()
    rerouted = []
    for name in sorted(set(base) | set(final)):
        old = base.get(name, set())
        new = final.get(name, set())
        if old == new:
            continue
        rerouted.append(name)
        for shape in new - old:
            changed_layers[shape[0]] += 1
            if shape[1] == "wire":
                added[shape[0]] += length(shape)
        for shape in old - new:
            changed_layers[shape[0]] += 1
            if shape[1] == "wire":
                removed[shape[0]] += length(shape)
    special_changed = sorted(n for n in set(base_special) | set(final_special)
                             if base_special.get(n) != final_special.get(n))
    with open(args.out, "w") as out:
        out.write("nets rerouted      %d (of %d)\n" % (len(rerouted), len(final)))
        out.write("special nets changed %d %s\n" % (len(special_changed), " ".join(special_changed)))
        out.write("layer or via       shapes changed   wire added um   wire removed um\n")
        for layer in sorted(changed_layers):
            out.write("%-18s %14d %15.1f %17.1f\n" % (layer, changed_layers[layer], added[layer], removed[layer]))
        out.write("wire net added     %.1f um\n" % (sum(added.values()) - sum(removed.values())))
        out.write("nets:\n")
        for name in rerouted:
            out.write("  %s\n" % name)
    print(open(args.out).read().split("nets:")[0])


if __name__ == "__main__":
    main()
