"""Reference model of cistus-FLC: run encoding, sort keys and packet headers."""

from dataclasses import dataclass, field

COUNT_BITS = 40
COUNT_MASK = (1 << COUNT_BITS) - 1
HALF_KEY_SPACE = 1 << (COUNT_BITS - 1)
LENGTH_LIMIT = 8191

TYPE_EPOCH = 0
TYPE_FAIL = 1
TYPE_MASKED = 2

STAGING_DEPTH = 3
FIFO_DEPTH = 128


def key_before(a, b):
    """True when key a comes before key b as a serial number."""
    return a != b and ((b - a) & COUNT_MASK) < HALF_KEY_SPACE


def key_before_or_equal(a, b):
    return a == b or key_before(a, b)


def with_parity(word, invert=False):
    """Set bit 31 so that the word has an odd number of ones."""
    word &= 0x7FFF_FFFF
    ones = bin(word).count("1")
    parity = 0 if ones % 2 == 1 else 1
    if invert:
        parity ^= 1
    return (parity << 31) | word


def parity_ok(word):
    return bin(word & 0xFFFF_FFFF).count("1") % 2 == 1


def data_word(start, length, unmasked, invert=False):
    record_type = TYPE_FAIL if unmasked else TYPE_MASKED
    word = (record_type << 29) | ((start & 0xFFFF) << 13) | (length & 0x1FFF)
    return with_parity(word, invert)


def epoch_word(epoch, invert=False):
    return with_parity(epoch & 0xFF_FFFF, invert)


@dataclass
class Record:
    channel: int
    word: int
    epoch: int
    key: int
    written: int
    start: int = 0
    is_data: bool = True

    def packed(self):
        return (self.channel << 32) | self.word


@dataclass
class Cycle:
    """One clock cycle of slice (or top) inputs."""

    valid: bool = False
    count: int = 0
    fail: int = 0
    mask: int = 0
    flush: bool = False
    enable: int = 0xFFFF_FFFF
    inject: int = 0


@dataclass
class ChannelState:
    open: bool = False
    start: int = 0
    length: int = 0
    unmasked: bool = False
    owes_epoch: bool = True
    epoch: int = 0
    flush_pending: bool = False
    armed: bool = False
    stored: int = 0
    reserved: bool = False
    run_dropped: bool = False


class Encoder:
    """Run encoders of a set of channels.

    With a capacity, nothing drains and a channel holds at most that many
    records, so losses follow the storage and drop rules. Without one, nothing
    is lost.
    """

    def __init__(self, channels=8, capacity=None):
        self.channels = channels
        self.capacity = capacity
        self.state = [ChannelState() for _ in range(channels)]
        self.records = [[] for _ in range(channels)]
        self.losses = [[] for _ in range(channels)]
        self.cycle = 0

    def _free(self, state):
        if self.capacity is None:
            return 1 << 30
        return self.capacity - state.stored - (1 if state.reserved else 0)

    def _store(self, channel, word_of, epoch, key, start, is_data, reserved):
        state = self.state[channel]
        if not reserved and self._free(state) < 1:
            self.losses[channel].append(self.cycle)
            state.owes_epoch = True
            return
        if reserved:
            state.reserved = False
        word = word_of(state.armed)
        state.armed = False
        state.stored += 1
        self.records[channel].append(
            Record(channel, word, epoch, key, self.cycle, start, is_data))

    def _close(self, channel):
        state = self.state[channel]
        state.open = False
        if state.run_dropped:
            state.run_dropped = False
            self.losses[channel].append(self.cycle)
            state.owes_epoch = True
            return
        start, length, unmasked = state.start, state.length, state.unmasked
        epoch = start >> 16
        self._store(channel, lambda invert: data_word(start, length, unmasked, invert),
                    epoch, start, start, True, state.reserved)

    def _open(self, channel, count, masked):
        state = self.state[channel]
        state.open = True
        state.start = count
        state.length = 1
        state.unmasked = not masked
        epoch = count >> 16
        if state.owes_epoch or epoch != state.epoch:
            if self._free(state) < 2:
                self.losses[channel].append(self.cycle)
                state.owes_epoch = True
                state.run_dropped = True
                return
            state.epoch = epoch
            state.owes_epoch = False
            self._store(channel, lambda invert: epoch_word(epoch, invert),
                        epoch, epoch << 16, count, False, False)
            if self.capacity is not None:
                state.reserved = True

    def step(self, cycle):
        count = cycle.count & COUNT_MASK
        for channel in range(self.channels):
            state = self.state[channel]
            enabled = (cycle.enable >> channel) & 1
            fails = cycle.valid and enabled and (cycle.fail >> channel) & 1
            passes = cycle.valid and not fails
            masked = bool((cycle.mask >> channel) & 1)
            flush = cycle.flush or state.flush_pending
            state.flush_pending = False
            started = False

            if state.open:
                if fails:
                    state.length += 1
                    if not masked:
                        state.unmasked = True
                    if state.length == LENGTH_LIMIT:
                        self._close(channel)
                elif passes:
                    self._close(channel)
            elif fails:
                self._open(channel, count, masked)
                started = True

            if flush:
                if started:
                    state.flush_pending = True
                elif state.open:
                    self._close(channel)

            if (cycle.inject >> channel) & 1:
                state.armed = True
        self.cycle += 1

    def run(self, cycles):
        for cycle in cycles:
            self.step(cycle)
        return self.records


def encode(cycles, channels=8, capacity=None):
    """Records of each channel, in the order its encoder writes them."""
    encoder = Encoder(channels, capacity)
    encoder.run(cycles)
    return encoder.records, encoder.losses


def packet_headers(record_count, packet_length, final_flush=True):
    """Header fields (start, end, sequence, beat index) of each beat in order.

    Packets close after packet_length records (0 and 1 mean one), and the
    final flush closes the last partial packet. Idle closing is off.
    """
    length = max(1, packet_length)
    beats = []
    sequence = 0
    index = 0
    for number in range(record_count):
        last = number == record_count - 1
        start = index == 0
        end = index + 1 >= length or (final_flush and last)
        if last and not end:
            break
        beats.append((start, end, sequence, index))
        index += 1
        if end:
            sequence = (sequence + 1) & 0xFFFF
            index = 0
    return beats


def merge_order(records_by_channel):
    """One order in which a merge with all heads filled would deliver records.

    Records are taken in key order with ties to the lower channel, and each
    channel keeps its own order. Useful for reading the fixed cases.
    """
    heads = [0] * len(records_by_channel)
    order = []
    while True:
        candidates = [c for c, records in enumerate(records_by_channel)
                      if heads[c] < len(records)]
        if not candidates:
            return order
        keys = {c: records_by_channel[c][heads[c]].key for c in candidates}
        winner = None
        for c in candidates:
            if all(key_before_or_equal(keys[c], keys[other]) for other in candidates):
                winner = c
                break
        if winner is None:
            winner = candidates[0]
        order.append(records_by_channel[winner][heads[winner]])
        heads[winner] += 1
