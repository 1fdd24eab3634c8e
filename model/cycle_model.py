#!/usr/bin/env python3
# =============================================================================
# cycle_model.py : cycle model of the step pipeline
# =============================================================================

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lbm_model as lbm

CORE_CYCLES_PER_RING_CYCLE = 6

# =============================================================================
# Read requests
# =============================================================================


def read_banks(slot, fields):
    """Bank of each of the 19 reads of a fluid slot, in population order."""
    banks = []
    for i in range(lbm.POPULATIONS):
        solid, number = fields[i] if i else (0, 0)
        source, population, _ = lbm.source_of(slot, i, solid, number)
        banks.append(lbm.bank_of(lbm.word_address(source, population // 4)))
    return banks


def write_banks(slot):
    return [lbm.bank_of(lbm.word_address(slot, k)) for k in range(lbm.WORDS_PER_SLOT)]

# =============================================================================
# Pipeline
# =============================================================================


class Node:
    def __init__(self, slot, banks, issue):
        self.slot = slot
        self.pending = list(enumerate(banks))
        self.crowding = max(collections.Counter(banks).values())
        self.issue = issue
        self.landed = 0
        self.last_land = None
        self.lost = False


class StepFigures:
    def __init__(self):
        self.cycles = 0
        self.replays = 0
        self.nodes = 0
        self.latency = []
        self.latency_clean = []
        self.latency_spread = []
        self.lost_nodes = 0
        self.buffer_histogram = collections.Counter()
        self.queue_max = [0] * lbm.BANKS
        self.queue_full_cycles = [0] * lbm.BANKS
        self.overflows = 0

    @property
    def interval(self):
        return self.cycles / self.nodes


class Pipeline:
    def __init__(self, window_slots=2, buffer_entries=5, queue_words=2, lanes=5,
                 lane_latency=14):
        self.window_slots = window_slots
        self.buffer_entries = buffer_entries
        self.queue_words = queue_words
        self.interval = -(-20 // lanes)
        self.lane_latency = lane_latency

        # issue cycle in which each result word is complete
        self.word_phase = [min(4 * k + 3, lbm.POPULATIONS - 1) // lanes
                           for k in range(lbm.WORDS_PER_SLOT)]

    def arbitrate(self, window, age, queues):
        """Grants of one cycle, bank -> ('write',) or ('read', slot, request), and the replay flag."""
        grants = {}
        replay = False
        for bank in range(lbm.BANKS):
            candidates = []
            if queues[bank] >= self.queue_words:
                candidates.append(("write",))
            for rank, slot in enumerate(age):
                if rank == 1 and queues[bank]:
                    candidates.append(("write",))
                for population, request_bank in window[slot].pending:
                    if request_bank == bank:
                        candidates.append(("read", slot, (population, request_bank)))
                        break
            if len(age) < 2 and queues[bank]:
                candidates.append(("write",))
            if not candidates:
                continue
            grants[bank] = candidates[0]
            for loser in candidates[1:]:
                if loser[0] == "read":
                    window[loser[1]].lost = True
                    replay = True
        return grants, replay

    def run(self, fields, nodes):
        figures = StepFigures()
        figures.nodes = nodes
        queues = [0] * lbm.BANKS
        window = [None] * self.window_slots
        age = []
        buffer = collections.deque()
        returns = collections.defaultdict(list)
        pushes = collections.defaultdict(list)
        walk = 0
        in_flight = None
        index_register = None
        last_take = -self.interval
        writes_left = lbm.WORDS_PER_SLOT * nodes
        done = None
        t = 0
        while done is None:
            if t > 100000:
                raise RuntimeError("step does not finish")

            figures.buffer_histogram[len(buffer)] += 1

            # arbitration
            grants, replay = self.arbitrate(window, age, queues)
            if replay:
                figures.replays = min(figures.replays + 1, lbm.FIELD_LIMIT)
            freed = []
            for bank, grant in grants.items():
                if grant[0] == "write":
                    queues[bank] -= 1
                    writes_left -= 1
                    # The idle flag waits one cycle for the bank's write register.
                    if writes_left == 0:
                        done = t + 3
                    continue
                node = window[grant[1]]
                node.pending.remove(grant[2])
                returns[t + 3].append(node)
            for slot, node in enumerate(window):
                if node is not None and not node.pending:
                    freed.append(slot)

            # window entry
            moving = (index_register is not None and None in window
                      and len(buffer) < self.buffer_entries)
            if moving:
                slot = window.index(None)
                window[slot] = index_register
                age.append(slot)
                buffer.append(index_register)
                index_register = None
            for slot in freed:
                window[slot] = None
                age.remove(slot)

            # index fetch
            if in_flight is not None and in_flight.issue == t - 1:
                index_register = in_flight
                in_flight = None
            elif 1 <= t and walk < nodes and in_flight is None and index_register is None:
                in_flight = Node(walk, read_banks(walk, fields[walk]), t)
                walk += 1

            # collide buffer and issue
            for node in returns.pop(t, []):
                node.landed += 1
                node.last_land = t
            head = buffer[0] if buffer else None
            if (head is not None and head.landed == lbm.POPULATIONS and head.last_land < t
                    and t - last_take >= self.interval):
                buffer.popleft()
                last_take = t
                figures.latency.append(head.last_land - head.issue)
                if head.lost:
                    figures.lost_nodes += 1
                else:
                    figures.latency_clean.append(head.last_land - head.issue)
                    if head.crowding <= 4:
                        figures.latency_spread.append(head.last_land - head.issue)
                for k, bank in enumerate(write_banks(head.slot)):
                    pushes[t + self.lane_latency + self.word_phase[k]].append(bank)

            # A push into a full queue is counted and kept, as if the packer had stalled.
            for bank in pushes.pop(t, []):
                if queues[bank] >= self.queue_words:
                    figures.overflows += 1
                queues[bank] += 1
            for bank in range(lbm.BANKS):
                figures.queue_max[bank] = max(figures.queue_max[bank], queues[bank])
                if queues[bank] >= self.queue_words:
                    figures.queue_full_cycles[bank] += 1

            t += 1
        figures.cycles = done
        return figures


def step_timing(fields, nodes):
    figures = Pipeline().run(fields, nodes)
    return figures.cycles, figures.replays

# =============================================================================
# Between-step estimate
# =============================================================================


def ring_frame_cycles(address):
    # two header bytes, the data bytes and one idle byte between frames
    return (2 + lbm.REGISTER_BYTES[address] + 1) * CORE_CYCLES_PER_RING_CYCLE


def between_step_estimate(input_beats, output_beats, ring_reads):
    ring = sum(ring_frame_cycles(address) for address in ring_reads)
    ring += ring_frame_cycles(lbm.REG_CTRL) + 3
    return input_beats + output_beats + ring, ring

# =============================================================================
# Variant sweep
# =============================================================================

VARIANTS = (
    ("window 2, buffer 5, queue 2", {}),
    ("window 3, buffer 5, queue 2", dict(window_slots=3)),
    ("window 2, buffer 3, queue 2", dict(buffer_entries=3)),
    ("window 2, buffer 4, queue 2", dict(buffer_entries=4)),
    ("window 2, buffer 6, queue 2", dict(buffer_entries=6)),
    ("window 2, buffer 5, queue 1", dict(queue_words=1)),
    ("window 2, buffer 5, queue 3", dict(queue_words=3)),
    ("6 lanes", dict(lanes=6)),
    ("4 lanes", dict(lanes=4)),
)


def histogram_text(histogram):
    total = sum(histogram.values())
    return " ".join("%d:%.0f%%" % (k, 100.0 * histogram[k] / total) for k in sorted(histogram))


def main():
    import gen_cases

    porous = gen_cases.porous_window()
    tight = gen_cases.porous_window(gen_cases.tight_lattice())
    light = gen_cases.conflict_free_window()
    walls = gen_cases.bounce_back_window()
    print("%-28s %6s %5s %7s %5s %5s %5s %7s %5s %5s %7s %9s %5s" % (
        "variant", "free", "lat", "porous", "lat4", "lat", "lost", "tight", "lat", "lost", "walls",
        "queues", "ovfl"))
    histograms = []
    for name, options in VARIANTS:
        pipeline = Pipeline(**options)
        low = pipeline.run(light.fields, 64)
        high = pipeline.run(light.fields, 128)
        work = pipeline.run(porous.fields, porous.nodes)
        dense = pipeline.run(tight.fields, tight.nodes)
        wall = pipeline.run(walls.fields, walls.nodes)
        print("%-28s %6.2f %5d %7.2f %5d %5d %5d %7.2f %5d %5d %7.2f %9s %5d" % (
            name, (high.cycles - low.cycles) / 64, max(high.latency), work.interval,
            max(work.latency_spread), max(work.latency_clean), work.lost_nodes, dense.interval,
            max(dense.latency_clean), dense.lost_nodes, wall.interval,
            "".join(str(q) for q in wall.queue_max),
            low.overflows + work.overflows + dense.overflows + wall.overflows))
        histograms.append((name, work, dense, high, wall))
    print()
    for name, work, dense, high, wall in histograms:
        print("%-28s porous step %d cycles, tight step %d, conflict-free steps %d" % (
            name, work.cycles, dense.cycles, high.cycles))
        print("    write queue full cycles, walls  %s" % " ".join(map(str, wall.queue_full_cycles)))
        print("    buffer occupancy, porous        %s" % histogram_text(work.buffer_histogram))
        print("    buffer occupancy, tight         %s" % histogram_text(dense.buffer_histogram))
        print("    buffer occupancy, conflict-free %s" % histogram_text(high.buffer_histogram))
        print("    latency, porous                 %s" % histogram_text(collections.Counter(work.latency)))
        print("    latency, tight                  %s" % histogram_text(collections.Counter(dense.latency)))
    print()
    print("replay count and cycles over the conflict-free schedule, %s" % VARIANTS[0][0])
    print("%-14s %5s %6s %7s %8s %6s %6s" % ("sample", "step", "nodes", "cycles", "replays", "free",
                                           "extra"))
    samples = (("porous", porous, [porous.nodes] * gen_cases.WORKLOAD_STEPS),
               ("tight", tight, [tight.nodes] * gen_cases.WORKLOAD_STEPS),
               ("conflict-free", light, [64, 128]),
               ("walls", walls, [walls.nodes] * 2))
    for name, window, steps in samples:
        for step, nodes in enumerate(steps, 1):
            figures = Pipeline().run(window.fields, nodes)
            free = Pipeline().run(gen_cases.conflict_free_window(nodes).fields, nodes).cycles
            print("%-14s %5d %6d %7d %8d %6d %6d" % (name, step, nodes, figures.cycles,
                                                   figures.replays, free, figures.cycles - free))
    total, ring = between_step_estimate(*gen_cases.between_step_traffic())
    print()
    print("between steps: %d core cycles, %d of them on the ring" % (total, ring))
    loop = ring_frame_cycles(lbm.REG_STATUS) + ring_frame_cycles(lbm.REG_CTRL) + 3
    print("ring command loop alone (done poll and start): %d core cycles" % loop)


if __name__ == "__main__":
    main()
