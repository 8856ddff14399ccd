from model.packets import (
    KIND_DELTA16,
    KIND_DELTA32,
    KIND_FULL,
    KIND_HIT,
    PACKET_BITS,
    event_packet,
    parse_event_packet,
    sync_packet,
)
from model.port import Packer
from model.top import GAP_WORD, PADDING_WORD, buffer_word, make_tag, split_beat, split_buffer_word

DATA = 0x0011_2233_4455_6677


def bits(value, width):
    return format(value & ((1 << width) - 1), f"0{width}b")


def packet_bits(packet):
    return bits(packet.value, packet.length)


def pack(packets):
    words = []
    packer = Packer(words.append)
    for packet in packets:
        packer.add(packet)
    packer.close()
    return words


def test_packet_lengths():
    assert PACKET_BITS == {1: 59, 2: 94, 3: 107, 4: 123, 5: 139}


def test_sync_layout():
    packet = sync_packet(0x01_2345_6789_ABCD)
    assert packet.length == 59
    assert packet_bits(packet) == "001" + bits(0x01_2345_6789_ABCD, 56)


def test_hit_layout():
    packet = event_packet(KIND_HIT, 5, 0xBEEF, 3, DATA)
    expected = "010" + "00000101" + "1011111011101111" + "011" + bits(DATA, 64)
    assert packet.length == 94
    assert packet_bits(packet) == expected


def test_delta16_layout():
    packet = event_packet(KIND_DELTA16, 0xFF, 0x0001, -2, DATA)
    expected = "011" + "11111111" + bits(1, 16) + "1111111111111110" + bits(DATA, 64)
    assert packet.length == 107
    assert packet_bits(packet) == expected


def test_delta32_layout():
    packet = event_packet(KIND_DELTA32, 0, 0x8000, -0x8000_0000, DATA)
    expected = "100" + "00000000" + "1" + "0" * 15 + "1" + "0" * 31 + bits(DATA, 64)
    assert packet.length == 123
    assert packet_bits(packet) == expected


def test_full_layout():
    packet = event_packet(KIND_FULL, 7, 0x1234, 0xABCD_0000_0001, DATA)
    expected = "101" + "00000111" + bits(0x1234, 16) + bits(0xABCD_0000_0001, 48) + bits(DATA, 64)
    assert packet.length == 139
    assert packet_bits(packet) == expected


def test_event_fields_parse_back():
    packet = event_packet(KIND_DELTA32, 9, 0xCAFE, -12345, DATA)
    assert parse_event_packet(KIND_DELTA32, packet.value) == (9, 0xCAFE, (-12345) & 0xFFFF_FFFF, DATA)


def test_marked_sync_word_literal():
    words = pack([sync_packet(0x01_2345_6789_ABCD)])
    assert words == [int("9" + "0123456789abcd" + "0" * 15, 16)]


def test_packet_spans_words():
    sync = sync_packet(0x42)
    full = event_packet(KIND_FULL, 0, 0x5555, 0x8000_0000_0001, DATA)
    hit = event_packet(KIND_HIT, 1, 0x0F0F, 0, DATA)
    stream = packet_bits(sync) + packet_bits(full) + packet_bits(hit)
    words = pack([sync, full, hit])

    # sync and the first 60 bits of the full packet, then the rest unmarked
    assert len(words) == 3
    assert bits(words[0], 120) == "1" + stream[0:119]
    assert bits(words[1], 120) == "0" + stream[119:238]
    assert bits(words[2], 120) == "0" + stream[238:] + "0" * (119 - len(stream[238:]))


def test_whole_word_markers():
    assert PADDING_WORD == int("8" + "0" * 29, 16)
    assert GAP_WORD == int("f" + "0" * 29, 16)


def test_tag_and_beat_layout():
    tag = make_tag(5, 9)
    assert tag == 0xA9
    value = buffer_word(tag, 0x123)
    assert value == (0xA9 << 120) | 0x123
    assert split_buffer_word(value) == (5, 9, 0x123)
    assert split_beat((2 << 128) | 1) == [1, 2]
