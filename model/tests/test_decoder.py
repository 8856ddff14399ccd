import pytest

from model.decoder import DecodeError, Decoder, first_difference
from model.packets import KIND_FULL, MARK_BIT, PAYLOAD_BITS, join_event
from model.tests.common import Traffic, compare_ports, decode, enable, kept_events, make_top, set_pair
from model.top import GAP_WORD, LANES, PADDING_WORD, buffer_word, join_beats, make_tag, split_buffer_word


def run_stop_mode(seed, steps, ports=8):
    top = make_top()
    traffic = Traffic(top, seed, ports)
    for port in top.ports:
        enable(port)
    words = []
    for index in range(steps):
        traffic.step()
        top.arbitrate()
        if index % 7 == 0:
            words.extend(top.drain())
    top.flush()
    words.extend(top.drain())
    return top, words


def survivors(records, last_before_gap, first_after_gap, written):
    return [record.event for record in records
            if record.last_word < written
            and (record.last_word <= last_before_gap or record.first_word >= first_after_gap)]


# ROUND TRIPS
@pytest.mark.parametrize("seed", range(12))
def test_round_trip_stop_mode(seed):
    top, words = run_stop_mode(seed, 4000)
    decoder = decode(words)
    assert not decoder.errors
    assert decoder.sequence_breaks == 0
    assert decoder.discarded_packets == 0
    compare_ports(top, decoder)
    assert sum(len(port.kept) for port in top.ports) > 2000


def test_round_trip_covers_every_kind_and_rule():
    top, words = run_stop_mode(100, 20000)
    decoder = decode(words)
    compare_ports(top, decoder)
    kinds = {event.kind for events in decoder.events for event in events}
    assert kinds == {2, 3, 4, 5}
    assert decoder.padding_words > 0
    marked = sum(1 for word in words if (word >> MARK_BIT) & 1)
    assert marked > 100


def test_round_trip_with_filters():
    top = make_top()
    traffic = Traffic(top, 21)
    for port in top.ports:
        set_pair(port, port.number % 4, join_event(0, 0, 0x1), 0x3)
        enable(port, pairs=1 << (port.number % 4))
    words = []
    for _ in range(3000):
        traffic.step(controls=False)
        top.arbitrate()
    top.flush()
    words.extend(top.drain())
    decoder = decode(words).check()
    compare_ports(top, decoder)
    kept = sum(len(port.kept) for port in top.ports)
    assert 500 < kept < 1200


def test_round_trip_through_drain_beats():
    top, words = run_stop_mode(5, 2000)
    decoder = Decoder().feed_beats(join_beats(words)).check()
    compare_ports(top, decoder)


@pytest.mark.parametrize("seed", range(6))
def test_wrap_mode_loses_only_whole_stretches(seed):
    top = make_top(wrap=True)
    traffic = Traffic(top, 1000 + seed)
    for port in top.ports:
        enable(port)
    words = []
    for index in range(30000):
        traffic.step(controls=False)
        top.arbitrate()
        if index % 4000 == 3999:
            words.extend(top.drain(lines=300))
    top.flush()
    words.extend(top.drain())
    assert top.buffer.lost_lines > 0

    # every decoded event is a kept event, in order, and nothing is invented
    decoder = decode(words)
    assert not decoder.errors
    assert decoder.gap_words > 0
    for port in top.ports:
        kept = iter(kept_events(port))
        assert all(event in kept for event in decoder.events[port.number])


# LOST WORDS AND PADDING
def test_gap_of_exactly_32_words_of_one_source():
    top = make_top(wrap=True)
    traffic = Traffic(top, 55, ports=1)
    port = top.ports[0]
    enable(port)

    def write_until(count):
        while top.buffer.write_pointer < count:
            while not port.fifo:
                traffic.step(controls=False)
            top.arbitrate()

    # 25 lines drained, then the drain stops
    write_until(100)
    words = top.drain()
    assert len(words) == 100

    # 32 more words than the buffer holds past the drained lines
    write_until(100 + 2048 + 32)
    assert top.buffer.lost_lines == 8
    words_after = top.drain()
    assert words_after[:4] == [buffer_word(0, GAP_WORD)] * 4

    # the sequence aliases across the 32 lost words
    before = split_buffer_word(words[-1])[1]
    after = split_buffer_word(words_after[4])[1]
    assert after == (before + 1) % 32

    first_marked = next(index for index in range(132, 2180)
                        if (split_buffer_word(words_after[index - 128])[2] >> MARK_BIT) & 1)
    expected = survivors(port.kept, 99, first_marked, 2180)
    decoder = decode(words + words_after)
    assert not decoder.errors
    assert decoder.events[0] == expected

    # without the gap line the sequence check alone misses the loss
    blind = decode(words + words_after[4:])
    invented = [event for event in blind.events[0] if event not in kept_events(port)]
    assert blind.sequence_breaks == 0
    assert invented


def test_short_runs_that_add_up_to_32_words_of_one_source():
    top = make_top(wrap=True)
    traffic = Traffic(top, 7)
    traffic.ports = [0, 4]
    for number in traffic.ports:
        enable(top.ports[number])
    while min(len(top.ports[number].fifo) for number in traffic.ports) < 1600:
        traffic.step(controls=False)

    def write_line(number):
        for _ in range(LANES):
            top.write_word(number, top.ports[number].fifo.popleft())

    # port 0 in even lines and port 4 in odd lines, past the wrap
    for _ in range(260):
        write_line(0)
        write_line(4)
    words = top.drain(lines=1)
    assert words == [buffer_word(0, GAP_WORD)] * LANES

    # both sources decode again, then the buffer fills without a push
    words += top.drain(lines=200)
    for _ in range(100):
        write_line(0)
        write_line(4)
    lost_before = top.buffer.lost_lines
    assert top.buffer.drain_line % 2 == 0

    # each round reads a line of port 0 and pushes out a line of port 4
    for _ in range(8):
        words += top.drain(lines=1)
        write_line(0)
        write_line(4)
    assert top.buffer.lost_lines == lost_before + 8

    words += top.drain()
    decoder = decode(words)
    assert decoder.gap_words == 2 * LANES
    assert not decoder.errors
    for number in traffic.ports:
        kept = iter(kept_events(top.ports[number]))
        assert all(event in kept for event in decoder.events[number])


def test_padding_after_unfinished_packet():
    top = make_top()
    port = top.ports[0]
    enable(port)

    # marked word 0 ends with the first 60 bits of a full packet
    port.accept(join_event(0x1111, 0x1234_5678_9ABC, 1))
    port.accept(join_event(0x2222, 0x1234_5678_9ABC, 2))
    assert port.kept[0].event.kind == KIND_FULL
    assert port.kept[0].first_word == 0 and port.kept[0].last_word == 1
    assert len(port.fifo) == 2
    top.arbitrate()

    # the port reset drops word 1, the pop already granted returns nothing
    port.reset()
    top.empty_pop(0)
    enable(port)
    for index in range(5):
        port.accept(join_event(0x3333, 0x40 * index, index))
    top.flush()
    words = top.drain()
    assert split_buffer_word(words[1]) == (0, 1, PADDING_WORD)

    decoder = decode(words)
    assert not decoder.errors
    assert decoder.sequence_breaks == 0
    assert decoder.discarded_packets == 1
    assert decoder.events[0] == kept_events(port)[2:]

    # an all-zero continuation word cannot be told from padding without the mark
    zero_word = buffer_word(make_tag(0, 1), 0)
    blind = decode([words[0], zero_word] + words[2:])
    assert blind.events[0][0] not in kept_events(port)


def test_flush_padding_is_not_a_sequence_break():
    top = make_top()
    first, second = top.ports[0], top.ports[1]
    enable(first)
    enable(second)
    for index in range(7):
        first.accept(join_event(0, 0x100 * index, index))
    second.accept(join_event(0, 0x10, 0))
    top.flush()
    assert top.buffer.write_pointer % 4 == 0
    for index in range(7):
        first.accept(join_event(0, 0x100 * index, index))
    top.flush()
    words = top.drain()

    decoder = decode(words)
    assert decoder.padding_words > 0
    assert any(split_buffer_word(word)[:2] == (0, 0) and split_buffer_word(word)[2] == PADDING_WORD
               for word in words)
    assert decoder.sequence_breaks == 0
    compare_ports(top, decoder.check())


def test_sequence_break_skips_to_next_marked_word():
    top, words = run_stop_mode(9, 3000, ports=2)
    source_words = [index for index, word in enumerate(words) if split_buffer_word(word)[0] == 0]
    dropped = source_words[40:43]
    damaged = [word for index, word in enumerate(words) if index not in dropped]

    decoder = decode(damaged)
    assert not decoder.errors
    assert decoder.sequence_breaks == 1
    assert decoder.events[1] == kept_events(top.ports[1])
    kept = iter(kept_events(top.ports[0]))
    assert all(event in kept for event in decoder.events[0])
    assert len(decoder.events[0]) < len(top.ports[0].kept)


def test_gap_word_resynchronizes_every_source():
    top, words = run_stop_mode(10, 2000, ports=3)
    middle = len(words) // 2
    decoder = decode(words[:middle] + [buffer_word(0, GAP_WORD)] * 4 + words[middle:])
    assert decoder.gap_words == 4
    assert not decoder.errors
    assert decoder.skipped_words > 0
    assert sum(map(len, decoder.events)) < sum(len(port.kept) for port in top.ports)
    for port in top.ports[:3]:
        kept = iter(kept_events(port))
        assert all(event in kept for event in decoder.events[port.number])


# BAD INPUT
def corrupted_stream():
    top = make_top()
    port = top.ports[0]
    enable(port)
    for index in range(6):
        port.accept(join_event(0x5A5A, 0x8000_0000_0000 + 0x10 * index, index))
    top.flush()
    return top, top.drain()


def test_corrupted_kind_is_flagged():
    top, words = corrupted_stream()

    # the full packet after the sync starts at payload bit 59, so its kind
    # 101 becomes reserved 110 when bits 58 and 57 are inverted
    bad = list(words)
    bad[0] ^= 0b11 << (PAYLOAD_BITS - 59 - 3)
    decoder = decode(bad)
    assert decoder.errors
    assert decoder.errors[0][0] == 0
    with pytest.raises(DecodeError):
        decoder.check()


def test_corrupted_data_fails_the_comparison():
    top, words = corrupted_stream()
    bad = list(words)
    bad[1] ^= 1 << 40
    decoder = decode(bad).check()
    assert first_difference(kept_events(top.ports[0]), decoder.events[0]) is not None
    with pytest.raises(AssertionError):
        compare_ports(top, decoder)


def test_marked_word_without_sync_is_flagged():
    top, words = corrupted_stream()
    bad = list(words)
    bad[1] |= 1 << MARK_BIT
    decoder = decode(bad)
    assert decoder.errors
    assert len(decoder.events[0]) < len(top.ports[0].kept)
