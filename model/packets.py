from dataclasses import dataclass

# KINDS
KIND_PAD = 0
KIND_SYNC = 1
KIND_HIT = 2
KIND_DELTA16 = 3
KIND_DELTA32 = 4
KIND_FULL = 5
KIND_RESERVED = 6
KIND_GAP = 7

KIND_NAMES = {
    KIND_PAD: "pad",
    KIND_SYNC: "sync",
    KIND_HIT: "hit",
    KIND_DELTA16: "delta16",
    KIND_DELTA32: "delta32",
    KIND_FULL: "full",
    KIND_RESERVED: "reserved",
    KIND_GAP: "gap",
}

EVENT_KINDS = (KIND_HIT, KIND_DELTA16, KIND_DELTA32, KIND_FULL)

# FIELD WIDTHS
KIND_BITS = 3
TIME_BITS = 56
TIME_DELTA_BITS = 8
CODE_BITS = 16
ADDRESS_BITS = 48
DATA_BITS = 64
HISTORY_DEPTH = 8

FIELD_BITS = {
    KIND_HIT: 3,
    KIND_DELTA16: 16,
    KIND_DELTA32: 32,
    KIND_FULL: ADDRESS_BITS,
}

SYNC_BITS = KIND_BITS + TIME_BITS
EVENT_FIXED_BITS = KIND_BITS + TIME_DELTA_BITS + CODE_BITS + DATA_BITS

PACKET_BITS = {KIND_SYNC: SYNC_BITS}
for kind, width in FIELD_BITS.items():
    PACKET_BITS[kind] = EVENT_FIXED_BITS + width

# WORDS
WORD_BITS = 120
MARK_BIT = 119
PAYLOAD_BITS = 119
TAG_BITS = 8
SEQUENCE_BITS = 5
SEQUENCE_MODULUS = 1 << SEQUENCE_BITS
BUFFER_WORD_BITS = 128

# TIMING RULES
SYNC_INTERVAL = 256
IDLE_CLOSE_CYCLES = 32


def mask(width):
    return (1 << width) - 1


def split_event(event):
    code = (event >> 112) & mask(CODE_BITS)
    address = (event >> 64) & mask(ADDRESS_BITS)
    data = event & mask(DATA_BITS)
    return code, address, data


def join_event(code, address, data):
    return (code << 112) | (address << 64) | data


def to_signed(value, width):
    value &= mask(width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


@dataclass(frozen=True)
class Packet:
    kind: int
    value: int
    length: int


def sync_packet(time):
    value = (KIND_SYNC << TIME_BITS) | (time & mask(TIME_BITS))
    return Packet(KIND_SYNC, value, SYNC_BITS)


def event_packet(kind, time_delta, code, field, data):
    width = FIELD_BITS[kind]
    value = kind
    value = (value << TIME_DELTA_BITS) | (time_delta & mask(TIME_DELTA_BITS))
    value = (value << CODE_BITS) | (code & mask(CODE_BITS))
    value = (value << width) | (field & mask(width))
    value = (value << DATA_BITS) | (data & mask(DATA_BITS))
    return Packet(kind, value, PACKET_BITS[kind])


def parse_event_packet(kind, value):
    """Return (time_delta, code, field, data) of an event packet value."""
    width = FIELD_BITS[kind]
    data = value & mask(DATA_BITS)
    value >>= DATA_BITS
    field = value & mask(width)
    value >>= width
    code = value & mask(CODE_BITS)
    value >>= CODE_BITS
    time_delta = value & mask(TIME_DELTA_BITS)
    return time_delta, code, field, data


@dataclass(frozen=True)
class Event:
    """A kept event as it must come out of the decoder."""

    port: int
    kind: int
    code: int
    address: int
    data: int
    time: int

    @property
    def value(self):
        return join_event(self.code, self.address, self.data)
