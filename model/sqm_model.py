import numpy as np

import combiner
import covariance
from channel import TrackingChannel
from solver import solve

PARTITIONS = 4
BLOCK_SAMPLES = covariance.BLOCK_SAMPLES

# top registers
TOP_ID = 0x000
TOP_CONTROL = 0x004
TOP_LAMBDA = 0x008
TOP_DIAG_LOAD = 0x00C
TOP_STATUS = 0x010
TOP_READ_ONLY = {0x000, 0x014, 0x018, 0x01C, 0x040} | {0x020 + 4 * e for e in range(8)}

# a new weight set is first used between these sample offsets of the block after the closing one
SWITCH_FIRST = 16
SWITCH_LAST = 511


def channel_address(partition, channel, index):
    return ((partition + 1) << 12) | (channel << 8) | (index << 2)


class TopRegisters:
    def __init__(self):
        self.adapt_enable = True
        self.lam = 0xE000
        self.diag_load = 0x0010

    def write(self, offset, data):
        if offset == TOP_CONTROL:
            self.adapt_enable = bool(data & 1)
        elif offset == TOP_LAMBDA:
            self.lam = data & 0xFFFF
        elif offset == TOP_DIAG_LOAD:
            self.diag_load = data & 0xFFFF
        elif offset != TOP_STATUS and offset not in TOP_READ_ONLY:
            raise ValueError("unmapped top register 0x%03x" % offset)


class Update:
    def __init__(self, block, valid_count, lam, diag_load, weights):
        self.block = block
        self.valid_count = valid_count
        self.lam = lam
        self.diag_load = diag_load
        self.weights = weights


class Record:
    def __init__(self, partition, channel, global_channel, dump, exact):
        self.partition = partition
        self.channel = channel
        self.global_channel = global_channel
        self.dump = dump
        self.exact = exact
        self.beats = dump.beats(global_channel)


class Result:
    pass


def run(sample_i, sample_q, writes, channels_per_partition, switch_first=SWITCH_FIRST, switch_last=SWITCH_LAST):
    """Transaction model of the block.

    sample_i, sample_q: (n, 8) integer arrays of the accepted vectors, sample_time 0 to n-1.
    writes: (sample, address, data) tuples in the order they are made. A write with sample k takes effect after
    vector k-1 and before vector k.
    """
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    samples = len(sample_i)
    blocks = samples // BLOCK_SAMPLES
    writes = list(writes)
    for position in range(1, len(writes)):
        assert writes[position][0] >= writes[position - 1][0]

    # split register writes by page
    top_writes = []
    channel_writes = []
    for sample, address, data in writes:
        page = address >> 12
        if page == 0:
            top_writes.append((sample, address & 0xFFF, data))
        elif 1 <= page <= PARTITIONS:
            channel = (address >> 8) & 0xF
            index = (address >> 2) & 0x3F
            if address & 3 or channel >= channels_per_partition:
                raise ValueError("unmapped address 0x%04x" % address)
            channel_writes.append((sample, (page - 1) * channels_per_partition + channel, index, data))
        else:
            raise ValueError("unmapped address 0x%04x" % address)

    # covariance snapshots and updates
    result = Result()
    result.samples = samples
    result.snapshots = []
    result.blocks = []
    result.updates = []
    registers = TopRegisters()
    pending_top = list(top_writes)
    for block in range(blocks):
        first = block * BLOCK_SAMPLES
        closing = first + BLOCK_SAMPLES - 1
        result.snapshots.append(
            covariance.block_words(sample_i[first:closing + 1], sample_q[first:closing + 1]))
        while pending_top and pending_top[0][0] <= closing:
            registers.write(pending_top[0][1], pending_top[0][2])
            pending_top.pop(0)
        count = covariance.valid_count(block)
        started = registers.adapt_enable
        result.blocks.append((covariance.ring_slot(block), count, started))
        if started:
            snapshots = covariance.newest_first(result.snapshots, block)
            weights = solve(snapshots, count, registers.lam, registers.diag_load)
            result.updates.append(Update(block, count, registers.lam, registers.diag_load, weights))

    # nulled stream, the old and the new set for every vector
    result.nulled_old = np.zeros(samples, dtype=np.int64)
    result.nulled_new = np.zeros(samples, dtype=np.int64)
    result.pending = np.zeros(samples, dtype=bool)
    result.window = np.zeros(samples, dtype=bool)
    stream_i = np.zeros(samples, dtype=np.int64)
    stream_q = np.zeros(samples, dtype=np.int64)
    ambiguous = np.zeros(samples, dtype=bool)
    updates_by_block = {update.block: update for update in result.updates}
    in_use = combiner.UNIT_WEIGHTS
    for block in range((samples + BLOCK_SAMPLES - 1) // BLOCK_SAMPLES):
        first = block * BLOCK_SAMPLES
        last = min(first + BLOCK_SAMPLES, samples)
        old_i, old_q = combiner.nulled(in_use, sample_i[first:last], sample_q[first:last])
        result.nulled_old[first:last] = combiner.tdata(old_i, old_q)
        update = updates_by_block.get(block - 1)
        if update is None:
            result.nulled_new[first:last] = result.nulled_old[first:last]
            stream_i[first:last] = old_i
            stream_q[first:last] = old_q
            continue
        new_i, new_q = combiner.nulled(update.weights, sample_i[first:last], sample_q[first:last])
        result.nulled_new[first:last] = combiner.tdata(new_i, new_q)
        result.pending[first:last] = True
        offsets = np.arange(last - first)
        window = (offsets >= switch_first) & (offsets <= switch_last)
        result.window[first:last] = window
        ambiguous[first:last] = window & (result.nulled_old[first:last] != result.nulled_new[first:last])

        # the channels see the switch at the start of the window
        use_new = offsets >= switch_first
        stream_i[first:last] = np.where(use_new, new_i, old_i)
        stream_q[first:last] = np.where(use_new, new_q, old_q)
        in_use = update.weights
    result.stream_i = stream_i
    result.stream_q = stream_q

    # tracking channels
    total = PARTITIONS * channels_per_partition
    channels = [TrackingChannel() for _ in range(total)]
    position = 0
    values_i = stream_i.tolist()
    values_q = stream_q.tolist()
    for time in range(samples):
        while position < len(channel_writes) and channel_writes[position][0] <= time:
            _, number, index, data = channel_writes[position]
            channels[number].write(index, data)
            position += 1
        for channel in channels:
            if channel.enable:
                channel.step(time, values_i[time], values_q[time])
    while position < len(channel_writes):
        _, number, index, data = channel_writes[position]
        channels[number].write(index, data)
        position += 1
    result.channels = channels

    # records, exact when no sample of any tap window can differ with the switch point
    ambiguous_before = np.concatenate(([0], np.cumsum(ambiguous)))
    result.records = []
    for number, channel in enumerate(channels):
        partition, local = divmod(number, channels_per_partition)
        records = []
        for dump in channel.dumps:
            exact = all(ambiguous_before[last + 1] == ambiguous_before[first] for first, last in dump.windows)
            records.append(Record(partition, local, number, dump, exact))
        result.records.append(records)
    result.channels_per_partition = channels_per_partition
    result.switch_first = switch_first
    result.switch_last = switch_last
    return result
