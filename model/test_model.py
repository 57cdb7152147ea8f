import random

import pytest

from model import LATENCY
from model.lane import (Lane, UNITY, pack_entry, pack_sample, unpack_sample, round_shift,
                        saturate, table_index, multiply)
from model.cluster import (Cluster, header, error_word, accepted_word, WRITE_SET, SELECT_SET,
                           WRITE_TABLE, APPLY_TABLES, CAPTURE, ADAPT, ERROR_OPCODE, ERROR_LENGTH,
                           ERROR_TRUNCATED, ERROR_BUSY, ABORT_MUTE)


# HELPERS

def run_lane(lane, samples, **per_cycle):
    outputs = []
    for cycle, sample in enumerate(samples):
        outputs.append((unpack_sample(lane.out_data), lane.out_valid))
        arguments = {key: value(cycle) for key, value in per_cycle.items()}
        lane.step(in_data=pack_sample(sample) if sample is not None else 0,
                  in_valid=sample is not None, **arguments)
    return outputs


def never(cycle):
    return False


class Driver:

    def __init__(self, mem_taps=2):
        self.cluster = Cluster(mem_taps)
        self.inputs = []
        self.outputs = []

    def idle(self, count, samples=None):
        for _ in range(count):
            self.send(samples or [0, 0, 0, 0], [True] * 4)

    def send(self, data, valid, cfg=False, **extra):
        self.inputs.append(list(data))
        self.outputs.append(self.cluster.step(data, valid, cfg, **extra))

    def packet(self, words, samples=None, gap=0):
        for index, word in enumerate(words):
            if index:
                self.idle(gap, samples)
            rest = samples[1:] if samples else [0, 0, 0]
            self.send([word] + rest, [True] * 4, cfg=True)
        return self.cluster.cycle - 1            # cycle of the last word

    def output(self, cycle, path):
        data, valid = self.outputs[cycle][path]
        return unpack_sample(data), valid


def coefficient_words(pairs):
    return [pack_sample(c) for pair in pairs for c in pair]


# NUMBER FORMATS

def test_rounding_ties_go_up():
    assert round_shift(3, 1) == 2
    assert round_shift(-3, 1) == -1
    assert round_shift(512, 10) == 1
    assert round_shift(-512, 10) == 0
    assert round_shift(-513, 10) == -1


def test_saturation_limits():
    assert saturate(40000) == 32767
    assert saturate(-40000) == -32768
    assert saturate(-32768) == -32768


def test_table_index_bins():
    assert table_index((0, 0)) == 0
    assert table_index((8191, 0)) == 0            # 67092481, just under 2^26
    assert table_index((8192, 0)) == 1            # 2^26, one sixteenth of full scale
    assert table_index((16383, 16384)) == 7       # 536838145, just under 2^29
    assert table_index((16384, 16384)) == 8       # 2^29
    assert table_index((23170, 23170)) == 15      # 1073697800, just under 2^30
    assert table_index((-32768, 0)) == 15         # 2^30, full scale
    assert table_index((-32768, -32768)) == 15    # 2^31


def test_packing():
    assert pack_sample((-1, 2)) == 0xFFFF0002
    assert unpack_sample(0x80007FFF) == (-32768, 32767)
    assert pack_entry((-2048, 2047)) == 0x8007FF


# LANE DATAPATH

def test_reset_lane_passes_samples():
    lane = Lane()
    rng = random.Random(3)
    samples = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(40)]
    outputs = run_lane(lane, samples)
    for n in range(40 - LATENCY):
        assert outputs[n + LATENCY] == (samples[n], True)
    assert all(output == ((0, 0), False) for output in outputs[:LATENCY])


def test_hand_computed_memory_tap():
    lane = Lane()
    lane.step(writes=[(0x00, pack_entry((0x200, 0))), (0x10, pack_entry((0, 0x100)))],
              apply_tables=False)
    lane.step(apply_tables=True)
    outputs = run_lane(lane, [(4096, -2048), (0, 0), None] + [None] * 16)
    # 0.5 x(n) then 0.25j x(n-1)
    assert outputs[LATENCY] == ((2048, -1024), True)
    assert outputs[LATENCY + 1] == ((512, 1024), True)
    assert outputs[LATENCY + 2] == ((0, 0), False)


def test_z_and_output_saturate():
    lane = Lane()
    lane.step(writes=[(0x0F, pack_entry((2047, 0)))])
    lane.step(apply_tables=True)
    zs = []
    samples = [(32767, 0), (-32768, 0), (32767, -32768)]
    for sample in samples + [None] * 16:
        zs.append(unpack_sample(lane.nbr_data))
        lane.step(in_data=pack_sample(sample) if sample else 0, in_valid=sample is not None)
    # bin 15 holds 2047/1024, so every part of these samples saturates
    assert zs[7:10] == [(32767, 0), (-32768, 0), (32767, -32768)]


def test_rounding_at_output():
    lane = Lane()
    lane.step(writes=[(0x00, pack_entry((1, 0)))])
    lane.step(apply_tables=True)
    outputs = run_lane(lane, [(512, -512), (-513, 511)] + [None] * 16)
    # T x = 512 and -512 LSBs of Q3.25, so s sits exactly half way between outputs
    assert outputs[LATENCY] == ((1, 0), True)
    assert outputs[LATENCY + 1] == ((-1, 0), True)


def test_invalid_samples_are_zero_in_the_taps():
    lane = Lane()
    lane.step(writes=[(0x10 | k, pack_entry((UNITY, 0))) for k in range(16)])
    lane.step(apply_tables=True)
    outputs = run_lane(lane, [(1000, 0), None, (0, 0), (50, 60)] + [None] * 16)
    assert outputs[LATENCY] == ((1000, 0), True)
    assert outputs[LATENCY + 1] == ((0, 0), False)
    assert outputs[LATENCY + 2] == ((0, 0), True)
    assert outputs[LATENCY + 3] == ((50, 60), True)


def test_table_apply_timing():
    for apply_cycle in (20, 21):
        lane = Lane()
        lane.step(writes=[(0x00, pack_entry((2 * UNITY - 1, 0))), (0x10, pack_entry((UNITY, 0)))])
        outputs = run_lane(lane, [(1000, 0)] * 50,
                           apply_tables=lambda cycle: cycle == apply_cycle - 1)
        # strobe in cycle a (the lane was stepped once before run_lane)
        a = apply_cycle
        old = outputs[(a - 3) - 1 + LATENCY]
        new = outputs[(a - 2) - 1 + LATENCY]
        assert old == ((1000, 0), True)
        assert new == ((round_shift(1000 * 2047 + 1000 * 1024, 10), 0), True)


def test_coupling_apply_timing():
    lane = Lane()
    lane.step(writes=[(0x40, pack_sample((16384, 0)))])
    a = 30
    outputs = []
    for cycle in range(1, 60):
        outputs.append(lane.out_data)
        lane.step(in_data=pack_sample((0, 0)), in_valid=True,
                  left_data=pack_sample((2000, 0)), left_valid=True,
                  apply_coupling=cycle == a)
    first_new = a - 8
    assert unpack_sample(outputs[first_new - 1 + LATENCY - 1]) == (0, 0)
    assert unpack_sample(outputs[first_new + LATENCY - 1]) == (1000, 0)


def test_write_in_strobe_cycle_stays_in_shadow():
    lane = Lane()
    lane.step(writes=[(0x00, pack_entry((0x200, 0)))], apply_tables=True)
    assert lane.active_tables[0][0] == (UNITY, 0)
    assert lane.shadow_tables[0][0] == (0x200, 0)
    lane.step(apply_tables=True)
    assert lane.active_tables[0][0] == (0x200, 0)


def test_mute_blocks_stage_14():
    lane = Lane()
    outputs = run_lane(lane, [(100, 0)] * 30, mute=lambda cycle: cycle == 13 + 5)
    assert outputs[LATENCY + 4] == ((100, 0), True)
    assert outputs[LATENCY + 5] == ((0, 0), False)
    assert outputs[LATENCY + 6] == ((100, 0), True)


def test_lane_reset_restores_unity():
    lane = Lane()
    lane.step(writes=[(0x00, pack_entry((0x100, 0)))])
    lane.step(apply_tables=True)
    lane.step(rst_n=False)
    assert lane.active_tables[0] == [(UNITY, 0)] * 16
    assert lane.shadow_tables[0] == [(UNITY, 0)] * 16


def test_unused_taps_are_ignored():
    lane = Lane(mem_taps=2)
    lane.write_shadow(0x20, pack_entry((5, 5)))
    lane.write_shadow(0x30, pack_entry((5, 5)))
    lane.write_shadow(0x42, pack_sample((5, 5)))
    assert lane.shadow_tables == Lane(mem_taps=2).shadow_tables
    wide = Lane(mem_taps=3)
    wide.write_shadow(0x2F, pack_entry((5, -5)))
    assert wide.shadow_tables[2][15] == (5, -5)


# CLUSTER

def reference(inputs, tables, coupling, mem_taps):
    # plain formula of the lane datapath with fixed tables and coefficients
    def x(path, n):
        if n < 0 or inputs[n][path] is None:
            return (0, 0)
        return inputs[n][path]

    def term(path, n, m):
        sample = x(path, n - m)
        return multiply(tables[path][m][table_index(sample)], sample)

    def z(path, n):
        t = term(path, n, 0)
        return saturate(round_shift(t[0], 10)), saturate(round_shift(t[1], 10))

    result = []
    for n in range(len(inputs)):
        row = []
        for path in range(4):
            if inputs[n][path] is None:
                row.append(None)
                continue
            total = [0, 0]
            for m in range(mem_taps):
                t = term(path, n, m)
                total = [total[0] + (t[0] << 5), total[1] + (t[1] << 5)]
            for side, neighbour in ((0, path - 1), (1, path + 1)):
                c = multiply(coupling[path][side], z(neighbour % 4, n))
                total = [total[0] + c[0], total[1] + c[1]]
            row.append((saturate(round_shift(total[0], 15)), saturate(round_shift(total[1], 15))))
        result.append(row)
    return result


def test_cluster_matches_formula():
    rng = random.Random(11)
    mem_taps = 2
    tables = [[[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(16)]
               for _ in range(mem_taps)] for _ in range(4)]
    coupling = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(2)]
                for _ in range(4)]
    driver = Driver(mem_taps)
    for path in range(4):
        for tap in range(mem_taps):
            for half in range(2):
                words = [pack_entry(e) for e in tables[path][tap][8 * half:8 * half + 8]]
                driver.packet([header(WRITE_TABLE, path | tap << 2 | half << 4)] + words)
    driver.packet([header(WRITE_SET, 9)] + coefficient_words(coupling))
    driver.packet([header(SELECT_SET, 9)])
    driver.packet([header(APPLY_TABLES)])
    driver.idle(20)
    start = driver.cluster.cycle
    inputs = []
    for _ in range(300):
        row = []
        for path in range(4):
            row.append(None if rng.random() < 0.1 else
                       (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)))
        inputs.append(row)
        driver.send([pack_sample(s) if s else 0 for s in row], [s is not None for s in row])
    driver.idle(LATENCY, None)
    expected = reference(inputs, tables, coupling, mem_taps)
    for n in range(mem_taps, 300):
        for path in range(4):
            got = driver.output(start + n + LATENCY, path)
            want = expected[n][path]
            assert got == ((want, True) if want else ((0, 0), False)), (n, path)


def test_neighbour_terms_hand_computed():
    driver = Driver()
    coefficients = [((0, 0), (0, 0)), ((16384, 0), (0, -8192)), ((0, 0), (0, 0)), ((0, 0), (0, 0))]
    driver.packet([header(WRITE_SET, 3)] + coefficient_words(coefficients))
    driver.packet([header(SELECT_SET, 3)])
    driver.idle(10)
    cycle = driver.cluster.cycle
    driver.send([pack_sample((10000, 2000)), pack_sample((1000, -1000)),
                 pack_sample((-6000, 4000)), 0], [True, True, True, False])
    driver.idle(LATENCY)
    assert driver.output(cycle + LATENCY, 1) == ((7000, 1500), True)
    assert driver.output(cycle + LATENCY, 0) == ((10000, 2000), True)
    assert driver.output(cycle + LATENCY, 3) == ((0, 0), False)


def test_configuration_word_is_a_bubble():
    driver = Driver()
    driver.idle(3, [pack_sample((7, 7))] * 4)
    last = driver.packet([header(APPLY_TABLES)], [pack_sample((7, 7))] * 4)
    driver.idle(LATENCY + 2, [pack_sample((7, 7))] * 4)
    assert driver.output(last + LATENCY, 0) == ((0, 0), False)
    assert driver.output(last + LATENCY, 1) == ((7, 7), True)
    assert driver.output(last + LATENCY + 1, 0) == ((7, 7), True)


def test_select_set_count():
    driver = Driver()
    coefficients = [((8192, 0), (8192, 0))] * 4
    driver.packet([header(WRITE_SET, 0)] + coefficient_words(coefficients))
    driver.idle(20, [pack_sample((4000, 0))] * 4)
    last = driver.packet([header(SELECT_SET, 0)], [pack_sample((4000, 0))] * 4)
    driver.idle(30, [pack_sample((4000, 0))] * 4)
    # The slot of the packet's last word is the first sample to use the set.
    for path in (1, 2, 3):
        assert driver.output(last - 1 + LATENCY, path) == ((4000, 0), True)
        got = driver.output(last + LATENCY, path)
        neighbours = (path in (1, 3))           # path 0 is a bubble in that slot
        assert got == ((4000 + (1000 if neighbours else 2000), 0), True)
    assert driver.output(last + 1 + LATENCY, 0) == ((6000, 0), True)
    assert driver.output(last - 1 + LATENCY, 0) == ((4000, 0), True)
    assert driver.cluster.reports[-1][1] == accepted_word(header(SELECT_SET, 0))


def test_apply_tables_count():
    driver = Driver()
    words = [pack_entry((2 * UNITY - 1, 0))] * 8
    for path in range(4):
        driver.packet([header(WRITE_TABLE, path)] + words)
    driver.idle(20, [pack_sample((1000, 0))] * 4)
    last = driver.packet([header(APPLY_TABLES)], [pack_sample((1000, 0))] * 4)
    driver.idle(30, [pack_sample((1000, 0))] * 4)
    doubled = (round_shift(1000 * 2047, 10), 0)
    for path in range(4):
        assert driver.output(last + 1 + LATENCY, path) == ((1000, 0), True)
        assert driver.output(last + 2 + LATENCY, path) == (doubled, True)


def test_apply_takes_only_earlier_packets():
    driver = Driver()
    driver.idle(5, [pack_sample((1000, 0))] * 4)
    driver.packet([header(APPLY_TABLES)], [pack_sample((1000, 0))] * 4)
    driver.packet([header(WRITE_TABLE, 1)] + [pack_entry((2 * UNITY - 1, 0))] * 8,
                  [pack_sample((1000, 0))] * 4)
    driver.idle(10, [pack_sample((1000, 0))] * 4)
    assert driver.cluster.lanes[1].active_tables[0][0] == (UNITY, 0)
    assert driver.cluster.lanes[1].shadow_tables[0][0] == (2 * UNITY - 1, 0)


def test_select_set_busy():
    driver = Driver()
    driver.packet([header(WRITE_SET, 1)] + coefficient_words([((16384, 0), (0, 0))] * 4))
    driver.packet([header(WRITE_SET, 2)] + coefficient_words([((0, 0), (16384, 0))] * 4))
    driver.idle(5)
    driver.packet([header(SELECT_SET, 1)])
    driver.idle(6)
    driver.packet([header(SELECT_SET, 2)])
    driver.idle(30)
    assert driver.cluster.reports[-1][1] == error_word(ERROR_BUSY, SELECT_SET)
    assert all(lane.active_coupling == [(16384, 0), (0, 0)] for lane in driver.cluster.lanes)
    driver.packet([header(SELECT_SET, 2)])
    driver.idle(10)
    assert all(lane.active_coupling == [(0, 0), (16384, 0)] for lane in driver.cluster.lanes)


def test_truncated_packet_is_discarded():
    driver = Driver()
    first = coefficient_words([((100, 0), (0, 100))] * 4)
    second = coefficient_words([((200, 0), (0, 200))] * 4)
    # 64 lane clocks from word to word is still one packet
    driver.packet([header(WRITE_SET, 4)] + first, gap=63)
    driver.idle(1)
    assert driver.cluster.reports[-1][1] == accepted_word(header(WRITE_SET, 4))
    driver.packet([header(WRITE_SET, 4)] + second[:3])
    driver.idle(64)
    assert driver.cluster.reports[-1][1] == accepted_word(header(WRITE_SET, 4))
    # 65 clocks truncate it, and the late word is taken as a new header
    driver.packet([header(SELECT_SET, 4)])
    driver.idle(10)
    assert [word for _, word in driver.cluster.reports[-2:]] == [
        error_word(ERROR_TRUNCATED, WRITE_SET), accepted_word(header(SELECT_SET, 4))]
    assert driver.cluster.lanes[0].active_coupling == [(100, 0), (0, 100)]


def test_malformed_packets_skip_their_length():
    driver = Driver()
    driver.packet([header(WRITE_SET, 4)] + coefficient_words([((100, 0), (0, 100))] * 4))
    driver.packet([header(0x9, 0, length=2), header(SELECT_SET, 4), header(SELECT_SET, 4)])
    driver.idle(1)
    assert driver.cluster.reports[-1][1] == error_word(ERROR_OPCODE, 0x9)
    driver.packet([header(SELECT_SET, 4, length=1), header(SELECT_SET, 4)])
    driver.idle(1)
    assert driver.cluster.reports[-1][1] == error_word(ERROR_LENGTH, SELECT_SET)
    driver.idle(10)
    assert driver.cluster.lanes[0].active_coupling == [(0, 0), (0, 0)]


def test_malformed_discard_ends_after_the_gap():
    driver = Driver()
    driver.packet([header(WRITE_SET, 4)] + coefficient_words([((100, 0), (0, 100))] * 4))
    driver.idle(2)
    reports = driver.cluster.reports
    # a word 64 clocks after the one before is still skipped
    mark = len(reports)
    driver.packet([header(0x9, 0, length=2), header(SELECT_SET, 4), header(SELECT_SET, 4)], gap=63)
    driver.idle(10)
    assert [word for _, word in reports[mark:]] == [error_word(ERROR_OPCODE, 0x9)]
    assert driver.cluster.lanes[0].active_coupling == [(0, 0), (0, 0)]
    # after 65 clocks the discard has ended quietly, and the next word is a header
    mark = len(reports)
    driver.packet([header(0x9, 0, length=2), header(SELECT_SET, 4)], gap=64)
    driver.idle(10)
    assert [word for _, word in reports[mark:]] == [
        error_word(ERROR_OPCODE, 0x9), accepted_word(header(SELECT_SET, 4))]
    assert driver.cluster.lanes[0].active_coupling == [(100, 0), (0, 100)]


def test_engine_commands_are_passed_on():
    driver = Driver()
    last = driver.packet([header(ADAPT, 0x205)])
    driver.idle(1)
    assert driver.cluster.engine_commands == [(last + 1, header(ADAPT, 0x205))]


def test_capture_contents():
    driver = Driver()
    rng = random.Random(5)
    coefficients = [((rng.randrange(-9000, 9000), rng.randrange(-9000, 9000)),) * 2] * 4
    driver.packet([header(WRITE_SET, 0)] + coefficient_words(coefficients))
    driver.packet([header(SELECT_SET, 0)])
    driver.idle(20)
    path, delay = 1, 5
    observed = {}
    driver.packet([header(CAPTURE, path << 8 | delay)])
    for _ in range(300 + delay):
        cycle = driver.cluster.cycle
        row = [pack_sample((rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)))
               for _ in range(4)]
        observed[cycle] = rng.randrange(1 << 32)
        driver.send(row, [True] * 4, obs_data=observed[cycle], obs_valid=True)
    samples = driver.inputs
    capture = driver.cluster.captures[0]
    assert not capture.aborted and capture.memories is not None
    assert driver.cluster.buffers_owned
    n0 = capture.n0
    memories = capture.memories
    for j in (0, 1, 100, 255):
        word = memories[path][j // 2] >> (32 * (j % 2)) & 0xFFFFFFFF
        assert word == driver.outputs[n0 + j + LATENCY][path][0]
        word = memories[3][j // 2] >> (32 * (j % 2)) & 0xFFFFFFFF
        assert word == driver.outputs[n0 + j + LATENCY][3][0]
        word = memories[4][j // 2] >> (32 * (j % 2)) & 0xFFFFFFFF
        assert word == observed[n0 + j + LATENCY + delay]
        for neighbour in (0, 2):
            word = memories[neighbour][j // 2] >> (32 * (j % 2)) & 0xFFFFFFFF
            x = unpack_sample(samples[n0 + j][neighbour])
            assert word == pack_sample(x)           # reset tables, so z = x


def test_capture_waits_for_mute_and_aborts():
    driver = Driver()
    driver.packet([header(CAPTURE, 0)])
    for cycle in range(10):
        driver.send([0] * 4, [True] * 4, mute=True)
    assert driver.cluster.captures == []
    driver.idle(20)
    driver.send([0] * 4, [True] * 4, mute=True)
    driver.idle(300)
    capture = driver.cluster.captures[0]
    assert capture.aborted and capture.reason == ABORT_MUTE


def test_vectors_are_current():
    from model import make_vectors
    for path, text in make_vectors.build().items():
        with open(path) as handle:
            assert handle.read() == text, path
