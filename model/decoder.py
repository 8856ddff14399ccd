from model.packets import (
    ADDRESS_BITS,
    Event,
    FIELD_BITS,
    HISTORY_DEPTH,
    KIND_BITS,
    KIND_DELTA16,
    KIND_DELTA32,
    KIND_GAP,
    KIND_HIT,
    KIND_NAMES,
    KIND_PAD,
    KIND_SYNC,
    MARK_BIT,
    PACKET_BITS,
    PAYLOAD_BITS,
    SEQUENCE_MODULUS,
    TIME_BITS,
    mask,
    parse_event_packet,
    to_signed,
)
from model.top import PORTS, split_beat, split_buffer_word


class DecodeError(Exception):
    pass


class SourceState:
    def __init__(self):
        self.expected_sequence = None
        self.skipping = True
        self.partial_kind = None
        self.partial_value = 0
        self.partial_length = 0
        self.history = [None] * HISTORY_DEPTH
        self.write_index = 0
        self.previous = None
        self.time = None
        self.after_sync = False

    def clear_partial(self):
        self.partial_kind = None
        self.partial_value = 0
        self.partial_length = 0


class Decoder:
    def __init__(self):
        self.sources = [SourceState() for _ in range(PORTS)]
        self.events = [[] for _ in range(PORTS)]
        self.errors = []
        self.padding_words = 0
        self.gap_words = 0
        self.skipped_words = 0
        self.discarded_packets = 0
        self.sequence_breaks = 0

    def feed_words(self, words):
        for word in words:
            self.feed(word)
        return self

    def feed_beats(self, beats):
        for beat in beats:
            self.feed_words(split_beat(beat))
        return self

    def check(self):
        if self.errors:
            source, message = self.errors[0]
            raise DecodeError(f"source {source}: {message} ({len(self.errors)} errors)")
        return self

    # RECOVERY
    def error(self, source, message):
        self.errors.append((source, message))
        self.lose_position(self.sources[source])

    def lose_position(self, state):
        if state.partial_length:
            self.discarded_packets += 1
        state.clear_partial()
        state.skipping = True

    # WORD LEVEL
    def feed(self, value):
        source, sequence, word = split_buffer_word(value)
        marked = (word >> MARK_BIT) & 1
        payload = word & mask(PAYLOAD_BITS)
        leading_kind = payload >> (PAYLOAD_BITS - KIND_BITS)

        # whole-word markers
        if marked and leading_kind == KIND_PAD:
            self.padding_words += 1
            if payload:
                self.error(source, "padding word carries data")
            return
        if marked and leading_kind == KIND_GAP:
            self.gap_words += 1
            for state in self.sources:
                self.lose_position(state)
                state.expected_sequence = None
            return

        # sequence check
        state = self.sources[source]
        if state.expected_sequence is not None and sequence != state.expected_sequence:
            self.sequence_breaks += 1
            self.lose_position(state)
        state.expected_sequence = (sequence + 1) % SEQUENCE_MODULUS

        if marked:
            if state.partial_length:
                self.discarded_packets += 1
            state.clear_partial()
            state.skipping = False
            if leading_kind != KIND_SYNC:
                self.error(source, f"marked word starts with kind {leading_kind}")
                return
        elif state.skipping:
            self.skipped_words += 1
            return

        self.decode_payload(source, state, payload, marked)

    def decode_payload(self, source, state, payload, marked):
        remaining = PAYLOAD_BITS

        # continuation of a packet from the previous word
        if state.partial_length:
            length = PACKET_BITS[state.partial_kind]
            count = min(length - state.partial_length, remaining)
            remaining -= count
            state.partial_value = (state.partial_value << count) | ((payload >> remaining) & mask(count))
            state.partial_length += count
            if state.partial_length < length:
                return
            kind = state.partial_kind
            value = state.partial_value
            state.clear_partial()
            if not self.finish_packet(source, state, kind, value):
                return

        # packets starting in this word
        while remaining >= KIND_BITS:
            kind = (payload >> (remaining - KIND_BITS)) & mask(KIND_BITS)
            if kind == KIND_PAD:
                if payload & mask(remaining):
                    self.error(source, "data after kind 0")
                return
            if kind not in PACKET_BITS:
                self.error(source, f"{KIND_NAMES[kind]} kind inside a word")
                return
            if kind == KIND_SYNC and not (marked and remaining == PAYLOAD_BITS):
                self.error(source, "sync not at the start of a marked word")
                return

            length = PACKET_BITS[kind]
            count = min(length, remaining)
            remaining -= count
            value = (payload >> remaining) & mask(count)
            if count < length:
                state.partial_kind = kind
                state.partial_value = value
                state.partial_length = count
                return
            if not self.finish_packet(source, state, kind, value):
                return

        # fewer than three bits left
        if payload & mask(remaining):
            self.error(source, "data in the bits after the last packet")

    # PACKET LEVEL
    def finish_packet(self, source, state, kind, value):
        if kind == KIND_SYNC:
            state.time = value & mask(TIME_BITS)
            state.history = [None] * HISTORY_DEPTH
            state.write_index = 0
            state.previous = None
            state.after_sync = True
            return True

        time_delta, code, field, data = parse_event_packet(kind, value)
        if state.after_sync and time_delta:
            self.error(source, "event after a sync has a nonzero time delta")
            return False

        if kind == KIND_HIT:
            address = state.history[field]
            if address is None:
                self.error(source, f"hit on empty history entry {field}")
                return False
        elif kind in (KIND_DELTA16, KIND_DELTA32):
            if state.previous is None:
                self.error(source, "delta without a previous address")
                return False
            delta = to_signed(field, FIELD_BITS[kind])
            address = (state.previous + delta) & mask(ADDRESS_BITS)
        else:
            address = field

        if kind != KIND_HIT:
            state.history[state.write_index] = address
            state.write_index = (state.write_index + 1) % HISTORY_DEPTH
        state.previous = address
        state.time = (state.time + time_delta) & mask(TIME_BITS)
        state.after_sync = False
        self.events[source].append(Event(source, kind, code, address, data, state.time))
        return True


def decode_words(words):
    return Decoder().feed_words(words)


def first_difference(expected, actual):
    """Describe the first mismatch of two event lists, or return None."""
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            return f"event {index}: expected {want}, decoded {got}"
    if len(expected) != len(actual):
        return f"expected {len(expected)} events, decoded {len(actual)}"
    return None
