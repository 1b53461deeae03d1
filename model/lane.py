SAMPLES_PER_WORD = 16
LEVELS = 16
PATTERNS = 8
STATES = 4
ENTRY_BITS = 5
METRIC_LIMIT = 31

BLOCK_STEP = 56
BLOCK_LENGTH = 72
WARM_UP = 8
DATA_LENGTH = 56

WORD_BITS = 64
TAP_PERIOD = 80
TAP_OFFSET = 2


# ADC WORDS

def unpack_word(word):
    return [(word >> (4 * j)) & 0xF for j in range(SAMPLES_PER_WORD)]


def pack_word(samples):
    word = 0
    for j, level in enumerate(samples):
        word |= (level & 0xF) << (4 * j)
    return word


def unpack_stream(words):
    samples = []
    for word in words:
        samples.extend(unpack_word(word))
    return samples


def pack_stream(samples):
    if len(samples) % SAMPLES_PER_WORD:
        raise ValueError("stream length is not a whole number of ADC words")
    return [pack_word(samples[i:i + SAMPLES_PER_WORD])
            for i in range(0, len(samples), SAMPLES_PER_WORD)]


# BRANCH-METRIC TABLE

def default_table():
    table = []
    for level in range(LEVELS):
        row = []
        for pattern in range(PATTERNS):
            centre = 12 if pattern & 1 else 3
            row.append(min(METRIC_LIMIT, 2 * abs(level - centre)))
        table.append(row)
    return table


def row_to_bits(row):
    bits = 0
    for pattern, entry in enumerate(row):
        if not 0 <= entry <= METRIC_LIMIT:
            raise ValueError(f"table entry {entry} out of range")
        bits |= entry << (ENTRY_BITS * pattern)
    return bits


def bits_to_row(bits):
    return [(bits >> (ENTRY_BITS * pattern)) & METRIC_LIMIT for pattern in range(PATTERNS)]


# VITERBI

def metric_less(x, y):
    return (x - y) % 256 >= 128


def equalize_block(samples, table):
    if len(samples) != BLOCK_LENGTH:
        raise ValueError("a block holds exactly 72 symbols")
    metrics = [0] * STATES
    paths = [0] * STATES  # bit i is the decision on symbol i of the block

    for i, level in enumerate(samples):
        row = table[level]
        new_metrics = [0] * STATES
        new_paths = [0] * STATES
        for state in range(STATES):
            b = state >> 1
            c = state & 1
            winner = b
            best = (metrics[b] + row[2 * b + c]) % 256
            challenger = (metrics[2 + b] + row[4 + 2 * b + c]) % 256
            if metric_less(challenger, best):
                winner = 2 + b
                best = challenger
            new_metrics[state] = best
            new_paths[state] = paths[winner] | (c << i)
        metrics = new_metrics
        paths = new_paths

    final = 0
    for state in range(1, STATES):
        if metric_less(metrics[state], metrics[final]):
            final = state
    return [(paths[final] >> i) & 1 for i in range(WARM_UP, WARM_UP + DATA_LENGTH)]


# STREAM

def block_count(symbol_count):
    if symbol_count < BLOCK_LENGTH:
        return 0
    return (symbol_count - BLOCK_LENGTH) // BLOCK_STEP + 1


def decide(samples, table=None, table_of_block=None):
    decisions = []
    for k in range(block_count(len(samples))):
        if table_of_block is not None:
            bank = table_of_block(k)
        elif table is not None:
            bank = table
        else:
            bank = default_table()
        start = BLOCK_STEP * k
        decisions.extend(equalize_block(samples[start:start + BLOCK_LENGTH], bank))
    return decisions


# FRAMER

def frame(decisions):
    words = []
    for start in range(0, len(decisions) - WORD_BITS + 1, WORD_BITS):
        word = 0
        for b, bit in enumerate(decisions[start:start + WORD_BITS]):
            word |= bit << b
        words.append(word)
    return words


# TAP

def taps(decisions, samples):
    found = []
    for n in range(TAP_OFFSET, len(decisions), TAP_PERIOD):
        pattern = 4 * decisions[n - 2] + 2 * decisions[n - 1] + decisions[n]
        found.append((n, pattern, samples[n + WARM_UP]))
    return found
