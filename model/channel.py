import math

from ca_code import CHIPS, CODES

MASK32 = 0xFFFFFFFF
TAPS = 16
GROUPS = 4
DELAY_DEPTH = 128
DELAY_MASK = (1 << DELAY_DEPTH) - 1
ACCUMULATOR_BITS = 28
TAP_WORD_BITS = 16
MINIMUM_INTERVAL = 64

# register indices
CARRIER_WORD = 0
CODE_WORD = 1
CONTROL = 2
DUMP_INTERVAL = 3
DELTA_THRESHOLD = 4
RATIO_THRESHOLD = 5
STATUS = 6
HISTORY_INDEX = 7
HISTORY_DATA = 8
REGISTERS = 9

# reset values
CARRIER_WORD_RESET = 0
CODE_WORD_RESET = 0x06FB_D274
CONTROL_RESET = 0x0505_0001
DUMP_INTERVAL_RESET = 37500
DELTA_THRESHOLD_RESET = 0x2000
RATIO_THRESHOLD_RESET = 0x8000


def round_half_up(value):
    return math.floor(value + 0.5)


CARRIER_TABLE = [
    (round_half_up(127 * math.cos(2 * math.pi * k / 64)), round_half_up(127 * math.sin(2 * math.pi * k / 64)))
    for k in range(64)
]


def saturate(value, bits):
    limit = 1 << (bits - 1)
    if value >= limit:
        return limit - 1, True
    if value < -limit:
        return -limit, True
    return value, False


def tap_word(tap_i, tap_q):
    return ((tap_q & 0xFFFF) << 16) | (tap_i & 0xFFFF)


def control_word(enable=1, arm=0, epoch_mode=0, prn=1, spacing=5, tap_shift=5):
    return enable | (arm << 1) | (epoch_mode << 2) | ((prn - 1) << 8) | (spacing << 16) | (tap_shift << 24)


class Dump:
    def __init__(self, sample, sequence, epoch_dump):
        self.sample = sample
        self.sequence = sequence
        self.epoch_dump = epoch_dump
        self.words = [None] * TAPS
        self.windows = [None] * TAPS
        self.saturated = False
        self.delta_fail = False
        self.ratio_fail = False

    def deformation(self, delta_threshold, ratio_threshold):
        magnitude = [abs(tap_i) + abs(tap_q) for tap_i, tap_q in self.words]
        prompt = magnitude[8]
        self.delta_fail = any(
            abs(magnitude[8 - k] - magnitude[8 + k]) * 32768 > delta_threshold * prompt for k in range(1, 8)
        )
        self.ratio_fail = any(magnitude[j] * 32768 > ratio_threshold * prompt for j in range(TAPS) if j != 8)

    @property
    def flags(self):
        return int(self.delta_fail) | int(self.ratio_fail) << 1 | int(self.saturated) << 2 | int(self.epoch_dump) << 3

    def beats(self, global_channel):
        header = (global_channel << 56) | (self.flags << 48) | (self.sequence << 32) | (self.sample & MASK32)
        beats = [header]
        for k in range(TAPS // 2):
            low = tap_word(*self.words[2 * k])
            high = tap_word(*self.words[2 * k + 1])
            beats.append((high << 32) | low)
        return beats


class TrackingChannel:
    def __init__(self):
        self.carrier_shadow = CARRIER_WORD_RESET
        self.code_shadow = CODE_WORD_RESET
        self.enable = False
        self.arm = False
        self.interval = DUMP_INTERVAL_RESET
        self.delta_threshold = DELTA_THRESHOLD_RESET
        self.ratio_threshold = RATIO_THRESHOLD_RESET
        self.history_index = 0
        self.sequence = 0
        self.dumps = []
        self.loads = []
        self.closing = None
        self.stopping = False
        self.enable_after_stop = False
        self.restart_due = False
        self.write(CONTROL, CONTROL_RESET)

    def restart(self):
        self.carrier_word = self.carrier_shadow
        self.code_word = self.code_shadow
        self.carrier_phase = 0
        self.code_phase = 0
        self.chip = 0
        self.epoch = False
        self.delay = 0
        self.accumulator_i = [0] * TAPS
        self.accumulator_q = [0] * TAPS
        self.clipped = [False] * TAPS
        self.window_first = [None] * TAPS
        self.count = 0
        self.local = 0
        self.closing = None

    def write(self, index, data):
        if index == CARRIER_WORD:
            self.carrier_shadow = data & MASK32
            self.arm = False
        elif index == CODE_WORD:
            self.code_shadow = data & MASK32
            self.arm = False
        elif index == CONTROL:
            spacing = (data >> 16) & 0xF
            if spacing > 8:
                raise ValueError("spacing above 8 is not defined")
            self.epoch_mode = bool((data >> 2) & 1)
            self.prn = (data >> 8) & 0x1F
            self.spacing = max(spacing, 1)
            self.tap_shift = (data >> 24) & 0xF
            enable = bool(data & 1)
            if self.stopping:
                # the stop still waits for the dump, and the last enable written decides the restart after it
                self.enable_after_stop = enable
            elif enable and not self.enable:
                # the restart loads the shadow words, which uses up an earlier arm
                self.enable = True
                self.arm = False
                self.restart()
            elif self.enable and not enable:
                if self.closing is None:
                    self.enable = False
                else:
                    self.stopping = True
            if data & 2:
                self.arm = True
        elif index == DUMP_INTERVAL:
            self.interval = max(data & 0xFFFF, MINIMUM_INTERVAL)
        elif index == DELTA_THRESHOLD:
            self.delta_threshold = data & 0xFFFF
        elif index == RATIO_THRESHOLD:
            self.ratio_threshold = data & 0xFFFF
        elif index == HISTORY_INDEX:
            self.history_index = data & 0xFF
        elif index not in (STATUS, HISTORY_DATA):
            raise ValueError("unmapped channel register %d" % index)

    def step(self, time, sample_i, sample_q):
        if not self.enable:
            return

        # carrier wipe-off
        cosine, sine = CARRIER_TABLE[self.carrier_phase >> 26]
        baseband_i = (sample_i * cosine + sample_q * sine + 64) >> 7
        baseband_q = (sample_q * cosine - sample_i * sine + 64) >> 7

        # code and delay line, newest chip in bit 0; the epoch dump takes the last sample of the code period
        total = self.code_phase + self.code_word
        epoch = self.chip == CHIPS - 1 and total > MASK32
        self.delay = ((self.delay << 1) | CODES[self.prn][self.chip]) & DELAY_MASK

        # group g starts g samples after a restart, so that every window has the same length
        for tap in range(TAPS):
            if self.local < tap // 4:
                continue
            if self.window_first[tap] is None:
                self.window_first[tap] = time
            if (self.delay >> (tap * self.spacing)) & 1:
                step_i = -baseband_i
                step_q = -baseband_q
            else:
                step_i = baseband_i
                step_q = baseband_q
            self.accumulator_i[tap], clipped_i = saturate(self.accumulator_i[tap] + step_i, ACCUMULATOR_BITS)
            self.accumulator_q[tap], clipped_q = saturate(self.accumulator_q[tap] + step_q, ACCUMULATOR_BITS)
            if clipped_i or clipped_q:
                self.clipped[tap] = True

        # dump decision
        self.count += 1
        if self.epoch_mode:
            trigger = epoch and self.count >= MINIMUM_INTERVAL
        else:
            trigger = self.count >= self.interval
        if trigger:
            if self.closing is not None:
                raise ValueError("dump at sample %d while the previous dump still closes" % time)
            self.count = 0
            self.closing = Dump(time, self.sequence, self.epoch_mode)
            self.closing_group = 0
            self.sequence = (self.sequence + 1) & 0xFFFF
        if self.closing is not None:
            self.close_group(time)

        # nco updates with the words active at this sample
        self.carrier_phase = (self.carrier_phase + self.carrier_word) & MASK32
        self.code_phase = total & MASK32
        self.epoch = False
        if total > MASK32:
            self.chip += 1
            if self.chip == CHIPS:
                self.chip = 0
                self.epoch = True

        # armed pair takes effect from the next sample
        if trigger and self.arm:
            self.carrier_word = self.carrier_shadow
            self.code_word = self.code_shadow
            self.arm = False
            self.loads.append((time, self.carrier_word, self.code_word))
        self.local += 1

        # enabled again while a dump finished before the stop, so the channel restarts before the next sample
        if self.restart_due:
            self.restart_due = False
            self.enable_after_stop = False
            self.enable = True
            self.arm = False
            self.restart()

    def close_group(self, time):
        dump = self.closing
        group = self.closing_group
        for tap in range(4 * group, 4 * group + 4):
            tap_i, clipped_i = saturate(self.accumulator_i[tap] >> self.tap_shift, TAP_WORD_BITS)
            tap_q, clipped_q = saturate(self.accumulator_q[tap] >> self.tap_shift, TAP_WORD_BITS)
            dump.words[tap] = (tap_i, tap_q)
            dump.windows[tap] = (self.window_first[tap], time)
            if clipped_i or clipped_q or self.clipped[tap]:
                dump.saturated = True
            self.accumulator_i[tap] = 0
            self.accumulator_q[tap] = 0
            self.clipped[tap] = False
            self.window_first[tap] = None

        self.closing_group += 1
        if self.closing_group == GROUPS:
            dump.deformation(self.delta_threshold, self.ratio_threshold)
            self.dumps.append(dump)
            self.closing = None
            if self.stopping:
                self.stopping = False
                self.enable = False
                self.restart_due = self.enable_after_stop
