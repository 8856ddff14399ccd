from collections import deque
from dataclasses import dataclass

from model.packets import (
    ADDRESS_BITS,
    Event,
    HISTORY_DEPTH,
    IDLE_CLOSE_CYCLES,
    KIND_BITS,
    KIND_DELTA16,
    KIND_DELTA32,
    KIND_FULL,
    KIND_HIT,
    KIND_SYNC,
    MARK_BIT,
    PAYLOAD_BITS,
    SYNC_INTERVAL,
    TIME_DELTA_BITS,
    event_packet,
    fits_signed,
    mask,
    split_event,
    sync_packet,
    to_signed,
)

# REGISTER INDEXES
REGISTER_CTRL = 0x00
REGISTER_STATUS = 0x01
REGISTER_EVENTS = 0x02
REGISTER_KEPT = 0x03
REGISTER_MATCH = 0x10
REGISTER_MASK = 0x14

PAIRS = 4


def match_register(pair, word):
    return REGISTER_MATCH + 8 * pair + word


def mask_register(pair, word):
    return REGISTER_MASK + 8 * pair + word


class MatchFilter:
    def __init__(self):
        self.match = [0] * PAIRS
        self.mask = [0] * PAIRS
        self.pair_enable = 0

    def keeps(self, event):
        enabled = [k for k in range(PAIRS) if (self.pair_enable >> k) & 1]
        if not enabled:
            return True
        return any(((event ^ self.match[k]) & self.mask[k]) == 0 for k in enabled)


class AddressCompressor:
    def __init__(self):
        self.clear()

    def clear(self):
        self.history = [None] * HISTORY_DEPTH
        self.write_index = 0
        self.previous = None

    def compress(self, address):
        if address in self.history:
            self.previous = address
            return KIND_HIT, self.history.index(address)

        # The delta is taken modulo the 48-bit address space, as a 48-bit
        # subtractor gives it, so an address near zero and one near the top
        # of the space are close.
        kind = KIND_FULL
        field = address
        if self.previous is not None:
            delta = to_signed(address - self.previous, ADDRESS_BITS)
            if fits_signed(delta, 16):
                kind = KIND_DELTA16
                field = delta
            elif fits_signed(delta, 32):
                kind = KIND_DELTA32
                field = delta

        self.history[self.write_index] = address
        self.write_index = (self.write_index + 1) % HISTORY_DEPTH
        self.previous = address
        return kind, field


class Packer:
    def __init__(self, output):
        self.output = output
        self.emitted = 0
        self.word = 0
        self.used = 0
        self.marked = False

    @property
    def holds_open_word(self):
        return self.used > 0

    def close(self):
        if self.used == 0:
            return
        word = self.word << (PAYLOAD_BITS - self.used)
        if self.marked:
            word |= 1 << MARK_BIT
        self.output(word)
        self.emitted += 1
        self.word = 0
        self.used = 0
        self.marked = False

    def add(self, packet):
        """Append a packet and return the indexes of its first and last word."""
        if packet.kind == KIND_SYNC:
            self.close()
            self.marked = True

        first_word = self.emitted
        value = packet.value
        length = packet.length
        while length:
            count = min(length, PAYLOAD_BITS - self.used)
            length -= count
            self.word = (self.word << count) | (value >> length)
            self.used += count
            value &= mask(length)
            if self.used == PAYLOAD_BITS:
                self.close()

        # never split a kind code
        if PAYLOAD_BITS - self.used < KIND_BITS:
            self.close()

        last_word = self.emitted if self.used else self.emitted - 1
        return first_word, last_word


@dataclass(frozen=True)
class KeptEvent:
    event: Event
    first_word: int
    last_word: int


class Port:
    def __init__(self, number):
        self.number = number
        self.kept = []
        self.words_written = 0
        self.time = 0
        self.reset()

    def reset(self):
        self.enabled = False
        self.filter = MatchFilter()
        self.compressor = AddressCompressor()
        self.fifo = deque()
        self.packer = Packer(self.push_word)
        self.packer.emitted = self.words_written
        self.restart_pending = False
        self.last_packet_time = None
        self.events_since_sync = 0
        self.idle_cycles = 0
        self.events_accepted = 0
        self.events_kept = 0

    def push_word(self, word):
        self.fifo.append(word)
        self.words_written += 1

    # REGISTERS
    def write_register(self, index, value):
        value &= mask(32)
        if index == REGISTER_CTRL:
            enable = bool(value & 1)
            if enable and not self.enabled:
                self.last_packet_time = None
                self.compressor.clear()
            if self.enabled and not enable:
                self.packer.close()
            self.enabled = enable
            self.filter.pair_enable = (value >> 4) & 0xF
            return

        offset = index - REGISTER_MATCH
        if 0 <= offset < 8 * PAIRS:
            pair = offset // 8
            word = offset % 8
            table = self.filter.match if word < 4 else self.filter.mask
            shift = 32 * (word % 4)
            table[pair] = (table[pair] & ~(mask(32) << shift)) | (value << shift)

    def read_register(self, index):
        if index == REGISTER_CTRL:
            return int(self.enabled) | (self.filter.pair_enable << 4)
        if index == REGISTER_STATUS:
            return int(self.enabled) | (int(self.packer.holds_open_word) << 1)
        if index == REGISTER_EVENTS:
            return self.events_accepted & mask(32)
        if index == REGISTER_KEPT:
            return self.events_kept & mask(32)
        offset = index - REGISTER_MATCH
        if 0 <= offset < 8 * PAIRS:
            pair = offset // 8
            word = offset % 8
            table = self.filter.match if word < 4 else self.filter.mask
            return (table[pair] >> (32 * (word % 4))) & mask(32)
        return 0

    # TIME AND IDLE
    def set_time(self, time):
        if time < self.time:
            self.restart_pending = True
        self.time = time

    def idle(self, cycles):
        self.idle_cycles += cycles
        if self.idle_cycles >= IDLE_CLOSE_CYCLES:
            self.packer.close()

    def flush(self):
        self.packer.close()

    # EVENT PATH
    def needs_sync(self):
        if self.last_packet_time is None or self.restart_pending:
            return True
        if self.events_since_sync >= SYNC_INTERVAL - 1:
            return True
        return self.time - self.last_packet_time > mask(TIME_DELTA_BITS)

    def accept(self, event):
        self.events_accepted += 1
        if not self.enabled or not self.filter.keeps(event):
            self.idle(1)
            return None
        self.events_kept += 1
        self.idle_cycles = 0

        if self.needs_sync():
            self.packer.add(sync_packet(self.time))
            self.compressor.clear()
            self.last_packet_time = self.time
            self.events_since_sync = 0
            self.restart_pending = False

        code, address, data = split_event(event)
        kind, field = self.compressor.compress(address)
        time_delta = self.time - self.last_packet_time
        packet = event_packet(kind, time_delta, code, field, data)
        first_word, last_word = self.packer.add(packet)
        self.last_packet_time = self.time
        self.events_since_sync += 1

        record = Event(self.number, kind, code, address, data, self.time)
        self.kept.append(KeptEvent(record, first_word, last_word))
        return record
