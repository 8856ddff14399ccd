import random

import pytest

from model.make_cases import compression_addresses
from model.packets import (
    KIND_DELTA16,
    KIND_DELTA32,
    KIND_FULL,
    KIND_HIT,
    KIND_NAMES,
    KIND_SYNC,
    MARK_BIT,
    PAYLOAD_BITS,
    event_packet,
    join_event,
    mask,
    sync_packet,
)
from model.port import (
    REGISTER_EVENTS,
    REGISTER_KEPT,
    REGISTER_STATUS,
    Packer,
    Port,
    mask_register,
    match_register,
)
from model.tests.common import decode, disable, enable, kept_events, set_pair
from model.top import buffer_word, make_tag


def port_with(pairs=0):
    port = Port(0)
    enable(port, pairs)
    return port


def kinds(port):
    return [KIND_NAMES[record.event.kind] for record in port.kept]


def tagged(words, source=0):
    return [buffer_word(make_tag(source, index), word) for index, word in enumerate(words)]


def leading_kind(word):
    return (word >> (PAYLOAD_BITS - 3)) & 7


# FILTER
def test_no_pair_enabled_keeps_every_event():
    port = port_with()
    set_pair(port, 0, 0, mask(128))
    assert port.accept(join_event(1, 2, 3)) is not None


def test_pairs_compare_masked_bits_only():
    port = port_with(pairs=0b0010)
    set_pair(port, 1, join_event(0xAB00, 0, 0), mask(8) << 120)
    assert port.accept(join_event(0xAB12, 5, 6)) is not None
    assert port.accept(join_event(0xAC12, 5, 6)) is None


def test_disabled_pair_is_ignored():
    port = port_with(pairs=0b0001)
    set_pair(port, 0, join_event(0x1111, 0, 0), mask(16) << 112)
    set_pair(port, 3, join_event(0x3333, 0, 0), mask(16) << 112)
    assert port.accept(join_event(0x3333, 0, 0)) is None
    assert port.accept(join_event(0x1111, 0, 0)) is not None


def test_any_enabled_pair_keeps():
    port = port_with(pairs=0b1001)
    set_pair(port, 0, join_event(0, 0, 0xAA), mask(8))
    set_pair(port, 3, join_event(0, 0x77 << 40, 0), mask(8) << 104)
    assert port.accept(join_event(0, 0, 0x12AA)) is not None
    assert port.accept(join_event(0, 0x77 << 40, 0x12)) is not None
    assert port.accept(join_event(0, 0, 0x12)) is None


def test_registers_read_back_and_count():
    port = port_with(pairs=0b0100)
    port.write_register(match_register(2, 3), 0xDEAD_BEEF)
    port.write_register(mask_register(2, 3), 0xFFFF_FFFF)
    assert port.read_register(match_register(2, 3)) == 0xDEAD_BEEF
    assert port.filter.match[2] == 0xDEAD_BEEF << 96
    port.accept(join_event(0, 0, 0))
    assert port.read_register(REGISTER_EVENTS) == 1
    assert port.read_register(REGISTER_KEPT) == 0


def test_disabled_port_drops_events():
    port = Port(0)
    assert port.accept(join_event(1, 2, 3)) is None
    assert port.read_register(REGISTER_EVENTS) == 1
    assert not port.fifo


# COMPRESSION
def test_compression_kinds_by_hand():
    port = port_with()
    for address, _ in compression_addresses():
        port.accept(join_event(0, address, 0))
    assert kinds(port) == [kind for _, kind in compression_addresses()]


def test_delta_wraps_around_the_address_space():
    port = port_with()
    port.accept(join_event(0, 0xFFFF_FFFF_0000, 0))
    port.accept(join_event(0, 0x0000_0000_0010, 0))
    assert kinds(port) == ["full", "delta32"]


def test_hit_updates_previous_address():
    port = port_with()
    for address in (0x1000, 0x9_0000_0000, 0x1000, 0x1010):
        port.accept(join_event(0, address, 0))
    assert kinds(port) == ["full", "full", "hit", "delta16"]


# SYNC RULES
def test_every_256th_packet_is_a_sync():
    port = port_with()
    for index in range(600):
        port.accept(join_event(0, 0x40 * (index % 3), index))
    full_positions = [index for index, kind in enumerate(kinds(port)) if kind == "full"]
    assert full_positions == [0, 255, 510]

    marked = [word for word in port.fifo if word >> MARK_BIT]
    assert len(marked) == 3
    assert all(leading_kind(word) == KIND_SYNC for word in marked)


def test_time_delta_overflow_forces_sync():
    port = port_with()
    port.set_time(100)
    port.accept(join_event(0, 0x10, 0))
    port.set_time(355)
    port.accept(join_event(0, 0x10, 0))
    port.set_time(611)
    port.accept(join_event(0, 0x10, 0))
    assert kinds(port) == ["full", "hit", "full"]

    port.flush()
    decoder = decode(tagged(port.fifo))
    assert [event.time for event in decoder.events[0]] == [100, 355, 611]
    assert not decoder.errors


def test_timestamp_restart_forces_sync():
    port = port_with()
    port.set_time(5000)
    port.accept(join_event(0, 0x10, 0))
    port.set_time(3)
    port.accept(join_event(0, 0x10, 0))
    assert kinds(port) == ["full", "full"]


def test_enable_after_disable_forces_sync():
    port = port_with()
    port.accept(join_event(0, 0x10, 0))
    disable(port)
    assert not port.packer.holds_open_word
    assert len(port.fifo) == 2
    port.accept(join_event(0, 0x10, 0))
    enable(port)
    port.accept(join_event(0, 0x10, 0))
    port.flush()
    assert kinds(port) == ["full", "full"]
    assert [word >> MARK_BIT for word in port.fifo] == [1, 0, 1, 0]


def test_event_after_sync_has_zero_delta():
    port = port_with()
    port.set_time(77)
    port.accept(join_event(0, 0x10, 0))
    port.flush()
    word = port.fifo[0]
    assert (word >> (PAYLOAD_BITS - 59 - 11)) & 0xFF == 0


# CLOSING THE WORD
def test_idle_close_after_32_cycles():
    port = port_with()
    port.accept(join_event(0, 0x10, 0))
    port.idle(31)
    assert port.packer.holds_open_word
    port.idle(1)
    assert not port.packer.holds_open_word
    assert len(port.fifo) == 2


def test_dropped_events_count_as_idle():
    port = port_with(pairs=0b0001)
    set_pair(port, 0, join_event(0x1, 0, 0), mask(16) << 112)
    port.accept(join_event(0x1, 0x10, 0))
    for _ in range(32):
        port.accept(join_event(0x2, 0x10, 0))
    assert not port.packer.holds_open_word


def test_flush_closes_only_an_open_word():
    port = port_with()
    port.flush()
    assert not port.fifo
    port.accept(join_event(0, 0x10, 0))
    port.flush()
    port.flush()
    assert len(port.fifo) == 2
    assert port.read_register(REGISTER_STATUS) == 1


def test_kind_code_is_never_split():
    rng = random.Random(7)
    sizes = [KIND_HIT, KIND_DELTA16, KIND_DELTA32, KIND_FULL]
    words = []
    packer = Packer(words.append)
    for index in range(3000):
        if index % 50 == 0:
            packet = sync_packet(index)
        else:
            packet = event_packet(rng.choice(sizes), 0, 0, 0, 0)
        packer.add(packet)
        assert packer.used == 0 or PAYLOAD_BITS - packer.used >= 3
        assert packer.used <= 116
    assert len(words) > 2000


def closed_with_bits_left(addresses):
    port = port_with()
    for address in addresses:
        port.accept(join_event(0, address, 0))
    return port


@pytest.mark.parametrize(
    "addresses, expected_kinds, words_before",
    [
        # sync, full, hit, delta32 and three full: 832 bits, one bit left
        (
            [0x10, 0x10, 0x1_0010, 0x100_0000_0000, 0x200_0000_0000, 0x300_0000_0000],
            ["full", "hit", "delta32", "full", "full", "full"],
            7,
        ),
        # sync, full, hit, five delta16 and delta32: 950 bits, two bits left
        (
            [0x10, 0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x1_0015],
            ["full", "hit", "delta16", "delta16", "delta16", "delta16", "delta16", "delta32"],
            8,
        ),
    ],
)
def test_word_closed_with_one_or_two_bits_left(addresses, expected_kinds, words_before):
    port = closed_with_bits_left(addresses)
    assert kinds(port) == expected_kinds
    assert len(port.fifo) == words_before
    assert not port.packer.holds_open_word

    # the next event starts an unmarked word at bit 118
    port.accept(join_event(0, 0x10, 0))
    port.flush()
    words = list(port.fifo)
    assert words[words_before] >> MARK_BIT == 0
    assert leading_kind(words[words_before]) == KIND_HIT

    decoder = decode(tagged(words))
    assert not decoder.errors
    assert decoder.events[0] == kept_events(port)
