import random

# Our own test channel, not a measured fibre. Each symbol sees
# y = 0.55 b[i] + 0.30 b[i-1] + 0.15 b[i-2], placed on levels 3 (y = 0) to
# 12 (y = 1) so that the undistorted channel matches the default table.
ISI_PERCENT = (55, 30, 15)
LEVEL_LOW_MILLI = 3000
LEVEL_SPAN_MILLI = 9000
LEVEL_MAX = 15

# Noise is the sum of 12 uniform 16-bit draws (Irwin-Hall), which is close to
# Gaussian and uses only integers, so every Python build gives the same levels.
NOISE_DRAWS = 12
NOISE_DRAW_BITS = 16


# BIT SOURCES

def prbs15(count, seed=0x7FFF):
    state = seed & 0x7FFF
    if state == 0:
        raise ValueError("PRBS15 seed must be nonzero")
    bits = []
    for _ in range(count):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


def random_bits(count, seed):
    rng = random.Random(seed)
    return [rng.getrandbits(1) for _ in range(count)]


# NOISE

def noise_milli(rng, sigma_milli):
    total = sum(rng.getrandbits(NOISE_DRAW_BITS) for _ in range(NOISE_DRAWS))
    centred = 2 * total - NOISE_DRAWS * ((1 << NOISE_DRAW_BITS) - 1)
    return (centred * sigma_milli) // (2 << NOISE_DRAW_BITS)


def quantize(level_milli):
    return max(0, min(LEVEL_MAX, (level_milli + 500) // 1000))


# CHANNEL

def transmit(bits, sigma_milli, seed, history=(0, 0)):
    rng = random.Random(seed)
    previous, before = history
    levels = []
    for bit in bits:
        y_percent = ISI_PERCENT[0] * bit + ISI_PERCENT[1] * previous + ISI_PERCENT[2] * before
        clean = LEVEL_LOW_MILLI + LEVEL_SPAN_MILLI * y_percent // 100
        noisy = clean + (noise_milli(rng, sigma_milli) if sigma_milli else 0)
        levels.append(quantize(noisy))
        before, previous = previous, bit
    return levels


def dark(count, sigma_milli, seed):
    rng = random.Random(seed)
    return [quantize(noise_milli(rng, sigma_milli)) for _ in range(count)]
