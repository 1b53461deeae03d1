import lane

COUNTER_MAX = 0xFFFFFFFF
BINS = 128
SUM_BITS = 36
LANES = 8


def bin_index(pattern, level):
    return 16 * pattern + level


# HISTOGRAM

class Histogram:
    def __init__(self):
        self.words = [0] * BINS  # bits 31..0 parity 0, bits 63..32 parity 1
        self.parity = 0

    def counter(self, h, parity):
        return (self.words[h] >> (32 * parity)) & COUNTER_MAX

    def set_counter(self, h, parity, value):
        shift = 32 * parity
        self.words[h] = (self.words[h] & ~(COUNTER_MAX << shift)) | (value << shift)

    def tap(self, pattern, level):
        h = bin_index(pattern, level)
        count = self.counter(h, self.parity)
        if count < COUNTER_MAX:
            self.set_counter(h, self.parity, count + 1)

    def flip(self):
        closed = self.parity
        self.parity ^= 1
        return closed

    def read_and_clear(self, parity):
        counts = [self.counter(h, parity) for h in range(BINS)]
        for h in range(BINS):
            self.set_counter(h, parity, 0)
        return counts


# TABLE BANKS

class TableBanks:
    def __init__(self):
        self.banks = [[lane.row_to_bits(row) for row in lane.default_table()] for _ in range(2)]
        self.active = 0

    def write(self, level, data, keep):
        kept = 0
        for pattern in range(lane.PATTERNS):
            if keep >> pattern & 1:
                kept |= lane.METRIC_LIMIT << (lane.ENTRY_BITS * pattern)
        current = self.banks[self.active][level]
        self.banks[self.active ^ 1][level] = (data & ~kept) | (current & kept)

    def swap(self):
        self.active ^= 1

    def active_table(self):
        return [lane.bits_to_row(bits) for bits in self.banks[self.active]]


# METRIC GENERATOR

def log_fixed(x):
    if x < 1:
        raise ValueError("LOG is defined for 1 or more")
    e = x.bit_length() - 1
    f = ((x << 3) >> e) & 7
    return 8 * e + f


def bin_metric(count, total, floor):
    if count == 0 or count < floor:
        return lane.METRIC_LIMIT
    return min(lane.METRIC_LIMIT, (log_fixed(total) - log_fixed(count)) >> 1)


def pattern_sums(counts):
    sums = [sum(counts[bin_index(p, r)] for r in range(lane.LEVELS)) for p in range(lane.PATTERNS)]
    for total in sums:
        if total >> SUM_BITS:
            raise ValueError("pattern sum exceeds 36 bits")
    return sums


def generate_rows(counts, floor, min_count):
    # Fields of kept patterns are written as 0. The lane takes them from the
    # active bank, so a testbench compares them under the keep mask only.
    sums = pattern_sums(counts)
    sparse = 0
    for p in range(lane.PATTERNS):
        if sums[p] < min_count:
            sparse |= 1 << p

    rows = []
    for r in range(lane.LEVELS):
        data = 0
        for p in range(lane.PATTERNS):
            if sparse >> p & 1:
                continue
            metric = bin_metric(counts[bin_index(p, r)], sums[p], floor)
            data |= metric << (lane.ENTRY_BITS * p)
        rows.append((sparse, data))
    return rows, sparse


class LaneState:
    def __init__(self):
        self.histogram = Histogram()
        self.banks = TableBanks()
        self.in_reset = False
        self.tbl_ready = True
        self.skipped = False
        self.sparse = 0


def lane_turn(state, closed, floor, min_count, manual=False, rows_before_drop=lane.LEVELS):
    counts = state.histogram.read_and_clear(closed)
    state.skipped = False
    state.sparse = 0
    if manual:
        return None

    if state.in_reset or not state.tbl_ready:
        state.skipped = True
        return None

    rows, sparse = generate_rows(counts, floor, min_count)
    state.sparse = sparse
    for r in range(rows_before_drop):
        keep, data = rows[r]
        state.banks.write(r, data, keep)
    if rows_before_drop < lane.LEVELS:
        state.skipped = True
        return rows[:rows_before_drop]

    state.banks.swap()
    return rows


def epoch_pass(lanes, floor, min_count, manual=False):
    closed = lanes[0].histogram.parity
    for state in lanes:
        state.histogram.flip()
    return [lane_turn(state, closed, floor, min_count, manual) for state in lanes]
