#!/usr/bin/env python3
"""Gives each cell and register of a patch a spare, and writes the edits.

The patch's cells are grouped into clusters, a register with the logic of
its D cone, and each cluster takes a compact group of islands near the base
nets that it reads, clusters tied to tight base nets first. Base nets with
little slack are tapped through a spare buffer beside their driver; new nets
with far or many loads get one too. New flops join a clock leaf near them,
two at most a leaf, and follow a flop of that leaf in its scan chain, in
pairs so that every chain keeps its parity, and take the names of the
registers that they hold. The output is a Tcl file of database edits and a
JSON record of what was done.
"""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from metal_netlist import Netlist, next_scan_in

# New registers: the base flops whose clock, scan enable and chain they join
CLOCK_GROUPS = [
    (r"^u_bank_arbiter\.(replay|busy_before|lost_bank)", r"^u_bank_arbiter\.(older|busy\[|any_read)", "core"),
    (r"^u_step_control\.replay_", r"^u_step_control\.(count_low|count_high|step_cycles)", "core"),
    (r"^u_ring_node\.u_ring_regs\.step_replays", r"^u_ring_node\.u_ring_regs\.(step_cycles|momentum)", "ring"),
]


def read_def(path):
    places = {}
    section = None
    pending = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            break
        if section != "components":
            continue
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        text, pending = pending, ""
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match and place:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0)
    return places


successor = {}
# masters that can isolate a tap, with a handicap in um for the weaker ones
TAP_BUFFERS = {"BUFx4_ASAP7_75t_R": 0.0, "BUFx2_ASAP7_75t_R": 0.0,
               "XOR2x1_ASAP7_75t_R": 3.0, "HB1xp67_ASAP7_75t_R": 5.0}


def trace_chains(netlist, count=8):
    """Flops of each chain in shift order, from scan_in through SI and QN,
    with each flop's successor and the net at that successor's SI."""
    chains = {}
    chain_of = {}
    for chain in range(count):
        net = "scan_in[%d]" % chain
        flops = []
        while True:
            found = next_scan_in(netlist, net)
            if found is None:
                break
            cell, at, _ = found
            if flops:
                successor[flops[-1]] = (cell, at)
            flops.append(cell)
            chain_of[cell] = chain
            net = netlist.cells[cell].pins.get("QN")
        chains[chain] = flops
    return chains, chain_of


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--base", required=True, help="base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="base DEF")
    parser.add_argument("--slack", help="setup slack of the base nets, in ps (net slack per line)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    base_slack = {}
    if args.slack:
        for line in open(args.slack):
            fields = line.split()
            if len(fields) == 2:
                try:
                    base_slack[fields[0]] = float(fields[1])
                except ValueError:
                    pass
    base = Netlist(args.base)
    places = read_def(args.def_file)

    spares = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(\w+?)_([A-Za-z0-9]+)_(\d+)$", name)
        if match and match.group(2) != "tie":
            spares[master].append(name)
    tie_cells = [n for n in places if re.match(r"spare_\w+?_tie_\d+$", n)]

    def where(name):
        return places[name][1:3]

    def net_anchor(net):
        if net in base.driver:
            return where(base.driver[net][0])
        loads = [where(c) for c, _ in base.loads.get(net, []) if c in places]
        if not loads:
            sys.exit("no place for net %s" % net)
        return (sum(p[0] for p in loads) / len(loads), sum(p[1] for p in loads) / len(loads))

    # Nodes: patch cells and new registers
    nodes = {}
    for name, cell in patch["cells"].items():
        nodes["c:" + name] = {"master": cell["master"], "pins": cell["pins"]}
    group_of = {}
    for name, reg in patch["registers"].items():
        if reg["kind"] != "new":
            continue
        for pattern, reference, domain in CLOCK_GROUPS:
            if re.search(pattern, name):
                group_of[name] = (reference, domain)
        if name not in group_of:
            sys.exit("no clock group for new register %s" % name)
        nodes["r:" + name] = {"master": "SDFHx1_ASAP7_75t_R", "pins": {"D": reg["d"]}}

    changed_d_nets = {r["d"][1] for r in patch["registers"].values()
                      if r["kind"] == "changed" and r["d"][0] == "patch"}

    # Nets of the patch: the node that drives each, and the pins it reaches
    driver_of = {}
    for key, node in nodes.items():
        if key.startswith("c:"):
            driver_of[node["pins"]["Y"][1]] = key
    for name, reg in patch["registers"].items():
        if reg["kind"] == "new":
            driver_of["reg:" + name] = "r:" + name

    def ref_key(ref):
        kind, value = ref
        if kind == "patch":
            return driver_of[value]
        if kind == "register":
            return "r:" + value
        return None

    # The patch's own buffers go: the loads read what the buffer read, and
    # buffers are put back below where the places ask for them.
    buffer_input = {}
    for key, node in nodes.items():
        if key.startswith("c:") and node["master"].startswith("BUF"):
            buffer_input[node["pins"]["Y"][1]] = node["pins"]["A"]

    def through(ref):
        while ref[0] == "patch" and ref[1] in buffer_input:
            ref = buffer_input[ref[1]]
        return ref

    for key in [k for k in nodes if k.startswith("c:") and nodes[k]["master"].startswith("BUF")]:
        del nodes[key]
    for node in nodes.values():
        for pin, ref in list(node["pins"].items()):
            if pin != "Y":
                node["pins"][pin] = through(ref)
    for reg in patch["registers"].values():
        reg["d"] = through(reg["d"])
    changed_d_nets = {r["d"][1] for r in patch["registers"].values()
                      if r["kind"] == "changed" and r["d"][0] == "patch"}

    # Clones: a gate that reads only base nets or flops and drives a few
    # gates is copied for each of them, so that the logic of each register
    # can sit apart and the flops' outputs take the long wires.
    readers_of = collections.defaultdict(list)
    for key, node in sorted(nodes.items()):
        for pin, ref in sorted(node["pins"].items()):
            if pin != "Y" and ref[0] == "patch":
                readers_of[ref[1]].append((key, pin))
    spare_count = {m: len(v) for m, v in spares.items()}
    used_count = collections.Counter(n["master"] for n in nodes.values())
    for key in sorted(k for k in nodes if k.startswith("c:")):
        node = nodes[key]
        net = node["pins"]["Y"][1]
        readers = readers_of.get(net, [])
        first_level = all(ref[0] != "patch" for pin, ref in node["pins"].items() if pin != "Y")
        if not first_level or not 2 <= len(readers) <= 8:
            continue
        if node["master"].startswith("BUF"):
            continue
        if any(r.startswith("r:") for r, _ in readers) or net in changed_d_nets:
            continue
        master = node["master"]
        if used_count[master] + len(readers) - 1 > spare_count.get(master, 0) - 8:
            continue
        for index, (reader, pin) in enumerate(readers[1:], start=1):
            copy_net = "%s#%d" % (net, index)
            copy = {"master": master, "pins": dict(node["pins"])}
            copy["pins"]["Y"] = ("patch", copy_net)
            nodes["%s#%d" % (key, index)] = copy
            driver_of[copy_net] = "%s#%d" % (key, index)
            nodes[reader]["pins"][pin] = ("patch", copy_net)
            used_count[master] += 1

    # Domain: core where a core-clock register reads the node
    domain = {}
    changed_regs = {n: r for n, r in patch["registers"].items() if r["kind"] == "changed"}

    def mark(key, value):
        if domain.get(key) == "core":
            return
        domain[key] = value
        node = nodes[key]
        for pin, ref in node["pins"].items():
            if pin == "Y":
                continue
            source = ref_key(ref)
            if source and not source.startswith("r:"):
                mark(source, value)

    for name in group_of:
        if group_of[name][1] == "core":
            mark("r:" + name, "core")
    for key in nodes:
        domain.setdefault(key, "ring")

    # Clock references: base flops of each group
    reference_flops = {}
    for name in group_of:
        reference = group_of[name][0]
        flops = [n for n in places if re.search(reference, n) and places[n][0].startswith("SDFH")]
        if not flops:
            sys.exit("no base flop for clock group %s" % reference)
        reference_flops[name] = flops

    # Anchors of each node: fixed places it connects to
    anchors = collections.defaultdict(list)
    links = collections.defaultdict(dict)
    fanout = collections.Counter()
    pairs_seen = []
    for key, node in nodes.items():
        for pin, ref in node["pins"].items():
            if pin == "Y":
                continue
            kind, value = ref
            if kind == "base":
                # a flop's output with slack to spare can take the long wire;
                # a gate's output, or a tight flop's, should not
                driver = base.driver.get(value)
                from_flop = driver is not None and base.cells[driver[0]].master.startswith(("SDF", "DFF"))
                loose = from_flop and base_slack.get(value, 1e9) >= 150.0
                anchors[key].append(net_anchor(value) + ((0.15,) if loose else (1.0,)))
            elif kind in ("patch", "register"):
                source = ref_key(ref)
                fanout[source] += 1
                pairs_seen.append((source, key))
    # A net pulls its pins together in proportion to one over its fanout,
    # so that a broadcast net does not drag a cluster apart.
    for source, key in pairs_seen:
        # a flop's output can take one long wire in its cycle
        share = (0.15 if source.startswith("r:") else 1.0) / fanout[source]
        links[key][source] = links[key].get(source, 0.0) + share
        links[source][key] = links[source].get(key, 0.0) + share
    for name, reg in changed_regs.items():
        source = ref_key(reg["d"])
        if source:
            anchors[source].append(where(name) + (1.0,))
    # A new flop leans a little towards the flops of its clock group
    clock_pull = {}
    for name, flops in reference_flops.items():
        ref = flops
        clock_pull["r:" + name] = (sum(where(f)[0] for f in ref) / len(ref),
                                   sum(where(f)[1] for f in ref) / len(ref))

    # Places: mean of anchors and linked nodes, fixed once assigned
    position = {}
    for key in nodes:
        points = anchors.get(key) or ([clock_pull[key]] if key in clock_pull else [(118.0, 74.0)])
        position[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    assigned = {}

    def pull(key):
        total = 0.0
        x = y = 0.0
        for point in anchors.get(key, []):
            x += point[2] * point[0]
            y += point[2] * point[1]
            total += point[2]
        if key in clock_pull:
            x += 0.1 * clock_pull[key][0]
            y += 0.1 * clock_pull[key][1]
            total += 0.1
        for other, share in sorted(links.get(key, {}).items()):
            x += share * position[other][0]
            y += share * position[other][1]
            total += share
        if not total:
            return position[key]
        return (x / total, y / total)

    def relax(rounds=60):
        for _ in range(rounds):
            for key in nodes:
                if key not in assigned:
                    position[key] = pull(key)

    free = {m: set(v) for m, v in spares.items()}

    # Clusters: a register with the logic of its D cone, joined through the
    # nets that gates drive. Each cluster takes a compact group of islands
    # that holds the masters it needs: the group around the seed island that
    # gives the least spread, with the distance to where the cluster's
    # connections pull it, so that a cycle's logic stays within a few island
    # spacings.
    parent = {k: k for k in nodes}

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for source, key in pairs_seen:
        if not source.startswith("r:") and domain[source] == domain[key] and fanout[source] <= 3:
            parent[root(source)] = root(key)
    clusters = collections.defaultdict(list)
    for key in sorted(nodes):
        clusters[root(key)].append(key)

    def island_of(spare):
        return re.match(r"spare_(\w+?)_", spare).group(1)

    island_places = collections.defaultdict(list)
    for master, names in spares.items():
        for name in names:
            island_places[island_of(name)].append(where(name))
    island_centre = {i: (sum(p[0] for p in v) / len(v), sum(p[1] for p in v) / len(v))
                     for i, v in island_places.items()}

    def cluster_target(keys):
        total = 0.0
        x = y = 0.0
        for key in keys:
            for point in anchors.get(key, []):
                x += point[2] * point[0]
                y += point[2] * point[1]
                total += point[2]
            for other, share in links.get(key, {}).items():
                if other in assigned and other not in keys:
                    x += share * position[other][0]
                    y += share * position[other][1]
                    total += share
            if key in clock_pull:
                # the ring clock has leaves only around the ring logic
                pull = 2.0 if domain[key] == "ring" else 0.1
                x += pull * clock_pull[key][0]
                y += pull * clock_pull[key][1]
                total += pull
        return (x / total, y / total) if total else (118.0, 74.0)

    def place_cluster(keys):
        target = cluster_target(keys)
        ring_flops = any(k.startswith("r:") and domain[k] == "ring" for k in keys)
        need = collections.Counter(nodes[k]["master"] for k in keys)
        stock = collections.defaultdict(collections.Counter)
        for master in need:
            for spare in free.get(master, ()):
                stock[island_of(spare)][master] += 1
        best = None
        for seed in sorted(island_centre):
            chosen = []
            have = collections.Counter()
            for island in sorted(island_centre, key=lambda i: (distance(island_centre[i], island_centre[seed]), i)):
                if not stock[island]:
                    continue
                chosen.append(island)
                have.update(stock[island])
                if all(have[m] >= n for m, n in need.items()):
                    break
            else:
                continue
            spread = max(distance(island_centre[i], island_centre[seed]) for i in chosen)
            score = spread + (1.0 if ring_flops else 0.3) * distance(island_centre[seed], target)
            if best is None or score < best[0]:
                best = (score, seed, chosen)
        if best is None:
            sys.exit("no islands left for a cluster of %d cells" % len(keys))
        _, seed, chosen = best
        centre = island_centre[seed]
        # Within the islands, the cluster grows from its registers along its
        # nets, each cell next to those it connects to.
        todo = set(keys)
        while todo:
            def pull_of(key):
                return sum(share for other, share in links.get(key, {}).items() if other in assigned)
            key = max(sorted(todo), key=lambda k: (pull_of(k), k.startswith("r:")))
            todo.discard(key)
            total = 0.0
            x = y = 0.0
            for other, share in sorted(links.get(key, {}).items()):
                if other in assigned:
                    x += share * position[other][0]
                    y += share * position[other][1]
                    total += share
            goal = (x / total, y / total) if total else centre
            master = nodes[key]["master"]
            pool = [sp for sp in free[master] if island_of(sp) in chosen]
            spare = min(pool, key=lambda t: (distance(where(t), goal) + 0.5 * distance(where(t), centre), t))
            free[master].discard(spare)
            assigned[key] = spare
            position[key] = where(spare)

    relax()
    # Clusters tied to tight base nets go first, while the islands beside
    # those nets are still free; then the larger ones.
    def tightness(keys):
        return sum(point[2] for key in keys for point in anchors.get(key, []) if point[2] >= 1.0)

    order = sorted(clusters.values(), key=lambda c: (domain[c[0]] != "core", -tightness(c), -len(c), c[0]))
    for keys in order:
        place_cluster(keys)

    def cost(key):
        total = 0.0
        here = position[key]
        for point in anchors.get(key, []):
            total += point[2] * distance(here, point)
        for other, share in sorted(links.get(key, {}).items()):
            total += share * distance(here, position[other])
        return total

    # Chains: link after a base flop of the group, the pair's clock and enable
    chains, chain_of = trace_chains(base)
    # Chains and clocks: each new flop joins the clock leaf of a base flop
    # of its clock near it, at most two new flops a leaf, and follows that
    # flop in its chain. New flops go in pairs, nearest first, so that every
    # chain keeps its parity; a flop left alone gets a spare inverter.
    def clock_root(flop):
        net = base.cells[flop].pins.get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in base.ports:
                return net
            if net not in base.driver:
                return None
            cell = base.cells[base.driver[net][0]]
            if cell.master.startswith("ICG"):
                return "gated"
            net = cell.inputs().get("A")
        return None

    wanted_root = {}
    for name in group_of:
        reference = group_of[name][0]
        roots = collections.Counter(clock_root(f) for f in reference_flops[name])
        wanted_root[name] = roots.most_common(1)[0][0]
    chain_flops = collections.defaultdict(list)
    for flop in successor:
        if places.get(flop, ("",))[0].startswith("SDFH"):
            chain_flops[clock_root(flop)].append(flop)
    by_root = collections.defaultdict(list)
    for name in sorted(group_of):
        by_root[wanted_root[name]].append(name)
    pairs = []
    for root_net, names in sorted(by_root.items(), key=lambda kv: str(kv[0])):
        left = sorted(names)
        while left:
            first = left.pop(0)
            if left:
                mate = min(left, key=lambda n: (distance(position["r:" + n], position["r:" + first]), n))
                left.remove(mate)
                pairs.append((root_net, first, mate))
            else:
                pairs.append((root_net, first))
    taken = set()
    leaf_load = collections.Counter()
    insertions = []
    for root_net, *names in pairs:
        points = [position["r:" + n] for n in names]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = [f for f in chain_flops[root_net] if f not in taken
                      and leaf_load[base.cells[f].pins["CLK"]] + len(names) <= 2]
        if not candidates:
            sys.exit("no chain flop left on clock %s" % root_net)

        # the leaf whose wire comes nearest (its nearest sink), then its flop
        # nearest: the new flop's clock wire, and so its clock slew, stays short
        def leaf_distance(flop):
            net = base.cells[flop].pins["CLK"]
            return min(distance(where(cell), middle) for cell, _ in base.loads.get(net, []) if cell in places)

        best_leaf = base.cells[min(candidates, key=lambda f: (leaf_distance(f), f))].pins["CLK"]
        after = min((f for f in candidates if base.cells[f].pins["CLK"] == best_leaf),
                    key=lambda f: (distance(where(f), middle), f))
        taken.add(after)
        leaf_load[base.cells[after].pins["CLK"]] += len(names)
        insertions.append({"after": after, "chain": chain_of[after],
                           "flops": [assigned["r:" + n] for n in names],
                           "registers": names})

    # Cells freed by the change: drivers of the old D nets that drive nothing else
    # The laid-over next state reads the old D nets, which then stay alive.
    freed = []
    read_by_patch = {ref[1] for node in nodes.values() for pin, ref in node["pins"].items()
                     if pin != "Y" and ref[0] == "base"}
    read_by_patch |= {reg["d"][1] for reg in patch["registers"].values() if reg["d"][0] == "base"}
    dead_loads = set((name, "D") for name in changed_regs)
    work = [base.cells[name].pins["D"] for name in changed_regs]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or net not in base.driver or net in read_by_patch:
            continue
        loads = base.loads.get(net, [])
        if any(load not in dead_loads for load in loads):
            continue
        if net in base.ports:
            continue
        seen.add(net)
        cell = base.cells[base.driver[net][0]]
        if cell.master.startswith(("SDF", "DFF", "ICG", "fakeram", "TIE")) or cell.name.startswith("spare_"):
            continue
        if len(cell.outputs()) != 1:
            continue
        freed.append(cell.name)
        for pin, input_net in cell.inputs().items():
            if input_net is not None:
                dead_loads.add((cell.name, pin))
                work.append(input_net)
    # a net reached twice may have lost all its loads only on the second visit
    tie_of = {}
    for name in freed:
        here = where(name)
        tie_of[name] = min(tie_cells, key=lambda t: (distance(where(t), here), t))

    # Edits
    out = []
    emit = out.append
    emit("# generated by eco/metal_assign.py from the patch; do not edit")
    emit("set block [ord::get_db_block]")
    emit("proc eco_inst {name} {")
    emit("    set inst [[ord::get_db_block] findInst $name]")
    emit("    if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }")
    emit("    return $inst")
    emit("}")
    emit("proc eco_net {name} {")
    emit("    set net [[ord::get_db_block] findNet $name]")
    emit("    if {$net eq \"NULL\"} { error \"eco: no net $name\" }")
    emit("    return $net")
    emit("}")
    emit("proc eco_pin {inst pin net} {")
    emit("    set cell [eco_inst $inst]")
    emit("    $cell setDoNotTouch 0")
    emit("    set iterm [$cell findITerm $pin]")
    emit("    if {$iterm eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }")
    emit("    if {[$iterm getNet] ne \"NULL\"} { [$iterm getNet] setDoNotTouch 0; $iterm disconnect }")
    emit("    if {$net ne \"\"} { $iterm connect [eco_net $net] }")
    emit("}")

    new_nets = {}

    def net_name(ref):
        kind, value = ref
        if kind == "base":
            return value
        if kind == "register":
            key = "reg:" + value
        else:
            key = value
        if key not in new_nets:
            new_nets[key] = "eco_n%d" % (len(new_nets) + 1)
        return new_nets[key]

    tie_net = {}
    for tie in tie_cells:
        cell = base.cells.get(tie)
        if cell:
            tie_net[tie] = list(cell.outputs().values())[0]
    high_spares = free.get("TIEHIx1_ASAP7_75t_R", set())
    high_used = {}

    def constant(value, here):
        if value == 0:
            tie = min(tie_net, key=lambda t: (distance(where(t), here), t))
            return tie_net[tie]
        spare = min(high_spares, key=lambda t: (distance(where(t), here), t))
        if spare not in high_used:
            high_used[spare] = "eco_high_%d" % (len(high_used) + 1)
            new_nets["high:" + spare] = high_used[spare]
            edits.append((spare, "H", high_used[spare]))
        return high_used[spare]

    # A base net that would drive more than a few patch pins, or pins far
    # from its driver, drives them through a spare buffer beside the driver,
    # so that the base path sees one light load.
    tap_loads = collections.defaultdict(list)
    for key, node in nodes.items():
        for pin, ref in node["pins"].items():
            if pin != "Y" and ref[0] == "base":
                tap_loads[ref[1]].append(key)
    tap_buffer = {}
    ring_taps = []
    order = sorted(tap_loads, key=lambda n: (not any(domain[k] == "core" for k in tap_loads[n]), n))
    for net in order:
        keys = tap_loads[net]
        origin = net_anchor(net)
        spread = max(distance(position[k], origin) for k in keys)
        core_load = any(domain[k] == "core" for k in keys)
        if not core_load:
            if len(keys) > 3:
                ring_taps.append(net)
            continue
        if len(keys) <= 3 and spread <= 8.0:
            continue
        # A buffer, or failing one near, an exclusive-or with a low input
        # or a delay cell: any of them keeps the base net's new load small.
        buffers = [(m, b) for m in TAP_BUFFERS for b in free.get(m, ())]
        if not buffers:
            sys.exit("no spare buffer left for tap %s (%d taps buffered)" % (net, len(tap_buffer)))
        master, spare = min(buffers, key=lambda mb: (distance(where(mb[1]), origin) + TAP_BUFFERS[mb[0]], mb[1]))
        if os.environ.get("METAL_DEBUG"):
            print("tap %s loads %d spread %.0f slack %.0f nearest %s %.1f" % (
                net, len(keys), spread, base_slack.get(net, 1e9), spare, distance(where(spare), origin)))
        if distance(where(spare), origin) > max(15.0, 0.4 * spread):
            continue
        free[master].discard(spare)
        assigned["b:" + net] = spare
        tap_buffer[net] = (spare, "eco_tap_%d" % (len(tap_buffer) + 1))

    edits = []
    for net, (spare, buffered) in sorted(tap_buffer.items()):
        new_nets["tap:" + net] = buffered
        edits.append((spare, "A", net))
        if places[spare][0].startswith("XOR2"):
            edits.append((spare, "B", constant(0, where(spare))))
        edits.append((spare, "Y", buffered))

    def tapped(ref):
        if ref[0] == "base" and ref[1] in tap_buffer:
            return tap_buffer[ref[1]][1]
        return net_name(ref)

    for key, node in sorted(nodes.items()):
        spare = assigned[key]
        if key.startswith("c:"):
            for pin, ref in sorted(node["pins"].items()):
                if pin == "Y":
                    edits.append((spare, "Y", net_name(("patch", ref[1]))))
                elif ref[0] == "tie":
                    edits.append((spare, pin, constant(ref[1], where(spare))))
                else:
                    edits.append((spare, pin, tapped(ref)))
        else:
            name = key[2:]
            edits.append((spare, "D", tapped(node["pins"]["D"])))
            edits.append((spare, "QN", net_name(("register", name))))
    for name, reg in sorted(changed_regs.items()):
        edits.append((name, "D", tapped(reg["d"])))

    clock_edits = []
    for item in insertions:
        after = base.cells[item["after"]]
        clock = after.pins["CLK"]
        enable = after.pins["SE"]
        next_flop, qn = successor[item["after"]]
        successors = [(next_flop, "SI")]
        previous = qn
        for flop, register in zip(item["flops"], item["registers"]):
            clock_edits.append((flop, "CLK", clock))
            clock_edits.append((flop, "SE", enable))
            clock_edits.append((flop, "SI", previous))
            previous = net_name(("register", register))
        # A lone flop gets a spare inverter behind it, so the chain keeps
        # its parity and still shifts without inversion.
        if len(item["flops"]) % 2:
            here = where(item["flops"][-1])
            inverter = min(free["INVx1_ASAP7_75t_R"], key=lambda t: (distance(where(t), here), t))
            free["INVx1_ASAP7_75t_R"].discard(inverter)
            assigned["s:" + item["registers"][-1]] = inverter
            item["inverter"] = inverter
            link = "eco_scan_%d" % len(new_nets)
            new_nets["scan:" + inverter] = link
            clock_edits.append((inverter, "A", previous))
            clock_edits.append((inverter, "Y", link))
            previous = link
        for cell, pin in successors:
            clock_edits.append((cell, "SI", previous))
        if not successors:
            sys.exit("flop %s has no chain successor" % item["after"])
        item["clock_net"] = clock


    # New nets of the core clock keep their near loads and drive the far
    # ones through a spare buffer beside the driver; a net with many near
    # loads gets one among them. Ring nets with many loads get one in their
    # middle. The spare cells are all of the smallest drive.
    combined = edits + clock_edits
    pins_of = collections.defaultdict(list)
    for index, (inst, pin, net) in enumerate(combined):
        pins_of[net].append((index, inst, pin))
    core_cells = {assigned[k] for k in nodes if domain[k] == "core"}
    heavy = []
    for net in sorted(set(new_nets.values())):
        entries = pins_of.get(net, [])
        drivers = [e for e in entries if e[2] in ("Y", "QN", "H")]
        loads = [e for e in entries if e[2] not in ("Y", "QN", "H")]
        if len(drivers) != 1 or not loads:
            continue
        origin = where(drivers[0][1])
        if drivers[0][1] in core_cells:
            near = [e for e in loads if distance(where(e[1]), origin) <= 30.0]
            far = [e for e in loads if distance(where(e[1]), origin) > 30.0]
            if far:
                heavy.append((0, -len(far), net, "far", origin, far))
            if len(near) > 4:
                heavy.append((0, -len(near), net, "near", None, near))
        elif len(loads) > 6:
            heavy.append((1, -len(loads), net, "all", None, loads))
    for _, _, net, part, origin, loads in sorted(heavy, key=lambda h: h[:4]):
        points = [where(e[1]) for e in loads]
        centre = origin or (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        buffers = [(m, b) for m in ("BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R") for b in free.get(m, ())]
        if not buffers:
            break
        master, spare = min(buffers, key=lambda mb: (distance(where(mb[1]), centre), mb[1]))
        if distance(where(spare), centre) > 15.0:
            # a buffer further away would add a stage and no drive
            continue
        free[master].discard(spare)
        assigned["d:%s:%s" % (net, part)] = spare
        out_net = "%s_%s" % (net, part)
        new_nets["buf:%s:%s" % (net, part)] = out_net
        for index, inst, pin in loads:
            combined[index] = (inst, pin, out_net)
        combined.append((spare, "A", net))
        combined.append((spare, "Y", out_net))
    # Ring taps with many loads, with the buffers that are left
    patch_spares = {assigned[k] for k in nodes}
    for net in ring_taps:
        origin = net_anchor(net)
        buffers = [(m, b) for m in ("BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R") for b in free.get(m, ())]
        if not buffers:
            break
        master, spare = min(buffers, key=lambda mb: (distance(where(mb[1]), origin), mb[1]))
        if distance(where(spare), origin) > 15.0:
            continue
        free[master].discard(spare)
        assigned["b:" + net] = spare
        buffered = "eco_tap_%d" % (len(tap_buffer) + 1)
        tap_buffer[net] = (spare, buffered)
        new_nets["tap:" + net] = buffered
        for index, (inst, pin, target) in enumerate(combined):
            if target == net and inst in patch_spares and pin not in ("Y", "QN"):
                combined[index] = (inst, pin, buffered)
        combined.append((spare, "A", net))
        combined.append((spare, "Y", buffered))
    # Spans: a net whose loads lie far from its driver reaches them through
    # spare buffers about every 40 um, the loads grouped within 20 um, since
    # a spare's smallest drive cannot hold the slew limit over a long wire.
    patch_spares = {assigned[k] for k in assigned}
    ring_cells = {assigned[k] for k in nodes if domain[k] != "core"}
    outputs = ("Y", "QN", "H")

    def free_buffer(point, reach, plain=False):
        """A buffer near the point: a spare buffer, an exclusive-or with a
        tied input, a delay cell or, failing those, two inverters of one
        island. Returns its cells in order, or None."""
        options = []
        for master in TAP_BUFFERS:
            if plain and master.startswith(("XOR2", "XNOR2")):
                continue
            for spare in free.get(master, ()):
                options.append((distance(where(spare), point) + TAP_BUFFERS[master], spare, [spare]))
        if not plain:
            by_island = collections.defaultdict(list)
            for master in ("INVx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"):
                for spare in sorted(free.get(master, ())):
                    by_island[re.match(r"spare_(\w+?)_", spare).group(1)].append(spare)
            for island, cells in by_island.items():
                if len(cells) >= 2:
                    options.append((distance(where(cells[0]), point) + 6.0, cells[0], cells[:2]))
        if not options:
            return None
        cost, _, cells = min(options, key=lambda o: (o[0], o[1]))
        if cost - 6.0 > reach and distance(where(cells[0]), point) > reach:
            return None
        for spare in cells:
            free[places[spare][0]].discard(spare)
        return cells

    def centre_of(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def cluster(items, place, radius, limit):
        left = sorted(items, key=lambda e: (-distance(place(e), origin), str(e)))
        groups = []
        while left:
            head = place(left[0])
            group = [e for e in left if distance(place(e), head) <= radius][:limit]
            groups.append(group)
            left = [e for e in left if e not in group]
        return groups

    def drive(source, point, plain):
        """A repeater near the point, fed from the source net; its output net."""
        nonlocal repeaters
        cells = free_buffer(point, 15.0, plain)
        if cells is None:
            return source
        for spare in cells:
            out_net = "eco_span_%d" % (len(new_nets) + 1)
            new_nets["span:" + spare] = out_net
            assigned["p:" + spare] = spare
            combined.append((spare, "A", source))
            master = places[spare][0]
            if master.startswith("XOR2"):
                combined.append((spare, "B", constant(0, where(spare))))
            elif master.startswith("XNOR2"):
                combined.append((spare, "B", constant(1, where(spare))))
            combined.append((spare, "Y", out_net))
            source = out_net
        repeaters += 1
        return source

    repeaters = 0
    nets_now = sorted({net for _, _, net in combined})
    for net in nets_now:
        entries = [(i, inst, pin) for i, (inst, pin, n) in enumerate(combined) if n == net]
        drivers = [e for e in entries if e[2] in outputs]
        if drivers:
            origin = where(drivers[0][1])
        elif net in base.driver:
            origin = where(base.driver[net][0])
        else:
            continue
        loads = [e for e in entries if e[2] not in outputs and e[1] in ring_cells
                 and e[2] not in ("CLK", "SE", "SI")]
        if not loads or max(distance(where(e[1]), origin) for e in loads) <= 35.0:
            continue
        # scan links take buffers only, which the chain walk follows
        plain = any(e[2] == "SI" for e in entries)
        leaves = cluster(loads, lambda e: where(e[1]), 20.0, 6)
        regions = cluster(leaves, lambda g: centre_of([where(e[1]) for e in g]), 60.0, 8)
        for region in regions:
            region_centre = centre_of([centre_of([where(e[1]) for e in g]) for g in region])
            span = distance(region_centre, origin)
            feed = net
            if span > 35.0:
                # repeaters about every 40 um towards the region
                steps = int(span // 40.0)
                for k in range(1, steps + 1):
                    t = 40.0 * k / span
                    feed = drive(feed, (origin[0] + t * (region_centre[0] - origin[0]),
                                        origin[1] + t * (region_centre[1] - origin[1])), plain)
            for group in region:
                group_centre = centre_of([where(e[1]) for e in group])
                target = feed
                if len(region) > 1 or span > 35.0:
                    target = drive(feed, group_centre, plain)
                if target != net:
                    for index, inst, pin in group:
                        combined[index] = (inst, pin, target)
    edits, clock_edits = combined, []

    for key, name in sorted(new_nets.items(), key=lambda kv: kv[1]):
        emit("odb::dbNet_create $block %s" % name)
    for inst, pin, net in edits + clock_edits:
        emit("eco_pin {%s} %s {%s}" % (inst, pin, net))
    for name in sorted(freed):
        for pin, net in sorted(base.cells[name].inputs().items()):
            emit("eco_pin {%s} %s {%s}" % (name, pin, tie_net[tie_of[name]]))
        for pin in base.cells[name].outputs():
            emit("eco_pin {%s} %s {}" % (name, pin))
    # The spare flops take the names of the registers that they now hold,
    # so that the netlist pairs with the RTL register by register; brackets
    # are escaped as in the names of the base's own flops.
    for key in sorted(k for k in nodes if k.startswith("r:")):
        emit("[eco_inst {%s}] rename {%s}" % (assigned[key], key[2:].replace("[", "\\[").replace("]", "\\]")))
    open(args.tcl, "w").write("\n".join(out) + "\n")

    if len(set(assigned.values())) != len(assigned):
        sys.exit("a spare was given twice")

    # Record
    islands = collections.Counter(re.match(r"spare_(\w+?)_", s).group(1) for s in assigned.values())
    touched = set()
    for inst, pin, net in edits + clock_edits:
        touched.add(net)
    for name in freed:
        touched.update(n for n in base.cells[name].inputs().values() if n)
        touched.update(n for n in base.cells[name].outputs().values() if n)
        touched.add(tie_net[tie_of[name]])
    for name in changed_regs:
        touched.add(base.cells[name].pins["D"])
    for key in nodes:
        spare = assigned[key]
        cell = base.cells.get(spare)
        if cell:
            touched.update(n for n in cell.pins.values() if n)
    wire = sum(cost(k) for k in nodes) / 2
    record = {
        "spares_used": len(assigned),
        "by_master": dict(collections.Counter(nodes[k]["master"] for k in nodes)),
        "by_island": dict(sorted(islands.items())),
        "domains": dict(collections.Counter(domain[k] for k in nodes)),
        "freed": sorted(freed),
        "insertions": insertions,
        "new_nets": len(new_nets),
        "touched_nets": sorted(touched),
        "estimate_um": round(wire, 1),
        "assigned": {k: assigned[k] for k in sorted(assigned)},
    }
    json.dump(record, open(args.record, "w"), indent=1)
    print("spares used %d, freed %d, new nets %d, nets touched %d, repeaters %d, wire estimate %.0f um"
          % (len(assigned), len(freed), len(new_nets), len(touched), repeaters, wire))
    print("by island: " + " ".join("%s:%d" % kv for kv in sorted(islands.items())))


if __name__ == "__main__":
    main()
