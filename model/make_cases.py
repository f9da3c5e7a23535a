import argparse
import math
import os
import re
import sys

import numpy as np

import combiner
import sqm_model
import stimulus
from ca_code import CHIPS, CODES
from channel import (CARRIER_TABLE, CARRIER_WORD, CODE_WORD, CONTROL, DELTA_THRESHOLD, DUMP_INTERVAL,
                     RATIO_THRESHOLD, control_word)
from sqm_model import BLOCK_SAMPLES, PARTITIONS, TOP_CONTROL, channel_address

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
PACKAGE = os.path.join(REPOSITORY, "rtl", "sqm_pkg.sv")
FORMAT = 1

# each build's macros and case folder; SQM24 sets six channels a partition
VARIANTS = {"sqm": ([], CASES), "sqm24": (["SQM24"], os.path.join(CASES, "sqm24"))}

# one seed a case, so that every file can be made again exactly
SEEDS = {"virus": 1, "jammer": 2, "epoch": 3, "all_zero": 4, "nco_arm": 5, "stream": 6, "reset": 7, "saturation": 8,
         "long_stall": 9, "threshold_write": 10}

# long enough after the last closed block for its weight switch
TAIL = sqm_model.SWITCH_LAST + 9

L1 = 1575.42e6
MILLISECOND = 37500
STEP = 1 << stimulus.FRACTION_BITS


def package_channels(defines):
    """CHANNELS_PER_PARTITION as the package reads with the given macros defined."""
    active = [True]
    for line in open(PACKAGE):
        words = line.split()
        if words and words[0] in ("`ifdef", "`ifndef"):
            wanted = (words[1] in defines) == (words[0] == "`ifdef")
            active.append(active[-1] and wanted)
        elif words and words[0] == "`else":
            active[-1] = active[-2] and not active[-1]
        elif words and words[0] == "`endif":
            active.pop()
        elif active[-1]:
            match = re.search(r"CHANNELS_PER_PARTITION\s*=\s*(\d+)", line)
            if match:
                return int(match.group(1))
    raise ValueError("no CHANNELS_PER_PARTITION in %s" % PACKAGE)


def code_for(doppler):
    """Code word of a signal with the given carrier Doppler, code Doppler scaled from L1."""
    return stimulus.code_word(stimulus.CHIP_RATE * (1 + doppler / L1))


class Case:
    def __init__(self, name, channels_per_partition):
        self.name = name
        self.seed = SEEDS[name]
        self.channels_per_partition = channels_per_partition
        self.writes = []

    def locate(self, number):
        return divmod(number, self.channels_per_partition)

    def placed(self, number):
        """The channel at the partition and place of channel number of the three-channel build."""
        partition, channel = divmod(number, 3)
        return partition * self.channels_per_partition + channel

    def write(self, sample, address, data):
        self.writes.append((sample, address, data))

    def channel_write(self, sample, number, index, data):
        partition, channel = self.locate(number)
        self.write(sample, channel_address(partition, channel, index), data)

    def setup(self, number, carrier, code, interval=None, **control):
        """Program a channel before the first vector and restart it with its own NCO words."""
        self.channel_write(0, number, CONTROL, control_word(enable=0, **control))
        self.channel_write(0, number, CARRIER_WORD, carrier)
        self.channel_write(0, number, CODE_WORD, code)
        if interval is not None:
            self.channel_write(0, number, DUMP_INTERVAL, interval)
        self.channel_write(0, number, CONTROL, control_word(enable=1, **control))

    def disable(self, number):
        self.channel_write(0, number, CONTROL, control_word(enable=0))

    @property
    def channels(self):
        return PARTITIONS * self.channels_per_partition


def virus(case):
    samples = 5 * BLOCK_SAMPLES + TAIL
    sample_i, sample_q = stimulus.full_scale(case.seed, samples)
    # carriers of several MHz and code rates near the highest accepted, so that the carrier table, the code
    # generator and the delay line change in nearly every sample
    for number in range(case.channels):
        carrier = stimulus.phase_word(4.1e6 + 1.37e6 * number)
        code = 0x7000_0000 + 0x0130_0000 * number
        case.setup(number, carrier, code, interval=64, prn=number % 32 + 1, tap_shift=1 + number % 2)
    return sample_i, sample_q, {}


def jammer(case):
    # sixteen blocks, so that the ring fills, its count stops at fourteen and the combine wraps past slot 13
    samples = 16 * BLOCK_SAMPLES + TAIL
    # arrival directions 0.75 apart in sine, so the signal lies outside the null
    jammer_phases = stimulus.line_phases(0.6)
    signal_phases = stimulus.line_phases(-0.15)
    doppler = 2500
    carrier = stimulus.phase_word(doppler)
    code = code_for(doppler)

    # tone 39 dB above a PRN 5 ranging signal that lies 6 dB below the noise of each element
    tone_i, tone_q = stimulus.tone(samples, 90 * STEP, stimulus.phase_word(1.234e6), jammer_phases)
    signal_i, signal_q = stimulus.ranging(samples, STEP, 5, carrier, code, 8 * 5, signal_phases)
    noise_i, noise_q = stimulus.noise(case.seed, samples, 2.0)
    sample_i, sample_q = stimulus.quantize(tone_i + signal_i + noise_i, tone_q + signal_q + noise_q)

    at = case.placed
    case.setup(at(0), carrier, code, interval=512, prn=5, spacing=5, tap_shift=0)
    case.setup(at(1), carrier, code, interval=512, prn=5, spacing=2, tap_shift=0)
    case.setup(at(2), carrier, code, interval=512, prn=9, spacing=5, tap_shift=0)
    case.setup(at(3), stimulus.phase_word(doppler + 20000), code, interval=512, prn=5, spacing=5, tap_shift=0)
    return sample_i, sample_q, {"jammer_phases": jammer_phases, "steering": jammer_phases}


def epoch(case):
    # the first code epoch at the nominal rate comes only at sample 37,499, so it is tracked in the saturation case,
    # which runs that long anyway
    samples = 4 * BLOCK_SAMPLES + 256
    doppler = -1700
    carrier = stimulus.phase_word(doppler)
    code = code_for(doppler)
    signal_i, signal_q = stimulus.ranging(samples, 3 * STEP, 12, carrier, code, 8 * 5,
                                          stimulus.element_phases(case.seed * 1000 + 2))
    noise_i, noise_q = stimulus.noise(case.seed, samples, 2.0)
    sample_i, sample_q = stimulus.quantize(signal_i + noise_i, signal_q + noise_q)

    # weights stay e0, so every record is exact
    case.write(0, TOP_CONTROL, 0)

    periodic = case.channels_per_partition
    fast = case.channels - 1
    case.setup(periodic, carrier, code, interval=4096, prn=12, spacing=5, tap_shift=2)
    case.setup(fast, stimulus.phase_word(1000), 0x7FF0_0000, epoch_mode=1, prn=20, spacing=8, tap_shift=6)

    # every other channel dumps every 100 samples until 1999, then takes epoch mode, so that the epoch at 2046,
    # 47 samples after its last dump, gives no dump
    guarded = [number for number in range(case.channels) if number not in (periodic, fast)]
    for number in guarded:
        control = {"prn": 20 + number, "spacing": 1 + number % 8, "tap_shift": 6}
        case.setup(number, stimulus.phase_word(1000 + 100 * number), 0x7FF0_0000, interval=100, **control)
        case.channel_write(2000, number, CONTROL, control_word(enable=1, epoch_mode=1, **control))

        # stopped after the next epoch's dump
        case.channel_write(4200, number, CONTROL, control_word(enable=0, epoch_mode=1, **control))
    return sample_i, sample_q, {"fast": fast, "guarded": guarded}


def all_zero(case):
    samples = 4 * BLOCK_SAMPLES + TAIL
    sample_i = np.zeros((samples, 8), dtype=np.int64)
    sample_q = np.zeros((samples, 8), dtype=np.int64)
    random_i, random_q = stimulus.full_scale(case.seed, BLOCK_SAMPLES)
    sample_i[BLOCK_SAMPLES:2 * BLOCK_SAMPLES] = random_i
    sample_q[BLOCK_SAMPLES:2 * BLOCK_SAMPLES] = random_q

    pair = [case.placed(0), case.placed(1)]
    case.setup(pair[0], 0, stimulus.code_word(), interval=256, prn=1)
    case.setup(pair[1], stimulus.phase_word(3000), code_for(3000), interval=256, prn=2, tap_shift=3)

    # beyond three channels a partition, records alone in their partition at every round-robin step from the
    # channel served before, each forced by a DUMP_INTERVAL below the count and followed by one that stops the
    # dumps; the three-channel case stays as it was
    if case.channels_per_partition > 3:
        times = [256 * k + offset for k in (1, 2, 3) for offset in (80, 170)]
        paired = [(sample, number) for sample in range(255, samples - 3, 256) for number in pair]
        for partition in range(PARTITIONS):
            numbers = [partition * case.channels_per_partition + channel
                       for channel in range(case.channels_per_partition)]
            dumps = [(sample, number) for sample, number in paired if number in numbers]
            steps = set(range(2, case.channels_per_partition + 1))
            for time in times:
                last = served(case, [dump for dump in dumps if dump[0] < time])[-1:]
                last = last[0][1] if last else numbers[-1]
                for step in sorted(steps, reverse=True):
                    number = numbers[(numbers.index(last) + step) % len(numbers)]
                    earlier = [sample for sample, other in dumps if other == number]
                    if number not in pair and (not earlier or earlier[-1] <= time - 64):
                        case.channel_write(time, number, DUMP_INTERVAL, 64)
                        case.channel_write(time + 8, number, DUMP_INTERVAL, 0xFFFF)
                        dumps.append((time, number))
                        steps.remove(step)
                        break
    return sample_i, sample_q, {}


def served(case, dumps):
    """Round-robin order of one partition's dumps of (sample, number), as (sample, number, step from the channel
    served before), where a reset leaves the partition's last channel as served before."""
    last = case.channels_per_partition - 1
    order = []
    for sample in sorted({sample for sample, _ in dumps}):
        waiting = {case.locate(number)[1] for at_sample, number in dumps if at_sample == sample}
        partition = case.locate(dumps[0][1])[0]

        # each pass serves the first waiting channel after the last one served
        while waiting:
            step = next(step for step in range(1, case.channels_per_partition + 1)
                        if (last + step) % case.channels_per_partition in waiting)
            last = (last + step) % case.channels_per_partition
            waiting.remove(last)
            order.append((sample, partition * case.channels_per_partition + last, step))
    return order


def nco_arm(case):
    samples = 2 * BLOCK_SAMPLES + BLOCK_SAMPLES // 2 + 8
    doppler = 3000
    words = {
        "c0": stimulus.phase_word(doppler),
        "c1": stimulus.phase_word(doppler + 1500),
        "c2": stimulus.phase_word(doppler - 2500),
        "k0": code_for(doppler),
    }
    words["k1"] = words["k0"] + 0x0010_0000
    words["k2"] = words["k0"] - 0x0010_0000
    signal_i, signal_q = stimulus.ranging(samples, 8 * STEP, 7, words["c0"], words["k0"], 8 * 5,
                                          stimulus.element_phases(case.seed * 1000 + 2))
    noise_i, noise_q = stimulus.noise(case.seed, samples, 2.0)
    sample_i, sample_q = stimulus.quantize(signal_i + noise_i, signal_q + noise_q)

    case.write(0, TOP_CONTROL, 0)
    base = {"prn": 7, "spacing": 5, "tap_shift": 2}
    arm = control_word(enable=1, arm=1, **base)
    at = case.placed

    # dumps of every channel at samples 63, 127, 191 and so on
    scenarios = [at(number) for number in range(12)]
    for number in range(12):
        code = 0x7FF0_0000 if number == 8 else words["k0"]
        case.setup(at(number), words["c0"], code, interval=64, **base)

    def pair(sample, number, carrier, code):
        case.channel_write(sample, number, CARRIER_WORD, words[carrier])
        case.channel_write(sample, number, CODE_WORD, words[code])

    # pair split by a dump, armed after it, loads at 191
    case.channel_write(120, at(0), CARRIER_WORD, words["c1"])
    case.channel_write(130, at(0), CODE_WORD, words["k1"])
    case.channel_write(131, at(0), CONTROL, arm)

    # armed before the dump's own sample, loads at 127
    pair(100, at(1), "c1", "k1")
    case.channel_write(127, at(1), CONTROL, arm)

    # armed one sample after the dump, loads at 191
    pair(100, at(2), "c1", "k1")
    case.channel_write(128, at(2), CONTROL, arm)

    # pair A armed, carrier B written before the dump at 127, which loads nothing; code B and arm load pair B at 191
    pair(100, at(3), "c1", "k1")
    case.channel_write(100, at(3), CONTROL, arm)
    case.channel_write(126, at(3), CARRIER_WORD, words["c2"])
    case.channel_write(140, at(3), CODE_WORD, words["k2"])
    case.channel_write(150, at(3), CONTROL, arm)

    # arm with unchanged words at 63, then a new pair armed right after the dump loads at 127
    case.channel_write(50, at(4), CONTROL, arm)
    pair(64, at(4), "c1", "k1")
    case.channel_write(64, at(4), CONTROL, arm)

    # two pairs in turn at 63 and 127
    pair(60, at(5), "c1", "k1")
    case.channel_write(60, at(5), CONTROL, arm)
    pair(64, at(5), "c2", "k0")
    case.channel_write(64, at(5), CONTROL, arm)

    # prn, spacing and tap_shift changed inside a window and back
    case.channel_write(100, at(6), CONTROL, control_word(enable=1, prn=8, spacing=3, tap_shift=3))
    case.channel_write(300, at(6), CONTROL, control_word(enable=1, **base))

    # interval longer, shorter, and below the count already reached, which dumps at once
    case.channel_write(100, at(7), DUMP_INTERVAL, 96)
    case.channel_write(170, at(7), DUMP_INTERVAL, 64)
    case.channel_write(230, at(7), DUMP_INTERVAL, 100)
    case.channel_write(300, at(7), DUMP_INTERVAL, 64)

    # epoch mode for one code period at the highest code rate
    case.channel_write(500, at(8), CONTROL, control_word(enable=1, epoch_mode=1, **base))
    case.channel_write(2200, at(8), CONTROL, control_word(enable=1, **base))

    # disabled, new words, restarted at 400
    case.channel_write(300, at(9), CONTROL, control_word(enable=0, **base))
    pair(301, at(9), "c1", "k1")
    case.channel_write(400, at(9), CONTROL, control_word(enable=1, **base))

    # thresholds changed
    case.channel_write(700, at(10), DELTA_THRESHOLD, 0x0800)
    case.channel_write(700, at(10), RATIO_THRESHOLD, 0x4000)

    # code rewritten while armed, in the sample before the dump
    pair(100, at(11), "c1", "k1")
    case.channel_write(100, at(11), CONTROL, arm)
    case.channel_write(127, at(11), CODE_WORD, words["k2"])
    case.channel_write(128, at(11), CONTROL, arm)

    # stopped and restarted in the pause right after the last tap group of a dump closed, before another sample
    restarts = {at(number): 1091 for number in (0, 1, 2, 3, 4, 5, 6, 10, 11)}
    restarts.update({at(7): 1072, at(9): 1171})
    for number, sample in restarts.items():
        case.channel_write(sample, number, CONTROL, control_word(enable=0, **base))
        case.channel_write(sample, number, CONTROL, control_word(enable=1, **base))

    # channels beyond the third of a partition: stopped during the dump at 511 and enabled again before it has
    # completed, so each restarts after the dump; the write at 515 holds the vectors until the restart is done
    free = [number for number in range(case.channels) if case.locate(number)[1] >= 3]
    for number in free:
        case.setup(number, words["c0"], words["k0"], interval=256, **base)
        case.channel_write(512, number, CONTROL, control_word(enable=0, **base))
        case.channel_write(513, number, CONTROL, control_word(enable=1, **base))
        case.channel_write(515, number, DELTA_THRESHOLD, 0x2000)

    loads = {
        0: [(191, "c1", "k1")],
        1: [(127, "c1", "k1")],
        2: [(191, "c1", "k1")],
        3: [(191, "c2", "k2")],
        4: [(63, "c0", "k0"), (127, "c1", "k1")],
        5: [(63, "c1", "k1"), (127, "c2", "k0")],
        11: [(191, "c1", "k2")],
    }
    expected = {at(number): [(sample, words[carrier], words[code]) for sample, carrier, code in pairs]
                for number, pairs in loads.items()}
    return sample_i, sample_q, {"loads": expected, "scenarios": scenarios, "restarts": restarts, "free": free}


def stream(case):
    # about three blocks, ending where no channel is between the closes of its dump's tap groups
    intervals = [64 + number for number in range(case.channels)]
    samples = 3 * BLOCK_SAMPLES
    while any((samples - late) % interval == 0 for interval in intervals for late in (0, 1, 2)):
        samples += 1
    signals = {3: 1200, 17: -2600}
    sample_i, sample_q = stimulus.noise(case.seed, samples, 8.0)
    for prn, doppler in signals.items():
        signal_i, signal_q = stimulus.ranging(samples, 6 * STEP, prn, stimulus.phase_word(doppler), code_for(doppler),
                                              8 * 3, stimulus.element_phases(case.seed * 1000 + prn))
        sample_i += signal_i
        sample_q += signal_q
    sample_i, sample_q = stimulus.quantize(sample_i, sample_q)

    # weights stay e0, so every record is exact; the intervals differ, so the channels dump out of step
    case.write(0, TOP_CONTROL, 0)
    for number in range(case.channels):
        prn = (3, 17, 9)[number % 3]
        doppler = signals.get(prn, 0)
        case.setup(number, stimulus.phase_word(doppler), code_for(doppler), interval=intervals[number], prn=prn,
                   spacing=1 + number % 8, tap_shift=number % 4)
    return sample_i, sample_q, {}


def reset(case):
    # no register writes, so the block runs on its reset values from the first vector on
    samples = 2 * BLOCK_SAMPLES + TAIL
    sample_i, sample_q = stimulus.full_scale(case.seed, samples)

    # element 1 is element 0 times -j/16, so the weight that nulls it, 16j, saturates at the top of Q4.12
    sample_i[:, 1] = (sample_q[:, 0] + 8) >> 4
    sample_q[:, 1] = (8 - sample_i[:, 0]) >> 4
    return sample_i, sample_q, {}


# saturation case: samples from the restart until the prompt's Q sum of the long windows has saturated, the
# delta threshold of the other channels, 1/32 of the prompt, and the special channels as numbered at three a
# partition
SATURATED = 51900
SATURATING = 5
RECOVERED = 1
TIGHT_DELTA = 0x0400
NOMINAL = 0


def saturation(case):
    # block 0 trains a weight set that amplifies element 1 about eight times, as in the reset case, and no update
    # follows
    start = BLOCK_SAMPLES + sqm_model.SWITCH_LAST + 1
    sample_i, sample_q = stimulus.full_scale(case.seed, BLOCK_SAMPLES)
    sample_i[:, 1] = (sample_q[:, 0] + 8) >> 4
    sample_q[:, 1] = (8 - sample_i[:, 0]) >> 4
    case.write(BLOCK_SAMPLES, TOP_CONTROL, 0)

    # from start element 1 alone carries the code at 64 samples a chip, delayed to the prompt, at full scale and in
    # the corner that drives the prompt's Q sum up fastest; the code is reversed after the first long window
    prn = 9
    spacing = 5
    carrier = 0x0BAD_F00D
    code = 1 << 26
    reversed_from = SATURATED + 3
    length = SATURATED + 46
    bits = CODES[prn - 1]
    segment_i = np.zeros((length, 8), dtype=np.int64)
    segment_q = np.zeros((length, 8), dtype=np.int64)
    for m in range(length):
        cosine, sine = CARRIER_TABLE[((m * carrier) & 0xFFFFFFFF) >> 26]
        chip = 1 if m < 8 * spacing else 1 - 2 * bits[((m - 8 * spacing) >> 6) % CHIPS]
        if m >= reversed_from:
            chip = -chip

        # nulled I follows Q of element 1, and nulled Q follows minus I of element 1, both saturating
        wanted_i = -chip if sine >= 0 else chip
        wanted_q = chip if cosine >= 0 else -chip
        segment_q[m, 1] = 127 if wanted_i > 0 else -128
        segment_i[m, 1] = -128 if wanted_q > 0 else 127
    pause = np.zeros((start - BLOCK_SAMPLES, 8), dtype=np.int64)
    sample_i = np.concatenate([sample_i, pause, segment_i])
    sample_q = np.concatenate([sample_q, pause, segment_q])

    # one long window closes while its sum is held at the limit, the other 40 samples into the reversed code, so
    # that only its flag keeps the saturation; the other channels dump every 4096 samples with a tight delta test,
    # except the nominal one, which runs at the reset code rate in epoch mode and dumps once, at its first code epoch
    saturating, recovered, nominal = (case.placed(number) for number in (SATURATING, RECOVERED, NOMINAL))
    for number in range(case.channels):
        interval = {saturating: SATURATED, recovered: SATURATED + 43}.get(number, 4096)
        control = {"prn": prn, "spacing": spacing, "tap_shift": 15 if interval > 4096 or number == nominal else 12,
                   "epoch_mode": int(number == nominal)}
        case.channel_write(start, number, CONTROL, control_word(enable=0, **control))
        case.channel_write(start, number, CARRIER_WORD, carrier)
        case.channel_write(start, number, CODE_WORD, stimulus.code_word() if number == nominal else code)
        case.channel_write(start, number, DUMP_INTERVAL, interval)
        case.channel_write(start, number, DELTA_THRESHOLD, TIGHT_DELTA)
        case.channel_write(start, number, CONTROL, control_word(enable=1, **control))
    return sample_i, sample_q, {"start": start}


def long_stall(case):
    # six code periods at 1 ms dumps, through which the bench holds tready low for five periods after the first dump
    samples = 6 * MILLISECOND + 1000
    sample_i, sample_q = stimulus.noise(case.seed, samples, 8.0)
    doppler = 1200
    signal_i, signal_q = stimulus.ranging(samples, 6 * STEP, 3, stimulus.phase_word(doppler), code_for(doppler), 8 * 3,
                                          stimulus.element_phases(case.seed * 1000 + 3))
    sample_i, sample_q = stimulus.quantize(sample_i + signal_i, sample_q + signal_q)

    # weights stay e0, so every record is exact
    case.write(0, TOP_CONTROL, 0)
    for number in range(case.channels):
        case.setup(number, stimulus.phase_word(doppler), code_for(doppler), interval=MILLISECOND, prn=3,
                   spacing=1 + number % 8, tap_shift=8)
    return sample_i, sample_q, {}


# threshold_write: the dumps of channel B whose write of 5 the bench places, and its cycle from the dump's test;
# tb/threshold_write.svh holds the same lists
PLACED_DUMPS = list(range(3, 15)) + [15, 17, 18, 19]
PLACED_OFFSETS = list(range(-8, 4)) + [1, 0, -1, 2]
THRESHOLD_DUMPS = 21


def threshold_write(case):
    # element 0 alone, 127 + 0j, except 126 at sample n + 2 of every other dump
    samples = 63 + 64 * (THRESHOLD_DUMPS - 1) + 9
    sample_i = np.zeros((samples, 8), dtype=np.int64)
    sample_q = np.zeros((samples, 8), dtype=np.int64)
    sample_i[:, 0] = 127
    sample_i[65:samples:128, 0] = 126

    # weights stay e0, so every record is exact
    case.write(0, TOP_CONTROL, 0)

    # channel A: both thresholds 0 until the pause after sample 193, n + 2 of its third dump
    coded = case.placed(10)
    control = {"prn": 22, "spacing": 5, "tap_shift": 0}
    case.channel_write(0, coded, DELTA_THRESHOLD, 0)
    case.channel_write(0, coded, RATIO_THRESHOLD, 0)
    case.setup(coded, 0, 0x2AAA_AAAA, interval=64, **control)
    case.channel_write(194, coded, DELTA_THRESHOLD, 0xFFFF)
    case.channel_write(194, coded, RATIO_THRESHOLD, 0xFFFF)

    # channel B: carrier and code words 0, so that from the third dump on every tap word is 32,256 or 32,252 in
    # magnitude and every delta term is 4, which a threshold of 5 passes and 4 fails
    steady = case.placed(6)
    control = {"prn": 1, "spacing": 5, "tap_shift": 0}
    case.channel_write(0, steady, DELTA_THRESHOLD, 0xFFF0)
    case.channel_write(0, steady, RATIO_THRESHOLD, 0xFFFF)
    case.setup(steady, 0, 0, interval=64, **control)

    # 5 at each placed cycle, and before it in mid-interval 0xFFF0, which passes too, or from dump 15 on 4
    for dump, offset in zip(PLACED_DUMPS, PLACED_OFFSETS):
        sample = 63 + 64 * dump
        if dump != 17:
            case.channel_write(sample - 32, steady, DELTA_THRESHOLD, 0xFFF0 if dump < 15 else 4)
        case.channel_write(sample + (3 if offset <= 0 else 4), steady, DELTA_THRESHOLD, 5)
        if dump == 15:
            case.channel_write(sample + 64 + 32, steady, DELTA_THRESHOLD, 4)
    return sample_i, sample_q, {"coded": coded, "steady": steady}


BUILDERS = {"virus": virus, "jammer": jammer, "epoch": epoch, "all_zero": all_zero, "nco_arm": nco_arm,
            "stream": stream, "reset": reset, "saturation": saturation, "threshold_write": threshold_write}

# too long for the committed cases, so written into a build folder by its own make target
LONG_BUILDERS = {"long_stall": long_stall}


def header(case, what):
    return ["// generated by model/make_cases.py for case %s with seed %d, do not edit" % (case.name, case.seed),
            "// %s" % what]


def write_file(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def hex_word(value, bits):
    return "%0*x" % (bits // 4, value & ((1 << bits) - 1))


def sample_word(sample_i, sample_q):
    word = 0
    for e in range(8):
        word |= (((int(sample_q[e]) & 0xFF) << 8) | (int(sample_i[e]) & 0xFF)) << (16 * e)
    return word


def store(case, sample_i, sample_q, result, extra, root=CASES):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    samples = result.samples
    records = [record for channel in result.records for record in channel]

    info = [
        ("format", FORMAT),
        ("samples", samples),
        ("closed blocks", len(result.blocks)),
        ("weight updates", len(result.updates)),
        ("register writes", len(case.writes)),
        ("channels per partition", case.channels_per_partition),
        ("channels", case.channels),
        ("records", len(records)),
        ("switch window first offset", result.switch_first),
        ("switch window last offset", result.switch_last),
        ("seed", case.seed),
    ]
    lines = header(case, "case figures, one 32-bit word each")
    for label, value in info:
        lines += ["// %s" % label, hex_word(value, 32)]
    write_file(folder, "info.hex", lines)

    lines = header(case, "accepted vectors in order, element e in [16e+15:16e], I low byte")
    lines += [hex_word(sample_word(sample_i[n], sample_q[n]), 128) for n in range(samples)]
    write_file(folder, "samples.hex", lines)

    lines = header(case, "register writes {sample[31:0], address[31:0], data[31:0]}, done before that vector")
    lines += [hex_word((sample << 64) | (address << 32) | data, 96) for sample, address, data in case.writes]
    write_file(folder, "writes.hex", lines)

    lines = header(case, "nulled samples {2'b0, pending, window, 4'b0, new[23:0], 8'b0, old[23:0]}")
    for n in range(samples):
        word = (int(result.pending[n]) << 61) | (int(result.window[n]) << 60)
        word |= (int(result.nulled_new[n]) << 32) | int(result.nulled_old[n])
        lines.append(hex_word(word, 64))
    write_file(folder, "nulled.hex", lines)

    lines = header(case, "covariance snapshots, 64 words a closed block in snapshot order")
    for words in result.snapshots:
        lines += [hex_word(word, 32) for word in words]
    write_file(folder, "snapshots.hex", lines)

    lines = header(case, "closed blocks {23'b0, update started, valid count[3:0], ring slot[3:0]}")
    lines += [hex_word((int(started) << 8) | (count << 4) | slot, 32) for slot, count, started in result.blocks]
    write_file(folder, "blocks.hex", lines)

    lines = header(case, "weight updates {lambda[15:0], diag_load[15:0], valid count[3:0], block[27:0]}")
    lines += [hex_word((update.lam << 48) | (update.diag_load << 32) | (update.valid_count << 28) | update.block, 64)
              for update in result.updates]
    write_file(folder, "updates.hex", lines)

    lines = header(case, "weights of each update, element e in [32e+31:32e] as {Q, I}, Q4.12")
    lines += [hex_word(combiner.weight_word(update.weights), 256) for update in result.updates]
    write_file(folder, "weights.hex", lines)

    lines = header(case, "records by channel, each {channel[7:0], 8'b0, sequence[15:0], 31'b0, exact} and 9 beats")
    index = header(case, "records of each channel {count[31:0], first record[31:0]}")
    first = 0
    for channel in result.records:
        index.append(hex_word((len(channel) << 32) | first, 64))
        first += len(channel)
        for record in channel:
            descriptor = (record.global_channel << 56) | (record.dump.sequence << 32) | int(record.exact)
            lines.append(hex_word(descriptor, 64))
            lines += [hex_word(beat, 64) for beat in record.beats]
    write_file(folder, "records.hex", lines)
    write_file(folder, "record_index.hex", index)

    if "steering" in extra:
        lines = header(case, "interferer phase at each element, 2^32 = one cycle, element 0 first")
        lines += [hex_word(phase, 32) for phase in extra["steering"]]
        write_file(folder, "steering.hex", lines)
    return folder


def power(values):
    data = np.asarray(values, dtype=np.int64)
    nulled_i = ((data & 0xFFF) ^ 0x800) - 0x800
    nulled_q = (((data >> 12) & 0xFFF) ^ 0x800) - 0x800
    return float(np.mean(nulled_i.astype(float) ** 2 + nulled_q.astype(float) ** 2))


def prompt_magnitudes(records):
    return [abs(record.dump.words[8][0]) + abs(record.dump.words[8][1])
            for record in records if record.exact and record.dump.sample > 2 * BLOCK_SAMPLES]


def check(case, result, extra):
    """Plausibility of each case, so that a changed model or solver can't silently make a useless case."""
    records = [record for channel in result.records for record in channel]

    # a dump still closing at the end would leave the newest sequence in STATUS undecided
    assert all(channel.closing is None for channel in result.channels)
    if case.name == "virus":
        assert len(result.updates) == len(result.blocks)
        dumps = (result.samples - 3) // 64
        assert all(len(channel) == dumps for channel in result.records)
    if case.name == "jammer":
        phases = extra["jammer_phases"]
        steering = np.exp(2j * np.pi * np.array(phases) / 2 ** 32)
        weights = np.array([complex(wi, wq) for wi, wq in result.updates[-1].weights]) / 4096
        depth = 10 * math.log10(abs(np.vdot(weights, steering)) ** 2)
        before = power(result.nulled_old[:BLOCK_SAMPLES])
        after = power(result.nulled_new[-BLOCK_SAMPLES // 2:])
        print("  null depth %.1f dB, output power %.1f dB below the unnulled output" %
              (depth, 10 * math.log10(before / after)))
        assert depth < -30
        assert 10 * math.log10(before / after) > 20

        # the tracked PRN against an absent one on the same nulled stream, once the weights have settled
        tracked = prompt_magnitudes(result.records[case.placed(0)])
        absent = prompt_magnitudes(result.records[case.placed(2)])
        print("  prompt of the tracked PRN %.1f times that of an absent PRN" % (np.mean(tracked) / np.mean(absent)))
        assert len(tracked) >= 3 and np.mean(tracked) > 3 * np.mean(absent)
        assert [slot for slot, _, _ in result.blocks][13:16] == [13, 0, 1] and result.blocks[-1][1] == 14
    if case.name == "epoch":
        fast = [record.dump for record in result.records[extra["fast"]]]
        assert [dump.sample for dump in fast] == [2046, 4093] and all(dump.epoch_dump for dump in fast)
    if case.name == "all_zero":
        assert result.updates[0].weights == combiner.UNIT_WEIGHTS
    if case.name == "all_zero" and case.channels_per_partition > 3:
        # records alone in their partition, within 64 samples, take every round-robin step
        for partition in range(PARTITIONS):
            numbers = range(partition * case.channels_per_partition, (partition + 1) * case.channels_per_partition)
            dumps = [(record.dump.sample, number) for number in numbers for record in result.records[number]]
            alone = {step for sample, _, step in served(case, dumps)
                     if sum(abs(other - sample) <= 64 for other, _ in dumps) == 1}
            assert alone >= set(range(2, case.channels_per_partition + 1)), (partition, alone)
    if case.name == "stream":
        intervals = [record.dump.sample for record in (channel[0] for channel in result.records)]
        assert len(set(intervals)) == case.channels
        assert all(len(channel) >= 30 for channel in result.records)
    if case.name == "reset":
        assert not records and len(result.updates) == 2 and not case.writes
        assert all(update.weights[1][1] == 0x7FFF for update in result.updates)
    if case.name == "epoch":
        for number in extra["guarded"]:
            guarded = [record.dump.sample for record in result.records[number]]
            assert guarded == list(range(99, 2000, 100)) + [4093]
    if case.name == "saturation":
        assert len(result.updates) == 1 and all(record.exact for record in records)

        # the prompt's Q sum saturated in both long windows, and came off the limit again only in the second
        saturating, recovered, nominal = (case.placed(number) for number in (SATURATING, RECOVERED, NOMINAL))
        for number, pinned in ((saturating, True), (recovered, False)):
            dumps = [record.dump for record in result.records[number]]
            assert len(dumps) == 1 and dumps[0].saturated, number
            assert (dumps[0].words[8][1] == ((1 << 27) - 1) >> 15) == pinned, number

        # the nominal channel's one dump, at its first code epoch
        epoch_dumps = [record.dump for record in result.records[nominal]]
        assert len(epoch_dumps) == 1 and epoch_dumps[0].epoch_dump
        assert epoch_dumps[0].sample == extra["start"] + MILLISECOND - 1
        print("  code epoch dump at sample %d" % epoch_dumps[0].sample)

        # clean peaks that pass the tight delta test, which each late tap would fail if it were compared with its
        # late neighbour instead of its early partner
        for number in range(case.channels):
            if number in (saturating, recovered, nominal):
                continue
            for record in result.records[number]:
                magnitude = [abs(tap_i) + abs(tap_q) for tap_i, tap_q in record.dump.words]
                assert not record.dump.saturated and not record.dump.delta_fail, number
                assert all(abs(magnitude[16 - tap] - magnitude[15 - tap]) * 32768 > TIGHT_DELTA * magnitude[8]
                           for tap in range(1, 8)), number
    if case.name == "long_stall":
        assert all([record.dump.sample for record in channel] == [MILLISECOND * (k + 1) - 1 for k in range(6)]
                   for channel in result.records)
    if case.name == "threshold_write":
        # channel A's third dump fails only the ratio test at 0xFFFF, and would fail both at 0
        coded = [record.dump for record in result.records[extra["coded"]]]
        assert len(coded) == THRESHOLD_DUMPS and coded[2].sample == 191 and coded[2].flags == 2
        magnitude = [abs(tap_i) + abs(tap_q) for tap_i, tap_q in coded[2].words]
        assert any(abs(magnitude[8 - k] - magnitude[8 + k]) > 0 for k in range(1, 8))
        assert any(magnitude[j] > 0 for j in range(16) if j != 8)
        print("  channel %d, dump at sample 191: header 0x%016x" % (extra["coded"],
                                                                    result.records[extra["coded"]][2].beats[0]))

        # channel B's delta term is 4 from the third dump on, so 5 passes and 4 fails; a dump whose write of 5
        # lands after its test is formed fails with 4, and every other one passes
        steady = [record.dump for record in result.records[extra["steady"]]]
        assert len(steady) == THRESHOLD_DUMPS
        failing = {dump for dump, offset in zip(PLACED_DUMPS, PLACED_OFFSETS) if dump >= 15 and offset > 0}
        for number, dump in enumerate(steady[2:], 2):
            magnitude = [abs(tap_i) + abs(tap_q) for tap_i, tap_q in dump.words]
            assert set(magnitude) <= {32256, 32252}
            assert all(abs(magnitude[8 - k] - magnitude[8 + k]) == 4 for k in range(1, 8))
            assert dump.flags == (1 if number in failing else 0), number
    if case.name in ("epoch", "nco_arm", "stream", "long_stall", "threshold_write"):
        assert not result.updates and all(record.exact for record in records)
    if case.name == "nco_arm":
        for number in extra["scenarios"]:
            assert result.channels[number].loads == extra["loads"].get(number, []), number
        samples = [[record.dump.sample for record in result.records[case.placed(number)]] for number in (7, 8, 9)]
        assert samples[0][:4] == [63, 159, 223, 300]
        assert samples[1][7] > 2000 and samples[1][8] == 2200
        assert samples[2][3:6] == [255, 463, 527]

        # each restart follows the close of a dump's last group at once, and the next dump's slot has been written
        for number, sample in extra["restarts"].items():
            before = [record.dump.sample for record in result.records[number] if record.dump.sample < sample]
            assert len(before) >= 16 and before[-1] + 4 == sample, number

        # the restart after the dump at 511 moves the next dump from 767 to 770
        for number in extra["free"]:
            assert [record.dump.sample for record in result.records[number]][:3] == [255, 511, 770], number


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases into tests/cases.")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS), help="cases to write (default all)")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default=os.environ.get("VARIANT") or "sqm",
                        help="the build the cases are for, which sets the package's macros and the folder "
                             "(default VARIANT from the environment, else sqm)")
    parser.add_argument("--channels", type=int, default=None,
                        help="channels per partition (default from rtl/sqm_pkg.sv with the variant's macros)")
    parser.add_argument("--folder", default=None,
                        help="folder of the case folders (default tests/cases, tests/cases/sqm24 for sqm24)")
    arguments = parser.parse_args()
    defines, folder = VARIANTS[arguments.variant]
    channels_per_partition = arguments.channels or package_channels(defines)
    assert 3 <= channels_per_partition <= 6

    for name in arguments.cases:
        case = Case(name, channels_per_partition)
        sample_i, sample_q, extra = {**BUILDERS, **LONG_BUILDERS}[name](case)
        case.writes.sort(key=lambda write: write[0])
        result = sqm_model.run(sample_i, sample_q, case.writes, channels_per_partition)
        print("%s: %d samples, %d blocks, %d updates, %d writes, %d records (%d exact)" % (
            name, result.samples, len(result.blocks), len(result.updates), len(case.writes),
            sum(len(channel) for channel in result.records),
            sum(record.exact for channel in result.records for record in channel)))
        check(case, result, extra)
        store(case, sample_i, sample_q, result, extra, arguments.folder or folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
