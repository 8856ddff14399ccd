from pathlib import Path

import pytest

from model.make_cases import (
    CASE_BUILDERS,
    CASES_DIRECTORY,
    HEADER,
    all_files,
    compression_addresses,
    compression_case,
    crosses_address_wrap,
    expected_lines,
)
from model.packets import KIND_DELTA32, KIND_FULL, KIND_NAMES, Event

CASE_NAMES = ["filter_pairs", "compression", "sync_interval", "all_ports"]


@pytest.fixture(scope="module")
def generated():
    return all_files()


def data_lines(text):
    lines = text.splitlines()
    assert lines[0] == HEADER
    count = int(lines[1], 16)
    assert count == len(lines) - 2
    return lines[2:]


def expected_records(text):
    records = []
    for line in data_lines(text):
        value = int(line, 16)
        records.append((value >> 132, (value >> 128) & 0xF, value & ((1 << 128) - 1)))
    return records


def test_case_names():
    assert [builder().name for builder in CASE_BUILDERS] == CASE_NAMES


def test_files_on_disk_are_current(generated):
    for name, text in generated.items():
        path = CASES_DIRECTORY / name
        assert path.is_file(), f"{path} is missing, run model/make_cases.py"
        assert path.read_text() == text, f"{path} is stale, run model/make_cases.py"


def test_line_widths(generated):
    for name, text in generated.items():
        digits = 11 if name.endswith(".cfg.hex") else 34
        lines = text.splitlines()
        assert all(len(line) == digits for line in lines[1:]), name


def test_configuration_ends_with_capture_enable(generated):
    for case in CASE_NAMES:
        last = int(data_lines(generated[f"{case}.cfg.hex"])[-1], 16)
        assert last >> 32 == 0x000
        assert last & 1


def test_expected_order_is_per_port(generated):
    for case in CASE_NAMES:
        ports = [port for port, _, _ in expected_records(generated[f"{case}.expect.hex"])]
        assert ports == sorted(ports)


def test_stimulus_port_counts(generated):
    for case, ports in [("filter_pairs", {0, 1, 2, 3}), ("compression", {0}),
                        ("sync_interval", {0}), ("all_ports", set(range(8)))]:
        lines = data_lines(generated[f"{case}.stim.hex"])
        assert {int(line[0], 16) for line in lines} == ports


def test_filter_pairs_keeps_by_port(generated):
    records = expected_records(generated["filter_pairs.expect.hex"])
    per_port = {port: sum(1 for record in records if record[0] == port) for port in range(4)}
    assert per_port[1] == 16
    assert per_port[2] == 4
    assert per_port[3] == 12

    def pair_matches(event):
        code = event >> 112
        address_high = (event >> 96) & 0xFFFF
        data_middle = (event >> 24) & 0xFFFF
        return code == 0x1000 or address_high == 0xA5A5 or (data_middle == 0xBEEF and code & 0xC == 0x4)

    stimulus = [int(line[2:], 16) for line in data_lines(generated["filter_pairs.stim.hex"]) if line[0] == "0"]
    kept = [event for port, _, event in records if port == 0]
    assert kept == [event for event in stimulus if pair_matches(event)]
    assert 0 < len(kept) < len(stimulus)

    assert not [event for port, _, event in records if port == 0 and event >> 112 == 0x3000]


def test_compression_expected_kinds(generated):
    records = expected_records(generated["compression.expect.hex"])
    hand = [kind for _, kind in compression_addresses()]
    assert [KIND_NAMES[kind] for _, kind, _ in records[:len(hand)]] == hand
    assert {kind for _, kind, _ in records} == {2, 3, 4, 5}


def test_sync_interval_positions(generated):
    records = expected_records(generated["sync_interval.expect.hex"])
    assert len(records) == 520
    for index in (0, 255, 510):
        assert records[index][1] == 5
    assert records[256][1] != 5


def test_expected_kinds_do_not_depend_on_timing():
    lines = expected_lines(compression_case())
    assert len(lines) == len(compression_case().stimulus)


def test_cases_directory_is_in_the_checkout():
    assert CASES_DIRECTORY == Path(__file__).resolve().parents[2] / "tests" / "cases"


def test_address_wrap_is_detected():
    kept = [Event(0, KIND_FULL, 0, 0xFFFF_FFFF_0000, 0, 0), Event(0, KIND_DELTA32, 0, 0x10, 0, 0)]
    assert crosses_address_wrap(kept)
    assert not crosses_address_wrap(kept[:1] + [Event(0, KIND_FULL, 0, 0x8000_0000_0000, 0, 0)])
