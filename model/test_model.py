# =============================================================================
# test_model.py : self-test of the reference model
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model
import lbm_model as lbm


def test_rne_ties():
    assert lbm.rne(1, 1) == 0
    assert lbm.rne(3, 1) == 2
    assert lbm.rne(-1, 1) == 0
    assert lbm.rne(-3, 1) == -2
    assert lbm.rne(5, 2) == 1
    assert lbm.rne(6, 2) == 2
    assert lbm.rne(-6, 2) == -2
    assert lbm.rne(-10, 2) == -2
    assert lbm.rne(-7, 2) == -2
    assert lbm.rne(7, 2) == 2
    assert lbm.rne(3 << 17, 18) == 2
    assert lbm.rne(-(3 << 17), 18) == -2


def test_saturation():
    assert lbm.saturate(1 << 19, 20) == (1 << 19) - 1
    assert lbm.saturate(-(1 << 19) - 1, 20) == -(1 << 19)
    assert lbm.saturate(40000, 16) == 32767
    assert lbm.saturate(-40000, 16) == -32768
    assert lbm.saturate(-32768, 16) == -32768
    result, m = lbm.collide([32767] * 19, 0, 32767)
    assert m.rho == (1 << 19) - 1
    assert result[1] == 32767
    assert result[2] == 32767 - 341
    result, m = lbm.collide([-32768] * 19, 0, -32768)
    assert m.rho == -(1 << 19)
    assert result[1] == -32768
    result, m = lbm.collide([32767] * 19, 65535, 0)
    assert min(result[:19]) == -32768


def test_rest_stays_at_rest():
    result, m = lbm.collide([0] * 19, 1 << 14, 0)
    assert result == [0] * 20
    assert (m.rho, m.ux, m.uy, m.uz, m.usq) == (0, 0, 0, 0, 0)


def test_hand_computed_collision():
    pops = [0] * 19
    pops[1] = 1 << 14
    result, m = lbm.collide(pops, 1 << 14, 0)
    assert (m.rho, m.ux, m.usq) == (1 << 18, 1 << 18, 1 << 18)
    assert lbm.equilibrium(0, m) == -43690
    assert result[0] == -2731
    assert result[1] == 6372
    assert result[2] == 910
    result, _ = lbm.collide([0] * 19, 0, 1024)
    assert (result[1], result[2], result[7], result[8], result[3]) == (11, -11, 5, -5, 0)


def test_mass_conservation():
    generator = random.Random(7)
    for _ in range(2000):
        pops = [generator.randint(-300, 300) for _ in range(19)]
        omega = generator.randint(0, 2 << 14)
        result, _ = lbm.collide(pops, omega, 0)
        assert abs(sum(result) - sum(pops)) <= 10, (pops, omega)


def test_single_link_bounce_back():
    engine = lbm.Engine()
    engine.stream(lbm.nop_packet())
    for copy in (0, 1):
        for slot in range(3):
            engine.write_slot(copy, slot, [100 * slot + i for i in range(19)])
    fields = [None] + [(0, 1)] * 18
    fields[5] = (1, 2)
    engine.set_neighbor_fields(0, fields)
    pops, error = engine.gather(0)
    assert not error
    assert pops[5] == 6
    assert pops[0] == 0
    assert pops[6] == 106
    fields[7] = (0, 204)
    engine.set_neighbor_fields(0, fields)
    pops, error = engine.gather(0)
    assert error
    assert pops[7] == 8


def test_memory_map_round_trip():
    seen = set()
    for copy in (0, 1):
        for word in range(lbm.POP_WORDS):
            bank = lbm.bank_of(word)
            address = lbm.sram_address(copy, word)
            assert lbm.word_from(bank, address) == word
            assert address >> 7 == copy
            seen.add((bank, address))
    assert len(seen) == 2 * lbm.POP_WORDS
    for slot in range(lbm.SLOTS):
        banks = {lbm.bank_of(lbm.word_address(slot, k)) for k in range(5)}
        assert len(banks) == 5
    generator = random.Random(3)
    pops = [generator.randint(-32768, 32767) for _ in range(4)]
    assert lbm.unpack_word(lbm.pack_word(pops)) == pops


def test_stream_round_trip():
    engine = lbm.Engine()
    words = [(0x1111 * j) << 8 | j for j in range(7)]
    beats = lbm.nop_packet() + lbm.load_population_packet(1, 1013, words)
    beats += lbm.unload_packet(1, 1013, 7)
    output = engine.stream(beats)
    assert output[0] == (1, lbm.header(lbm.OP_RESET_MARKER))
    assert output[1] == (0, lbm.header(lbm.OP_UNLOAD_POP, 1, 1013, 7))
    assert [beat for _, beat in output[2:]] == lbm.population_beats(words)
    assert [last for last, _ in output[2:]] == [0, 0, 0, 1]
    assert not engine.error
    engine.stream(lbm.unload_packet(0, 1019, 2))
    assert engine.error


def test_step_cycles_register():
    engine = lbm.Engine()
    engine.cycles, engine.replays = 796, 172
    frame = lbm.ring_frame(0, lbm.REG_STEP_CYCLES)
    assert len(frame) == 6
    assert lbm.ring_read_value(engine.ring(frame), lbm.REG_STEP_CYCLES) == 172 << 16 | 796
    short = engine.ring(lbm.ring_frame(0, lbm.REG_STEP_CYCLES, size=2))
    assert short[2:] == [0x1C, 0x03]
    assert not engine.error
    engine.ring(lbm.ring_frame(0, lbm.REG_STEP_CYCLES, size=1))
    assert engine.error
    assert lbm.step_cycles_value(70000, 65536) == 0xFFFFFFFF
    assert lbm.step_cycles_value(283, 0) == 283

# replay count


def fields_for_banks(banks):
    """Fluid links whose reads 1 to 18 fall in the given banks."""
    fields = [None]
    for i, bank in enumerate(banks, 1):
        number = next(slot for slot in range(lbm.MAX_NODES)
                      if lbm.bank_of(lbm.word_address(slot, i // 4)) == bank)
        fields.append((0, number))
    return fields


# Slot 0 reads banks 0 to 2 three times and the rest twice, so in its third
# grant cycle it holds only banks 0 to 2. Slot 1 enters the window in that
# cycle, and its reads of banks 0 and 1 both lose there, in one replay cycle.
OLDER_BANKS = [0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7]
APART_BANKS = [3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7]
CLASH_BANKS = [0, 1, 3, 3, 3, 4, 4, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7]


def test_replay_count_of_hand_windows():
    pipeline = cycle_model.Pipeline()
    older = fields_for_banks(OLDER_BANKS)
    assert cycle_model.read_banks(0, older).count(0) == 3
    assert pipeline.run([older], 1).replays == 0
    apart = pipeline.run([older, fields_for_banks(APART_BANKS)], 2)
    assert apart.replays == 0
    assert apart.lost_nodes == 0
    clash = pipeline.run([older, fields_for_banks(CLASH_BANKS)], 2)
    assert clash.replays == 1
    assert clash.lost_nodes == 1


def test_replay_against_writes():
    pipeline = cycle_model.Pipeline()

    def window(older_banks, newer_banks):
        return [cycle_model.Node(0, older_banks, 0), cycle_model.Node(1, newer_banks, 0)]

    queues = [0] * lbm.BANKS
    grants, replay = pipeline.arbitrate(window([2], [3]), [0, 1], queues)
    assert not replay and grants[2][1] == 0 and grants[3][1] == 1
    queues[2] = 1
    grants, replay = pipeline.arbitrate(window([2], [3]), [0, 1], queues)
    assert not replay and grants[2][0] == "read"
    queues[3] = 1
    grants, replay = pipeline.arbitrate(window([2], [3]), [0, 1], queues)
    assert replay and grants[3] == ("write",)
    queues = [0] * lbm.BANKS
    queues[2] = 2
    grants, replay = pipeline.arbitrate(window([2, 2], [4]), [0, 1], queues)
    assert replay and grants[2] == ("write",)
    grants, replay = pipeline.arbitrate(window([4, 2], [4]), [1, 0], queues)
    assert replay and grants[4][1] == 1


def run_all():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
    print("model self-test: %d passed" % len(tests))


if __name__ == "__main__":
    run_all()
