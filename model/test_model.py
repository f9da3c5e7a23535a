import numpy as np

import ca_code
import channel
import combiner
import covariance
import make_cases
import sqm_model
import stimulus
from channel import CARRIER_WORD, CODE_WORD, CONTROL, DUMP_INTERVAL, TrackingChannel, control_word

# first ten chips in octal, from Navstar GPS Space Segment/Navigation User Interfaces (IS-GPS-200), table 3-Ia
FIRST_CHIPS = [
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
]


def test_prn_codes():
    for prn in range(1, 33):
        bits = ca_code.CODES[prn - 1]
        first = int("".join(str(bit) for bit in bits[:10]), 2)
        assert first == FIRST_CHIPS[prn - 1], prn
        assert len(bits) == 1023 and sum(bits) == 512


def test_code_cross_correlation():
    # Gold codes, so every periodic cross-correlation is -1, -65 or 63
    first = 1 - 2 * np.array(ca_code.CODES[0])
    second = 1 - 2 * np.array(ca_code.CODES[1])
    values = {int(np.dot(first, np.roll(second, shift))) for shift in range(1023)}
    assert values <= {-1, -65, 63}


def test_covariance_against_numpy():
    sample_i, sample_q = stimulus.full_scale(11, covariance.BLOCK_SAMPLES)
    words = covariance.block_words(sample_i, sample_q)
    vectors = sample_i + 1j * sample_q
    expected = vectors.T @ vectors.conj()
    assert np.array_equal(covariance.matrix(words), expected)
    assert words[:8] == [int(np.sum(sample_i[:, e] ** 2 + sample_q[:, e] ** 2)) for e in range(8)]

    # word order and sign by hand for one pair
    i, j = covariance.PAIRS[9]
    assert (i, j) == (1, 4)
    real = sum(int(sample_i[n, 1]) * int(sample_i[n, 4]) + int(sample_q[n, 1]) * int(sample_q[n, 4])
               for n in range(covariance.BLOCK_SAMPLES))
    imag = sum(int(sample_q[n, 1]) * int(sample_i[n, 4]) - int(sample_i[n, 1]) * int(sample_q[n, 4])
               for n in range(covariance.BLOCK_SAMPLES))
    assert words[8 + 2 * 9] == real and words[9 + 2 * 9] == imag


def test_covariance_extremes():
    full = np.full((covariance.BLOCK_SAMPLES, 8), -128)
    words = covariance.block_words(full, full)
    assert words[0] == 1 << 25
    assert covariance.block_words(full * 0, full * 0) == [0] * 64


def test_ring():
    assert [covariance.ring_slot(b) for b in (0, 13, 14, 29)] == [0, 13, 0, 1]
    assert [covariance.valid_count(b) for b in (0, 12, 13, 40)] == [1, 13, 14, 14]
    snapshots = [[b] * 64 for b in range(20)]
    order = covariance.newest_first(snapshots, 19)
    assert len(order) == 14 and order[0][0] == 19 and order[-1][0] == 6


def test_combiner():
    sample_i, sample_q = stimulus.full_scale(12, 256)
    out_i, out_q = combiner.nulled(combiner.UNIT_WEIGHTS, sample_i, sample_q)
    assert np.array_equal(out_i, 4 * sample_i[:, 0]) and np.array_equal(out_q, 4 * sample_q[:, 0])

    # against complex arithmetic, conj(w) x, rounded and saturated
    weights = [(int(a), int(b)) for a, b in zip(stimulus.random_bytes(13, 8) * 97 - 12000,
                                                 stimulus.random_bytes(14, 8) * 89 - 11000)]
    out_i, out_q = combiner.nulled(weights, sample_i, sample_q)
    w = np.array([complex(a, b) for a, b in weights])
    y = (sample_i + 1j * sample_q) @ w.conj()
    assert np.array_equal(out_i, np.clip(np.floor((y.real + 512) / 1024), -2048, 2047))
    assert np.array_equal(out_q, np.clip(np.floor((y.imag + 512) / 1024), -2048, 2047))
    assert np.any(np.abs(out_i) == 2048) or np.any(out_i == 2047)

    word = combiner.weight_word(combiner.UNIT_WEIGHTS)
    assert word == 0x1000
    assert combiner.tdata(np.array([-1]), np.array([1])) == 0x001FFF


def test_splitmix64():
    # first output from seed 0 of the reference SplitMix64
    assert int(stimulus.splitmix64(0, 1)[0]) == 0xE220A8397B1DCDAF


def test_carrier_table():
    assert channel.CARRIER_TABLE[0] == (127, 0)
    assert channel.CARRIER_TABLE[16] == (0, 127)
    assert channel.CARRIER_TABLE[8] == (90, 90)
    assert channel.CARRIER_TABLE[32] == (-127, 0)


def run_channel(chan, samples, start=0, value=(100, 0), writes=()):
    writes = sorted(writes, key=lambda write: write[0])
    position = 0
    for time in range(start, start + samples):
        while position < len(writes) and writes[position][0] <= time:
            chan.write(writes[position][1], writes[position][2])
            position += 1
        chan.step(time, value[0], value[1])


def restarted(interval=64, carrier=0, code=0, **control):
    chan = TrackingChannel()
    chan.write(CONTROL, control_word(enable=0, **control))
    chan.write(CARRIER_WORD, carrier)
    chan.write(CODE_WORD, code)
    chan.write(DUMP_INTERVAL, interval)
    chan.write(CONTROL, control_word(enable=1, **control))
    return chan


def test_interval_windows():
    chan = restarted(interval=64, tap_shift=0)
    run_channel(chan, 131)
    assert [dump.sample for dump in chan.dumps] == [63, 127]
    for dump in chan.dumps:
        for tap in range(16):
            first, last = dump.windows[tap]
            assert last == dump.sample + tap // 4 and last - first + 1 == 64

    # code word 0 keeps chip 0 of PRN 1 (bit 1, so -1) on every tap after the delay line fills
    assert chan.dumps[1].words[0] == (-64 * 99, 0)
    assert chan.dumps[1].sequence == 1
    assert chan.dumps[0].beats(5)[0] == (5 << 56) | (chan.dumps[0].flags << 48) | 63


def test_arm():
    chan = restarted(interval=64, carrier=10)
    writes = [(10, CARRIER_WORD, 20), (10, CODE_WORD, 30)]
    run_channel(chan, 100, writes=writes)
    assert chan.carrier_word == 10 and chan.code_word == 0

    # armed in the dump's own sample: from the next sample on
    chan = restarted(interval=64, carrier=10)
    run_channel(chan, 63, writes=[(10, CARRIER_WORD, 20), (10, CODE_WORD, 30)])
    chan.write(CONTROL, control_word(arm=1))
    assert chan.arm
    phase = chan.carrier_phase
    run_channel(chan, 2, start=63)
    assert not chan.arm and chan.carrier_word == 20 and chan.code_word == 30
    assert chan.carrier_phase == phase + 10 + 20

    # a word written after arm clears it
    chan = restarted(interval=64, carrier=10)
    writes = [(10, CODE_WORD, 30), (11, CONTROL, control_word(arm=1)), (20, CARRIER_WORD, 40)]
    run_channel(chan, 100, writes=writes)
    assert chan.carrier_word == 10 and chan.code_word == 0 and not chan.arm


def test_restart():
    # a restart loads the shadow words and clears an earlier arm
    chan = restarted(interval=64, carrier=10)
    chan.write(CARRIER_WORD, 20)
    chan.write(CONTROL, control_word(arm=1))
    chan.write(CONTROL, control_word(enable=0))
    chan.write(CONTROL, control_word(enable=1))
    assert chan.carrier_word == 20 and not chan.arm

    # a disable while groups 1 to 3 close takes effect after the dump
    chan = restarted(interval=64)
    run_channel(chan, 65)
    chan.write(CONTROL, control_word(enable=0))
    assert chan.enable
    run_channel(chan, 10, start=65)
    assert not chan.enable and len(chan.dumps) == 1 and None not in chan.dumps[0].words

    # enabled again before that dump has completed: the channel restarts after it, so sample 67 is its sample 0
    chan = restarted(interval=64)
    run_channel(chan, 65)
    chan.write(CONTROL, control_word(enable=0))
    run_channel(chan, 1, start=65)
    chan.write(CONTROL, control_word(enable=1))
    run_channel(chan, 1, start=66)
    assert chan.enable and chan.local == 0 and chan.count == 0
    run_channel(chan, 70, start=67)
    assert [dump.sample for dump in chan.dumps] == [63, 130]


def test_epoch_dump():
    # chip 0 lasts two samples and every later chip one, so the code period ends with sample 1023
    chan = restarted(code=0xFFFF_FFFF, epoch_mode=1)
    run_channel(chan, 1030)
    assert [dump.sample for dump in chan.dumps] == [1023]
    assert chan.dumps[0].epoch_dump and chan.dumps[0].flags & 8
    assert chan.dumps[0].windows[0] == (0, 1023) and chan.dumps[0].windows[15] == (3, 1026)

    # no epoch dump within 64 samples of the previous dump
    chan = restarted(code=0xFFFF_FFFF, interval=1000)
    run_channel(chan, 1000)
    chan.write(CONTROL, control_word(epoch_mode=1))
    run_channel(chan, 1100, start=1000)
    assert [dump.sample for dump in chan.dumps] == [999, 2046]


def test_nominal_epoch():
    # at the reset code word the first code period ends with sample 37,499, where a PRN 12 signal that lags the
    # channel's code by the prompt's delay peaks at the prompt
    samples = 37_510
    carrier = stimulus.phase_word(-1700)
    signal_i, signal_q = stimulus.ranging(samples, 6 << stimulus.FRACTION_BITS, 12, carrier, stimulus.code_word(),
                                          8 * 5, stimulus.element_phases(3002))
    sample_i, sample_q = stimulus.quantize(signal_i, signal_q)
    chan = restarted(carrier=carrier, code=stimulus.code_word(), epoch_mode=1, prn=12, spacing=5, tap_shift=4)
    for time in range(samples):
        chan.step(time, int(sample_i[time, 0]) * 4, int(sample_q[time, 0]) * 4)
    assert [dump.sample for dump in chan.dumps] == [37_499] and chan.dumps[0].epoch_dump
    magnitude = [abs(tap_i) + abs(tap_q) for tap_i, tap_q in chan.dumps[0].words]
    far = (magnitude[0] + magnitude[1] + magnitude[15]) / 3
    assert magnitude.index(max(magnitude)) in (7, 8, 9) and magnitude[8] > 3 * far


def test_interval_change_below_count():
    chan = restarted(interval=100)
    run_channel(chan, 120, writes=[(80, DUMP_INTERVAL, 64)])
    assert [dump.sample for dump in chan.dumps] == [80]
    chan.write(DUMP_INTERVAL, 10)
    assert chan.interval == 64


def test_saturation_and_flags():
    # baseband 2,879 at a carrier phase of 45 degrees reaches the 28-bit limit within 65,535 samples
    chan = restarted(interval=65535, tap_shift=15)
    chan.carrier_phase = 8 << 26
    run_channel(chan, 65538, value=(2047, 2047))
    dump = chan.dumps[0]
    assert dump.saturated and dump.flags & 4
    assert dump.words[0] == (-4096, 0)

    chan = restarted(interval=64, tap_shift=0)
    run_channel(chan, 70, value=(2047, 0))
    assert chan.dumps[0].words[0] == (-32768, 0) and chan.dumps[0].saturated


def test_deformation():
    dump = channel.Dump(0, 0, False)
    dump.words = [(100, 0)] * 16
    dump.deformation(0x2000, 0x8000)
    assert not dump.delta_fail and not dump.ratio_fail

    # ratio: a tap equal to the prompt passes at 1.0, a larger one fails
    dump.words[3] = (101, 0)
    dump.deformation(0x2000, 0x8000)
    assert dump.ratio_fail and not dump.delta_fail

    # delta: difference 25 of prompt 100 is exactly at 0.25 and passes
    dump.words = [(100, 0)] * 16
    dump.words[5] = (75, 0)
    dump.deformation(0x2000, 0x8000)
    assert not dump.delta_fail
    dump.words[5] = (74, 0)
    dump.deformation(0x2000, 0x8000)
    assert dump.delta_fail

    # a zero prompt fails the ratio test for any other nonzero tap
    dump.words = [(0, 0)] * 16
    dump.deformation(0x2000, 0x8000)
    assert not dump.ratio_fail
    dump.words[0] = (0, -1)
    dump.deformation(0x2000, 0x8000)
    assert dump.ratio_fail


def test_channel_numbering():
    # channel 2 of partition 2 is global channel 8 at three channels a partition and 14 at six
    samples = 200
    zeros = np.zeros((samples, 8), dtype=np.int64)
    writes = [(0, sqm_model.channel_address(2, 2, DUMP_INTERVAL), 64)]
    for per_partition, number in ((3, 8), (6, 14)):
        result = sqm_model.run(zeros, zeros, writes, per_partition)
        assert len(result.records) == 4 * per_partition
        assert [n for n, records in enumerate(result.records) if records] == [number]
        assert [record.beats[0] >> 56 for record in result.records[number]] == [number] * 3

    # channel 5 exists only at six channels a partition
    writes = [(0, sqm_model.channel_address(3, 5, DUMP_INTERVAL), 64)]
    assert [record.global_channel for record in sqm_model.run(zeros, zeros, writes, 6).records[23]] == [23] * 3
    try:
        sqm_model.run(zeros, zeros, writes, 3)
    except ValueError:
        pass
    else:
        raise AssertionError("channel 5 accepted at three channels a partition")


def test_package_variants():
    # the package as each build reads it, with and without SQM24
    assert make_cases.package_channels([]) == 3
    assert make_cases.package_channels(["SQM24"]) == 6


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print("%d passed, 0 failed" % len(tests))
