import os
import random
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import channel  # noqa: E402
import gen_cases  # noqa: E402
import lane  # noqa: E402
import top  # noqa: E402


# ADC WORD AND TABLE FORMAT

def test_sample_zero_is_lowest_nibble():
    assert lane.unpack_word(0xFEDCBA9876543210) == list(range(16))
    assert lane.pack_word([1] + [0] * 15) == 0x1
    assert lane.pack_word([0] * 15 + [0xA]) == 0xA000000000000000


def test_rising_word_comes_first():
    assert lane.unpack_stream([0x1, 0x2])[0] == 1
    assert lane.unpack_stream([0x1, 0x2])[16] == 2


def test_default_table_hand_values():
    table = lane.default_table()
    assert table[3][0] == 0
    assert table[12][1] == 0
    assert table[0][0] == 6
    assert table[0][1] == 24
    assert table[15][6] == 24
    assert table[15][7] == 6
    assert table[7][2] == 8
    assert table[7][5] == 10


def test_row_packs_pattern_p_in_bits_5p():
    row = [1, 2, 3, 4, 5, 6, 7, 31]
    assert lane.row_to_bits(row) == 0xF9CC520C41
    assert lane.bits_to_row(0xF9CC520C41) == row


# VITERBI

def reference_block(samples, table):
    metrics = [0, 0, 0, 0]
    paths = [[], [], [], []]
    for level in samples:
        new_metrics = []
        new_paths = []
        for state in range(4):
            b, c = state >> 1, state & 1
            candidates = [(metrics[2 * a + b] + table[level][4 * a + 2 * b + c], a) for a in (0, 1)]
            metric, a = min(candidates)
            new_metrics.append(metric)
            new_paths.append(paths[2 * a + b] + [c])
        metrics, paths = new_metrics, new_paths
    final = min(range(4), key=lambda state: (metrics[state], state))
    return paths[final][8:64]


def test_metric_less_wraps():
    assert lane.metric_less(250, 5)
    assert not lane.metric_less(5, 250)
    assert lane.metric_less(3, 60)
    assert not lane.metric_less(60, 3)
    assert not lane.metric_less(7, 7)


@pytest.mark.parametrize("largest", [31, 3, 1])
def test_block_matches_unbounded_reference(largest):
    rng = random.Random(largest)
    for _ in range(200):
        table = [[rng.randint(0, largest) for _ in range(8)] for _ in range(16)]
        samples = [rng.randrange(16) for _ in range(72)]
        assert lane.equalize_block(samples, table) == reference_block(samples, table)


def test_metrics_wrap_inside_a_block():
    table = [[31 - (p & 1) for p in range(8)] for _ in range(16)]
    samples = [5] * 72
    assert 72 * 30 > 255
    assert lane.equalize_block(samples, table) == [1] * 56


def test_ties_take_a_zero_and_lowest_state():
    flat = [[9] * 8 for _ in range(16)]
    assert lane.equalize_block([0] * 72, flat) == [0] * 56


# STREAM AND FRAMER

def test_noiseless_channel_decisions_equal_bits():
    bits = channel.prbs15(16 * 200)
    samples = channel.transmit(bits, sigma_milli=0, seed=1)
    decisions = lane.decide(samples)
    assert len(decisions) == 56 * lane.block_count(len(samples))
    assert decisions == bits[8:8 + len(decisions)]


def test_channel_levels_hand_values():
    bits = [0, 0, 1, 1, 1, 0, 1, 0, 0]
    assert channel.transmit(bits, sigma_milli=0, seed=1) == [3, 3, 8, 11, 12, 7, 9, 6, 4]


def test_block_cutting():
    assert lane.block_count(71) == 0
    assert lane.block_count(72) == 1
    assert lane.block_count(127) == 1
    assert lane.block_count(128) == 2
    samples = [3] * 150
    samples[56 + 8] = 12
    decisions = lane.decide(samples)
    assert len(decisions) == 112
    assert [n for n, bit in enumerate(decisions) if bit] == [56]


def test_framer_packs_decision_64w_plus_b_in_bit_b():
    decisions = [0] * 130
    decisions[0] = 1
    decisions[63] = 1
    decisions[64 + 5] = 1
    decisions[128] = 1
    assert lane.frame(decisions) == [0x8000000000000001, 0x20]


def test_taps_every_80_from_decision_2():
    decisions = [0] * 170
    decisions[80] = 1
    decisions[81] = 1
    samples = list(range(16)) * 12
    assert lane.taps(decisions, samples) == [(2, 0, 10), (82, 6, 10), (162, 0, 10)]


# HISTOGRAM

def test_counter_saturates_in_its_own_half():
    histogram = top.Histogram()
    h = top.bin_index(5, 9)
    histogram.set_counter(h, 0, top.COUNTER_MAX - 1)
    histogram.set_counter(h, 1, 7)
    histogram.tap(5, 9)
    histogram.tap(5, 9)
    assert histogram.counter(h, 0) == top.COUNTER_MAX
    assert histogram.counter(h, 1) == 7
    assert histogram.words[h] == (7 << 32) | top.COUNTER_MAX


def test_flip_counts_into_other_half_and_clears_closed_half():
    histogram = top.Histogram()
    histogram.tap(1, 2)
    closed = histogram.flip()
    histogram.tap(1, 2)
    histogram.tap(1, 2)
    counts = histogram.read_and_clear(closed)
    assert closed == 0
    assert counts[top.bin_index(1, 2)] == 1
    assert histogram.counter(top.bin_index(1, 2), 0) == 0
    assert histogram.counter(top.bin_index(1, 2), 1) == 2


# METRIC GENERATOR

def test_log_hand_values():
    assert top.log_fixed(1) == 0
    assert top.log_fixed(2) == 8
    assert top.log_fixed(3) == 12
    assert top.log_fixed(5) == 18
    assert top.log_fixed(255) == 63
    assert top.log_fixed(256) == 64
    assert top.log_fixed(1000) == 79
    assert top.log_fixed(0xFFFFFFFF) == 255
    assert top.log_fixed(0xA00000000) == 282


def test_bin_metric_hand_values():
    assert top.bin_metric(10, 1000, 2) == 26
    assert top.bin_metric(10, 1000, 10) == 26
    assert top.bin_metric(9, 1000, 10) == 31
    assert top.bin_metric(1000, 1000, 2) == 0
    assert top.bin_metric(1, 1000, 2) == 31
    assert top.bin_metric(2, 1000, 2) == 31
    assert top.bin_metric(5, 1000, 2) == 30
    assert top.bin_metric(3, 1000, 2) == 31
    assert top.bin_metric(0, 1000, 0) == 31
    assert top.bin_metric(1, 0x100000, 0) == 31


def test_sparse_pattern_keeps_active_column():
    counts = [0] * 128
    for level in range(16):
        counts[top.bin_index(0, level)] = 8
        counts[top.bin_index(3, level)] = 3
    counts[top.bin_index(3, 0)] = 19
    rows, sparse = top.generate_rows(counts, floor=2, min_count=64)
    assert sparse == 0b11110110
    assert all(keep == sparse for keep, _ in rows)
    assert lane.bits_to_row(rows[0][1])[0] == 16
    assert lane.bits_to_row(rows[0][1])[3] == 7

    banks = top.TableBanks()
    for level, (keep, data) in enumerate(rows):
        banks.write(level, data, keep)
    banks.swap()
    table = banks.active_table()
    default = lane.default_table()
    for level in range(16):
        for pattern in (1, 2, 4, 5, 6, 7):
            assert table[level][pattern] == default[level][pattern]


def test_sum_equal_to_min_count_is_not_sparse():
    counts = [0] * 128
    counts[top.bin_index(2, 4)] = 64
    _, sparse = top.generate_rows(counts, floor=2, min_count=64)
    assert sparse == 0b11111011


def test_pass_skips_lane_that_is_not_ready():
    lanes = [top.LaneState() for _ in range(top.LANES)]
    for state in lanes:
        for _ in range(100):
            state.histogram.tap(0, 3)
    lanes[4].tbl_ready = False
    results = top.epoch_pass(lanes, floor=2, min_count=64)
    assert results[4] is None
    assert lanes[4].skipped
    assert lanes[4].banks.active == 0
    assert lanes[4].histogram.counter(top.bin_index(0, 3), 0) == 0
    assert not lanes[3].skipped
    assert lanes[3].banks.active == 1
    assert lanes[3].sparse == 0b11111110


def test_turn_dropped_part_way_writes_no_swap():
    state = top.LaneState()
    for _ in range(100):
        state.histogram.tap(0, 3)
    closed = state.histogram.flip()
    written = top.lane_turn(state, closed, floor=2, min_count=64, rows_before_drop=5)
    assert len(written) == 5
    assert state.skipped
    assert state.sparse == 0b11111110
    assert state.banks.active == 0
    assert lane.bits_to_row(state.banks.banks[1][3])[0] == 0
    assert lane.bits_to_row(state.banks.banks[1][5])[0] == 4


def test_manual_pass_only_clears():
    lanes = [top.LaneState() for _ in range(top.LANES)]
    lanes[0].histogram.tap(7, 15)
    top.epoch_pass(lanes, floor=2, min_count=0, manual=True)
    assert lanes[0].banks.active == 0
    assert lanes[0].histogram.counter(top.bin_index(7, 15), 0) == 0


# CASE FILES

def test_case_files_have_header_and_widths():
    folder = gen_cases.CASE_DIR
    widths = {".adc.hex": {16}, ".frm.hex": {16}, ".tblfrm.hex": {16}, ".tbl.hex": {10},
              ".in.hex": {8, 10}, ".out.hex": {12, 10, 2}}
    names = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))
    assert names
    for name in names:
        suffix = "." + name.split(".", 1)[1]
        with open(os.path.join(folder, name)) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == gen_cases.HEADER, name
        for line in lines[1:]:
            assert len(line) in widths[suffix], name
            int(line, 16)
