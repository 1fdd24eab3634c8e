#!/usr/bin/env python3
"""Cuts the patch of a metal-only change from a netlist of spare masters.

The new RTL, built from spare masters only, is compared with the base
netlist net by net on random values of the registers and ports that both
name alike. Registers that are new, or whose next state differs, are the
targets. Their fan-in cones are copied back to the first net that the base
already carries with the same values; those nets are tapped, the rest is
the patch.
"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from metal_logic import Signatures, WORDS, liberty_functions
from metal_netlist import Netlist

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def random_words(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)


def is_register(master):
    return "DFF" in master or master.startswith("SDF")


def leaf_value(netlist, net):
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if is_register(cell.master):
            return random_words("reg:" + name)
        return random_words("macro:%s/%s" % (name, pin))
    if net in netlist.ports or net.split("[")[0] in netlist.ports:
        return random_words("port:" + net)
    return np.zeros(WORDS, np.uint64)


def expand(text, i):
    """A name of a binding with {i} or {i+N} filled in."""
    text = re.sub(r"\{i\+(\d+)\}", lambda m: str(i + int(m.group(1))), text)
    return text.replace("{i}", str(i))


def key_of(value):
    return value.tobytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist of the new RTL in spare masters")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--delta", help="netlist of the laid-over next state of changed registers")
    parser.add_argument("--binding", help="ports of that netlist against the base (JSON)")
    parser.add_argument("--slack", help="setup slack of the base nets, in ps (net slack per line)")
    parser.add_argument("--min-slack", type=float, default=150.0,
                        help="a base net with less setup slack is not tapped where another will do")
    parser.add_argument("--max-loads", type=int, default=12,
                        help="a base net with more loads is not tapped")
    parser.add_argument("--max-depth", type=int, default=6,
                        help="a base net more cells behind a register or port is not tapped")
    args = parser.parse_args()

    functions = liberty_functions(args.platform)
    base = Netlist(args.base)
    new = Netlist(args.new)
    base_values = Signatures(base, functions, leaf_value)
    new_values = Signatures(new, functions, leaf_value)
    for name, sig in (("base", base_values), ("new", new_values)):
        if sig.looped:
            sys.exit("%s netlist: %d cells in combinational loops" % (name, len(sig.looped)))
    base_values.run()
    new_values.run()

    # Logic depth of base nets, in cells behind a register, macro or port
    depth = {}
    for name in base_values.sequence:
        cell = base.cells[name]
        level = 1 + max([depth.get(x, 0) for x in cell.inputs().values() if x] or [0])
        for net in cell.outputs().values():
            if net:
                depth[net] = level

    # Base nets by value, quietest driver first. Deep or heavily loaded nets
    # are left alone: a tap there would slow a path of the base.
    slack = {}
    if args.slack:
        for line in open(args.slack):
            fields = line.split()
            if len(fields) == 2:
                try:
                    slack[fields[0]] = float(fields[1])
                except ValueError:
                    slack[fields[0]] = 1e9
    by_value = {}
    for net, value in base_values.values.items():
        if net not in base.driver:
            continue
        driver = base.cells[base.driver[net][0]]
        if is_register(driver.master) or driver.master.startswith(("TIE", "ICG", "fakeram")):
            continue
        if len(base.loads.get(net, [])) > args.max_loads or depth.get(net, 0) > args.max_depth:
            continue
        if slack.get(net, 1e9) < args.min_slack:
            continue
        by_value.setdefault(key_of(value), []).append(net)
    for nets in by_value.values():
        nets.sort(key=lambda x: (len(base.loads.get(x, [])), x))
    register_nets = {}
    for name, cell in base.cells.items():
        if is_register(cell.master) and cell.pins.get("QN"):
            register_nets[name] = cell.pins["QN"]
    port_nets = {}
    for net in base_values.values:
        if net in base.ports or net.split("[")[0] in base.ports:
            port_nets[net] = net

    def behind_port(net):
        """The net behind an input port's buffer, which new logic reads in
        place of the port itself; the port net where it has none."""
        loads = base.loads.get(net, [])
        if len(loads) == 1 and base.cells[loads[0][0]].master.startswith("BUF"):
            return base.cells[loads[0][0]].pins["Y"]
        return net

    zero = key_of(np.zeros(WORDS, np.uint64))
    ones = key_of(np.full(WORDS, ALL_ONES))

    # Targets: new registers, and registers whose next state changed
    targets = {}
    changed = []
    for name, cell in sorted(new.cells.items()):
        if not is_register(cell.master):
            continue
        d_new = new_values.value(cell.pins["D"])
        if name not in base.cells:
            targets[name] = "new"
            continue
        d_base = base_values.value(base.cells[name].pins["D"])
        if key_of(d_new) != key_of(d_base):
            targets[name] = "changed"
            changed.append(name)

    # Laid-over next state: the changed registers that it names take their
    # D from it, and it must give what the new netlist gives.
    delta = None
    delta_outputs = {}
    delta_inputs = {}
    if args.delta:
        delta = Netlist(args.delta)
        binding = json.load(open(args.binding))
        for port, spec in binding["inputs"].items():
            for i in range(spec[2] if len(spec) > 2 else 1):
                delta_inputs[expand(port, i)] = (spec[0], expand(spec[1], i))
        for port, spec in binding["outputs"].items():
            for i in range(spec[1] if len(spec) > 1 else 1):
                delta_outputs[expand(spec[0], i)] = expand(port, i)
        for name in delta_outputs:
            if targets.get(name) != "changed":
                sys.exit("laid-over register %s is not a changed register" % name)
        for name in changed:
            if name not in delta_outputs:
                sys.exit("changed register %s has no laid-over next state" % name)

        def delta_leaf(netlist, net):
            if net not in delta_inputs:
                sys.exit("unbound input %s of the laid-over netlist" % net)
            kind, name = delta_inputs[net]
            if kind == "port":
                return base_values.value(name)
            if kind == "d":
                return base_values.value(base.cells[name].pins["D"])
            if name in base.cells:
                return base_values.value(base.cells[name].pins["QN"])
            return random_words("reg:" + name)

        delta_values = Signatures(delta, functions, delta_leaf)
        delta_values.run()
        for name, port in delta_outputs.items():
            want = new_values.value(new.cells[name].pins["D"])
            got = delta_values.value(port)
            if key_of(want) != key_of(got):
                sys.exit("laid-over next state of %s differs from the new netlist" % name)

    # Cones, cut at nets that the base carries
    patch_cells = {}
    taps = {}
    ties = {}

    def source(net):
        """Base net, register or patch net that gives the value of a new net."""
        if net in new.driver:
            name, pin = new.driver[net]
            cell = new.cells[name]
            if is_register(cell.master):
                if name in base.cells:
                    # a copy of the flop's value with more slack, if the base has one
                    qn = register_nets[name]
                    if slack.get(qn, 1e9) < args.min_slack:
                        value = key_of(new_values.value(net))
                        if value in by_value:
                            return ("base", by_value[value][0])
                    return ("base", qn)
                return ("register", name)
        elif net not in port_nets:
            sys.exit("undriven net %s in the new netlist" % net)
        value = key_of(new_values.value(net))
        if value == zero:
            ties[net] = 0
            return ("tie", 0)
        if value == ones:
            ties[net] = 1
            return ("tie", 1)
        driver_master = new.cells[new.driver[net][0]].master if net in new.driver else ""
        if value in by_value and not driver_master.startswith("BUF"):
            taps[net] = by_value[value][0]
            return ("base", by_value[value][0])
        if net in port_nets:
            return ("base", behind_port(net))
        name, pin = new.driver[net]
        cell = new.cells[name]
        if cell.master.startswith(("fakeram", "ICG")):
            sys.exit("cone of a target reaches %s" % name)
        if name not in patch_cells:
            patch_cells[name] = None
            pins = {}
            for p, x in cell.inputs().items():
                pins[p] = source(x)
            for p, x in cell.outputs().items():
                pins[p] = ("patch", x)
            patch_cells[name] = {"master": cell.master, "pins": pins}
        return ("patch", net)

    def delta_source(net):
        """As source, for a net of the laid-over netlist."""
        if net in delta_inputs:
            kind, name = delta_inputs[net]
            if kind == "port":
                return ("base", behind_port(name))
            if kind == "d":
                return ("base", base.cells[name].pins["D"])
            if name in base.cells:
                return ("base", register_nets[name])
            return ("register", name)
        value = key_of(delta_values.value(net))
        if value == zero:
            return ("tie", 0)
        if value == ones:
            return ("tie", 1)
        driver_name, _ = delta.driver[net]
        cell = delta.cells[driver_name]
        if value in by_value and not cell.master.startswith("BUF"):
            taps["delta:" + net] = by_value[value][0]
            return ("base", by_value[value][0])
        key = "delta:" + driver_name
        if key not in patch_cells:
            patch_cells[key] = None
            pins = {p: delta_source(x) for p, x in cell.inputs().items()}
            for p, x in cell.outputs().items():
                pins[p] = ("patch", "delta:" + x)
            patch_cells[key] = {"master": cell.master, "pins": pins}
        return ("patch", "delta:" + net)

    registers = {}
    for name in sorted(targets):
        cell = new.cells[name]
        if name in delta_outputs:
            d = delta_source(delta_outputs[name])
        else:
            d = source(cell.pins["D"])
        registers[name] = {
            "kind": targets[name],
            "master": cell.master,
            "d": d,
            "clock": cell.pins["CLK"],
            "qn": cell.pins["QN"],
        }

    counts = collections.Counter(c["master"] for c in patch_cells.values())
    summary = {
        "targets_new": sum(1 for k in targets.values() if k == "new"),
        "targets_changed": len(changed),
        "changed": changed,
        "patch_cells": len(patch_cells),
        "by_master": dict(sorted(counts.items())),
        "taps": len(set(taps.values())),
        "ties": len(ties),
    }
    json.dump({"summary": summary, "registers": registers, "cells": patch_cells,
               "taps": taps}, open(args.out, "w"), indent=1, sort_keys=True)
    print(json.dumps(summary, indent=1))


if __name__ == "__main__":
    main()
