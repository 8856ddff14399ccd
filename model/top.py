from model.packets import (
    KIND_BITS,
    KIND_GAP,
    KIND_PAD,
    MARK_BIT,
    PAYLOAD_BITS,
    SEQUENCE_BITS,
    SEQUENCE_MODULUS,
    WORD_BITS,
    mask,
)
from model.port import Port

PORTS = 8
LANES = 4
BUFFER_WORDS = 2048
BUFFER_LINES = BUFFER_WORDS // LANES
WRAP_DISTANCE = BUFFER_LINES - 1
GAP_LINE_THRESHOLD = 8
LOST_LINES_LIMIT = 0xFFFF

# GAP LINE RULES
# skipped: a gap line once 8 lines were skipped since the last gap line
# source: a gap line only ahead of a line with a real word of a source that
# has 8 lines skipped since its own last drained word or the last gap line
GAP_RULE_SKIPPED = "skipped"
GAP_RULE_SOURCE = "source"
GAP_RULES = (GAP_RULE_SKIPPED, GAP_RULE_SOURCE)

PADDING_WORD = 1 << MARK_BIT
GAP_WORD = (1 << MARK_BIT) | (KIND_GAP << (PAYLOAD_BITS - KIND_BITS))

# TOP REGISTERS
ADDRESS_CTRL = 0x000
ADDRESS_FLUSH = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_CLEAR = 0x00C
ADDRESS_WRITE_POINTER = 0x010
ADDRESS_DRAIN_POINTER = 0x014
ADDRESS_LEVEL = 0x018
ADDRESS_LOST_LINES = 0x01C
ADDRESS_ID = 0x028
ADDRESS_PORT_BASE = 0x100
ID_VALUE = 0x74726201

CTRL_CAPTURE = 1 << 0
CTRL_WRAP = 1 << 1
CTRL_DRAIN = 1 << 2


def port_register_address(port, index):
    return ADDRESS_PORT_BASE + 0x100 * port + 4 * index


def make_tag(source, sequence):
    return (source << SEQUENCE_BITS) | (sequence % SEQUENCE_MODULUS)


def buffer_word(tag, word):
    return (tag << WORD_BITS) | (word & mask(WORD_BITS))


def split_buffer_word(value):
    tag = value >> WORD_BITS
    return tag >> SEQUENCE_BITS, tag & mask(SEQUENCE_BITS), value & mask(WORD_BITS)


def is_marker(word):
    """Padding and gap words, which the decoder drops before the sequence check."""
    kind = (word >> (PAYLOAD_BITS - KIND_BITS)) & mask(KIND_BITS)
    return bool((word >> MARK_BIT) & 1) and kind in (KIND_PAD, KIND_GAP)


def line_sources(line):
    sources = set()
    for value in line:
        source, _, word = split_buffer_word(value)
        if not is_marker(word):
            sources.add(source)
    return sources


def split_beat(beat):
    return [beat & mask(128), beat >> 128]


def join_beats(words):
    return [words[i] | (words[i + 1] << 128) for i in range(0, len(words), 2)]


class TraceBuffer:
    def __init__(self, wrap=False, gap_rule=GAP_RULE_SKIPPED):
        if gap_rule not in GAP_RULES:
            raise ValueError(f"unknown gap rule {gap_rule!r}")
        self.memory = [0] * BUFFER_WORDS
        self.wrap = wrap
        self.gap_rule = gap_rule
        self.write_pointer = 0
        self.drain_line = 0
        self.lost = False
        self.lost_lines = 0
        self.skipped_since_gap = 0
        self.skipped_by_source = [0] * PORTS

    @property
    def level(self):
        return self.write_pointer - LANES * self.drain_line

    def can_write(self):
        return self.wrap or self.level < BUFFER_WORDS

    def write(self, value):
        if not self.can_write():
            return False

        # keep the drain's next line an odd distance behind the writer
        line = self.write_pointer // LANES
        if self.wrap and line - self.drain_line > WRAP_DISTANCE:
            self.skip(line - WRAP_DISTANCE - self.drain_line)

        self.memory[self.write_pointer % BUFFER_WORDS] = value
        self.write_pointer += 1
        return True

    def skip(self, lines):
        self.drain_line += lines
        self.skipped_since_gap += lines
        for source in range(PORTS):
            self.skipped_by_source[source] = min(self.skipped_by_source[source] + lines, GAP_LINE_THRESHOLD)
        self.lost_lines = min(self.lost_lines + lines, LOST_LINES_LIMIT)
        self.lost = True

    def pad_open_line(self):
        while self.write_pointer % LANES:
            self.write(buffer_word(0, PADDING_WORD))

    def line_ready(self):
        return self.drain_line < self.write_pointer // LANES

    def read_line(self):
        if not self.line_ready():
            return None

        base = (self.drain_line % BUFFER_LINES) * LANES
        line = self.memory[base:base + LANES]
        if self.gap_due(line):
            self.skipped_since_gap = 0
            self.skipped_by_source = [0] * PORTS
            return [buffer_word(0, GAP_WORD)] * LANES

        self.drain_line += 1
        for source in line_sources(line):
            self.skipped_by_source[source] = 0
        return line

    def gap_due(self, line):
        if self.gap_rule == GAP_RULE_SOURCE:
            return any(self.skipped_by_source[source] >= GAP_LINE_THRESHOLD for source in line_sources(line))
        return self.skipped_since_gap >= GAP_LINE_THRESHOLD


class TraceTop:
    """Transaction-level top: tags, buffer order and drain, no cycle timing."""

    def __init__(self, gap_rule=GAP_RULE_SKIPPED):
        self.ports = [Port(n) for n in range(PORTS)]
        self.sequence = [0] * PORTS
        self.buffer = TraceBuffer(gap_rule=gap_rule)
        self.capture = False
        self.drain_enable = False
        self.next_port = 0
        self.flush_done = False

    # REGISTERS
    def write(self, address, data):
        if address == ADDRESS_CTRL:
            self.capture = bool(data & CTRL_CAPTURE)
            self.buffer.wrap = bool(data & CTRL_WRAP)
            self.drain_enable = bool(data & CTRL_DRAIN)
        elif address == ADDRESS_FLUSH and data & 1:
            self.flush()
        elif address == ADDRESS_CLEAR and data & 1:
            self.buffer.lost = False
            self.buffer.lost_lines = 0
        elif ADDRESS_PORT_BASE <= address < ADDRESS_PORT_BASE + 0x100 * PORTS:
            port = (address - ADDRESS_PORT_BASE) >> 8
            self.ports[port].write_register((address & 0xFF) >> 2, data)

    def read(self, address):
        buffer = self.buffer
        if address == ADDRESS_CTRL:
            return int(self.capture) | (int(buffer.wrap) << 1) | (int(self.drain_enable) << 2)
        if address == ADDRESS_STATUS:
            full = buffer.level >= BUFFER_WORDS
            empty = buffer.level == 0
            return (int(self.flush_done) << 1) | (int(buffer.lost) << 2) | (int(full) << 3) | (int(empty) << 4)
        if address == ADDRESS_WRITE_POINTER:
            return buffer.write_pointer & mask(12)
        if address == ADDRESS_DRAIN_POINTER:
            return buffer.drain_line & mask(10)
        if address == ADDRESS_LEVEL:
            return buffer.level & mask(12)
        if address == ADDRESS_LOST_LINES:
            return buffer.lost_lines
        if address == ADDRESS_ID:
            return ID_VALUE
        if ADDRESS_PORT_BASE <= address < ADDRESS_PORT_BASE + 0x100 * PORTS:
            port = (address - ADDRESS_PORT_BASE) >> 8
            return self.ports[port].read_register((address & 0xFF) >> 2)
        return 0

    # WRITE SIDE
    def write_word(self, port, word):
        tag = make_tag(port, self.sequence[port])
        self.buffer.write(buffer_word(tag, word))
        self.sequence[port] = (self.sequence[port] + 1) % SEQUENCE_MODULUS

    def empty_pop(self, port):
        """A granted pop that found the port's FIFO realigned by a reset."""
        tag = make_tag(port, self.sequence[port])
        self.buffer.write(buffer_word(tag, PADDING_WORD))

    def arbitrate(self):
        if not self.capture:
            return 0

        granted = 0
        start = self.next_port
        for offset in range(PORTS):
            port = (start + offset) % PORTS
            fifo = self.ports[port].fifo
            if granted == LANES or not self.buffer.can_write():
                break
            if fifo:
                self.write_word(port, fifo.popleft())
                granted += 1
                self.next_port = (port + 1) % PORTS
        return granted

    def collect(self):
        while self.arbitrate():
            pass

    def flush(self):
        self.flush_done = False
        for port in self.ports:
            port.flush()
        self.collect()
        if any(port.fifo for port in self.ports):
            return
        self.buffer.pad_open_line()
        self.flush_done = True

    # DRAIN
    def drain(self, lines=None):
        words = []
        while self.drain_enable and (lines is None or lines > 0):
            line = self.buffer.read_line()
            if line is None:
                break
            words.extend(line)
            if lines is not None:
                lines -= 1
        return words
