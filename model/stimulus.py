import math

import numpy as np

from ca_code import CHIPS, CODES

ELEMENTS = 8
MASK32 = 0xFFFFFFFF
SAMPLE_RATE = 37.5e6
CHIP_RATE = 1.023e6

# signals are summed in units of 1/256 of a sample step, then rounded once
FRACTION_BITS = 8

# sine table of 1,024 entries at 2^15 scale, for signal synthesis only
TABLE_BITS = 10
COSINE = np.array([math.floor(32767 * math.cos(2 * math.pi * k / 1024) + 0.5) for k in range(1024)], dtype=np.int64)
SINE = np.array([math.floor(32767 * math.sin(2 * math.pi * k / 1024) + 0.5) for k in range(1024)], dtype=np.int64)


def splitmix64(seed, count):
    """count 64-bit words of the SplitMix64 sequence from seed, as numpy uint64."""
    gamma = np.uint64(0x9E3779B97F4A7C15)
    with np.errstate(over="ignore"):
        state = np.uint64(seed & 0xFFFFFFFFFFFFFFFF) + np.arange(1, count + 1, dtype=np.uint64) * gamma
        mixed = (state ^ (state >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        mixed = (mixed ^ (mixed >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        mixed = mixed ^ (mixed >> np.uint64(31))
    return mixed


def random_bytes(seed, count):
    words = splitmix64(seed, (count + 7) // 8)
    columns = [((words >> np.uint64(8 * b)) & np.uint64(0xFF)).astype(np.int64) for b in range(8)]
    return np.stack(columns, axis=1).reshape(-1)[:count]


def full_scale(seed, samples):
    """Uniform 8-bit I and Q on every element, (samples, 8) arrays."""
    values = random_bytes(seed, samples * ELEMENTS * 2).reshape(samples, ELEMENTS, 2)
    values = np.where(values >= 128, values - 256, values)
    return values[:, :, 0].copy(), values[:, :, 1].copy()


def noise(seed, samples, sigma):
    """Near-Gaussian noise of standard deviation sigma steps, in fractional units, (samples, 8) arrays."""
    values = random_bytes(seed, samples * ELEMENTS * 2 * 4).reshape(samples, ELEMENTS, 2, 4)

    # a sum of four uniform bytes has mean 510 and standard deviation 147.8
    total = values.sum(axis=3) - 510
    scale = int(round(sigma * (1 << FRACTION_BITS)))
    scaled = (total * scale) // 148
    return scaled[:, :, 0].copy(), scaled[:, :, 1].copy()


def phase_word(frequency):
    """32-bit phase increment per sample for a frequency in Hz, negative frequencies wrap."""
    return int(round(frequency / SAMPLE_RATE * 2 ** 32)) & MASK32


def code_word(chip_rate=CHIP_RATE):
    return int(round(chip_rate / SAMPLE_RATE * 2 ** 32))


def rotate(amplitude, phases):
    """amplitude e^(j phase) in fractional units, for 32-bit phases."""
    index = (phases >> (32 - TABLE_BITS)) & ((1 << TABLE_BITS) - 1)
    return (amplitude * COSINE[index]) >> 15, (amplitude * SINE[index]) >> 15


def tone(samples, amplitude, frequency_word, element_phases):
    """Continuous wave on every element with its own phase offset, in fractional units."""
    times = np.arange(samples, dtype=np.int64)
    sample_i = np.zeros((samples, ELEMENTS), dtype=np.int64)
    sample_q = np.zeros((samples, ELEMENTS), dtype=np.int64)
    for e in range(ELEMENTS):
        phases = (times * frequency_word + element_phases[e]) & MASK32
        sample_i[:, e], sample_q[:, e] = rotate(amplitude, phases)
    return sample_i, sample_q


def ranging(samples, amplitude, prn, carrier, code, code_delay, element_phases):
    """C/A-coded carrier whose code lags a channel restarted at sample 0 by code_delay samples."""
    times = np.arange(samples, dtype=np.int64)
    chips = ((times - code_delay) * code // (1 << 32)) % CHIPS
    signs = 1 - 2 * np.array(CODES[prn - 1], dtype=np.int64)[chips]
    sample_i = np.zeros((samples, ELEMENTS), dtype=np.int64)
    sample_q = np.zeros((samples, ELEMENTS), dtype=np.int64)
    for e in range(ELEMENTS):
        phases = (times * carrier + element_phases[e]) & MASK32
        rotated_i, rotated_q = rotate(amplitude, phases)
        sample_i[:, e] = signs * rotated_i
        sample_q[:, e] = signs * rotated_q
    return sample_i, sample_q


def quantize(fraction_i, fraction_q):
    """Round the fractional sum once and clip to 8 bits."""
    half = 1 << (FRACTION_BITS - 1)
    sample_i = np.clip((fraction_i + half) >> FRACTION_BITS, -128, 127)
    sample_q = np.clip((fraction_q + half) >> FRACTION_BITS, -128, 127)
    return sample_i, sample_q


def element_phases(seed):
    """Eight random 32-bit phase offsets, element 0 at 0."""
    words = splitmix64(seed, ELEMENTS)
    phases = [int(word) & MASK32 for word in words]
    phases[0] = 0
    return phases


def line_phases(sine_of_angle):
    """32-bit phase offsets of a half-wavelength linear array for an arrival angle, element 0 at 0."""
    return [int(round(e * 0.5 * sine_of_angle * 2 ** 32)) & MASK32 for e in range(ELEMENTS)]
