#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path
from typing import Optional

# Running as a script puts model/ on the path instead of the checkout.
if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.decoder import Decoder, first_difference
from model.make_cases import CASE_BUILDERS, SOURCE_CYCLES_PER_TICK, START_TIME
from model.packets import SEQUENCE_MODULUS, join_event
from model.port import REGISTER_CTRL
from model.top import (
    BUFFER_LINES,
    BUFFER_WORDS,
    GAP_LINE_THRESHOLD,
    GAP_RULE_SKIPPED,
    GAP_RULE_SOURCE,
    GAP_WORD,
    LANES,
    PADDING_WORD,
    PORTS,
    TraceBuffer,
    TraceTop,
    buffer_word,
    is_marker,
    make_tag,
    split_buffer_word,
)

# RTL TIMING
DRAIN_CREDIT_BEATS = 7
WRAP_GUARD_LINES = 511
COMMIT_CYCLES = 7   # grant to the committed pointer
HOLDING_CYCLES = 3   # line decision to the holding register
COUNT_CYCLES = 2   # word arrival to the eligible flag
HOLDING_LINES = 2
SKID_BEATS = 2
WORDS_PER_BEAT = 2
LINE_BEATS = LANES // WORDS_PER_BEAT

# trc_clk 1.125 GHz against src_clk 1.2 GHz
TRACE_PER_SOURCE_CYCLE = 1.125 / 1.2

# drain_ready high in 40% of the first cycles of a run
READY_RANDOM_CYCLES = 1200
READY_RANDOM_SHARE = 0.4

LOSS_BOUND = (GAP_LINE_THRESHOLD - 1) * LANES


@dataclass(frozen=True)
class Rule:
    name: str
    model_rule: str
    placement: str   # spine, ahead or in place
    read_clears: bool = False


RULES = [
    Rule("skipped (present)", GAP_RULE_SKIPPED, "spine"),
    Rule("source, gap ahead", GAP_RULE_SOURCE, "ahead"),
    Rule("source, gap in place", GAP_RULE_SOURCE, "in place"),
    Rule("read clears (before DR-20)", GAP_RULE_SKIPPED, "spine", read_clears=True),
]


# WORD SUPPLY
class Supply:
    """Words of each port with the trc_clk cycle from which the top may grant them."""

    def __init__(self):
        self.words = [deque() for _ in range(PORTS)]
        self.kept = [[] for _ in range(PORTS)]

    def copy(self, arrival=None):
        other = Supply()
        other.kept = self.kept
        for port in range(PORTS):
            times = None if arrival is None else arrival[port]
            if times is None:
                other.words[port] = deque(self.words[port])
            elif isinstance(times, int):
                other.words[port] = deque((times, word) for _, word in self.words[port])
            else:
                other.words[port] = deque((time, word) for time, (_, word) in zip(times, self.words[port]))
        return other


def burst_arrivals(seed, cycles, rate_on=0.95, switch=0.01):
    """Word arrival cycles of eight ports that burst on and off, 3.8 words a cycle in all."""
    rng = random.Random(seed)
    arrival = []
    for _ in range(PORTS):
        times = []
        on = rng.random() < 0.5
        for cycle in range(cycles):
            if rng.random() < switch:
                on = not on
            if on and rng.random() < rate_on:
                times.append(cycle)
        arrival.append(times)
    return arrival


def backlogged_supply(ports, words_per_port, seed):
    rng = random.Random(seed)
    supply = Supply()
    top = TraceTop()
    for number in ports:
        port = top.ports[number]
        port.write_register(REGISTER_CTRL, 1)
        source_cycle = 0
        while len(port.fifo) < words_per_port:
            port.set_time(START_TIME + source_cycle // SOURCE_CYCLES_PER_TICK)
            port.accept(join_event(rng.getrandbits(16), rng.getrandbits(48), rng.getrandbits(64)))
            source_cycle += 1
        supply.words[number] = deque((-COUNT_CYCLES, word) for word in port.fifo)
        supply.kept[number] = [record.event for record in port.kept]
    return supply


def case_supply(case):
    top = TraceTop()
    for address, data in case.config:
        top.write(address, data)
    supply = Supply()
    source_cycle = 0
    for number, gap, event in case.stimulus:
        source_cycle += gap + 1
        for unit in top.ports:
            unit.set_time(START_TIME + source_cycle // SOURCE_CYCLES_PER_TICK)
        port = top.ports[number]
        port.idle(gap)
        port.accept(event)
        cycle = int(source_cycle * TRACE_PER_SOURCE_CYCLE)
        while port.fifo:
            supply.words[number].append((cycle, port.fifo.popleft()))

    last = int(source_cycle * TRACE_PER_SOURCE_CYCLE) + 1
    for port in top.ports:
        port.flush()
        while port.fifo:
            supply.words[port.number].append((last, port.fifo.popleft()))
    supply.kept = [[record.event for record in port.kept] for port in top.ports]
    return supply, top.buffer.wrap


# CYCLE HARNESS
class Harness:
    def __init__(self, rule, supply, wrap, start_even=0, start_odd=0, offset_words=0, ready_seed=None,
                 gap_credit_cycles=4, holding_lines=HOLDING_LINES):
        self.rule = rule
        self.holding_lines = holding_lines
        self.supply = supply
        self.wrap = wrap
        self.gap_credit_cycles = gap_credit_cycles
        self.buffer = TraceBuffer(wrap=wrap, gap_rule=rule.model_rule)
        self.serial = [None] * BUFFER_WORDS
        self.sequence = [0] * PORTS
        self.written = [0] * PORTS

        # arbiter
        self.start = start_even
        self.start_next = start_odd
        self.eligible = [False] * PORTS
        self.grants = deque([0] * COMMIT_CYCLES)
        for _ in range(offset_words):
            self.buffer.write(buffer_word(0, PADDING_WORD))
        self.committed = self.buffer.write_pointer

        # drain and east end
        self.ready = []
        if ready_seed is not None:
            rng = random.Random(ready_seed)
            self.ready = [rng.random() < READY_RANDOM_SHARE for _ in range(READY_RANDOM_CYCLES)]
        self.credit = 0
        self.credit_charges = {}
        self.in_flight = deque()
        self.holding = deque()
        self.skid = deque()
        self.port_beat = None
        self.beats = []

        # figures
        self.cycle = 0
        self.holding_overflows = 0
        self.credit_underflows = 0
        self.most_beats_held = 0
        self.last_drained = [None] * PORTS
        self.max_loss = 0
        self.aliased_losses = 0

    # DRAIN DECISION
    def drain_decision(self):
        buffer = self.buffer
        if self.credit > DRAIN_CREDIT_BEATS - LINE_BEATS:
            return
        line_ok = buffer.drain_line < self.committed // LANES and (buffer.drain_line & 1) == (self.cycle & 1)

        if self.rule.placement == "spine":
            if buffer.skipped_since_gap < GAP_LINE_THRESHOLD and not line_ok:
                return
            words, is_gap = self.read(True)
            if words is None:
                return
            if not is_gap and self.rule.read_clears:
                buffer.skipped_since_gap = 0
            self.launch(words)
            return

        # The east end sees the line and its sources. A gap put ahead of the
        # line is charged to the credit only once the east end has found it.
        if not line_ok:
            return
        words, is_gap = self.read(True)
        if is_gap:
            line, _ = self.read(self.rule.placement == "ahead")
            if self.rule.placement == "ahead":
                words = words + line
                due = self.cycle + self.gap_credit_cycles
                self.credit_charges[due] = self.credit_charges.get(due, 0) + LINE_BEATS
        self.launch(words)

    def read(self, delivered):
        buffer = self.buffer
        line_before = buffer.drain_line
        words = buffer.read_line()
        if words is None:
            return None, False
        if buffer.drain_line == line_before:
            self.last_drained = [None] * PORTS
            return words, True
        if not delivered:
            return words, False

        # words of each source lost between two drained words with no gap line
        base = (line_before % BUFFER_LINES) * LANES
        for address in range(base, base + LANES):
            if self.serial[address] is None:
                continue
            source, serial = self.serial[address]
            previous = self.last_drained[source]
            if previous is not None:
                lost = serial - previous - 1
                self.max_loss = max(self.max_loss, lost)
                if lost and lost % SEQUENCE_MODULUS == 0:
                    self.aliased_losses += 1
            self.last_drained[source] = serial
        return words, False

    def launch(self, words):
        self.credit += LINE_BEATS
        self.in_flight.append((self.cycle + HOLDING_CYCLES, words))

    # EAST END
    def east_end(self):
        ready = self.ready[self.cycle] if self.cycle < len(self.ready) else True
        beat_sent = self.port_beat is not None and ready
        if beat_sent:
            self.beats.append((self.cycle, self.port_beat))
        output_load = self.port_beat is None or ready

        beat = None
        if self.holding and len(self.skid) < SKID_BEATS:
            entry = self.holding[0]
            beat = entry[0][entry[1]:entry[1] + WORDS_PER_BEAT]
            entry[1] += WORDS_PER_BEAT
            if entry[1] == len(entry[0]):
                self.holding.popleft()

        if output_load and self.skid:
            self.port_beat = self.skid.popleft()
            if beat is not None:
                self.skid.append(beat)
        elif output_load:
            self.port_beat = beat
        elif beat is not None:
            self.skid.append(beat)
        return beat_sent

    def arrivals(self):
        while self.in_flight and self.in_flight[0][0] == self.cycle + 1:
            if len(self.holding) >= self.holding_lines:
                self.holding_overflows += 1
            self.holding.append([self.in_flight.popleft()[1], 0])

    # WRITE SIDE
    def arbitrate(self):
        buffer = self.buffer
        order = [(self.start + offset) % PORTS for offset in range(PORTS)]
        chosen = [port for port in order if self.eligible[port]]
        if self.wrap:
            space = LANES
        else:
            space = min(LANES, BUFFER_WORDS - (buffer.write_pointer - LANES * buffer.drain_line))
        chosen = chosen[:space]

        # push of this cycle, against the drain line after this cycle's read
        if chosen and self.wrap:
            last_line = (buffer.write_pointer + len(chosen) - 1) // LANES
            if last_line - buffer.drain_line > WRAP_GUARD_LINES:
                adjust = 0 if (last_line & 1) == (self.cycle & 1) else 1
                buffer.skip(last_line - WRAP_GUARD_LINES + adjust - buffer.drain_line)

        for port in chosen:
            _, word = self.supply.words[port].popleft()
            self.serial[buffer.write_pointer % BUFFER_WORDS] = (port, self.written[port])
            lost_before = buffer.lost_lines
            buffer.write(buffer_word(make_tag(port, self.sequence[port]), word))
            assert buffer.lost_lines == lost_before, "the model pushed on its own"
            self.sequence[port] = (self.sequence[port] + 1) % SEQUENCE_MODULUS
            self.written[port] += 1

        # The start moves past the last port granted one cycle earlier, so
        # even and odd cycles form two round-robin sequences.
        following = (chosen[-1] + 1) % PORTS if chosen else self.start_next
        self.start, self.start_next = self.start_next, following
        return len(chosen)

    def update_eligible(self):
        for port in range(PORTS):
            waiting = 0
            for arrival, _ in self.supply.words[port]:
                if arrival > self.cycle - COUNT_CYCLES or waiting == 2:
                    break
                waiting += 1
            self.eligible[port] = waiting == 2 or (waiting == 1 and not self.eligible[port])

    def pad_open_line(self):
        buffer = self.buffer
        count = 0
        while buffer.write_pointer % LANES:
            self.serial[buffer.write_pointer % BUFFER_WORDS] = None
            buffer.write(buffer_word(0, PADDING_WORD))
            count += 1
        return count

    # CYCLE
    def step(self, pad=False):
        if self.port_beat is not None and self.credit == 0:
            self.credit_underflows += 1
        beat_sent = self.east_end()
        self.drain_decision()
        self.credit += self.credit_charges.pop(self.cycle, 0) - int(beat_sent)

        self.update_eligible()
        granted = self.pad_open_line() if pad else self.arbitrate()
        self.grants.append(granted)
        self.committed += self.grants.popleft()

        self.arrivals()
        held = sum((len(entry[0]) - entry[1]) // WORDS_PER_BEAT for entry in self.holding)
        held += sum(len(words) // WORDS_PER_BEAT for _, words in self.in_flight)
        held += len(self.skid) + int(self.port_beat is not None)
        self.most_beats_held = max(self.most_beats_held, held)
        self.cycle += 1

    def run_until(self, cycle):
        while self.cycle < cycle:
            self.step()

    def drain_out(self, limit=20000):
        for _ in range(limit):
            if not any(self.supply.words):
                break
            self.step()
        if self.buffer.write_pointer % LANES:
            self.step(pad=True)
        for _ in range(limit):
            idle = not (self.in_flight or self.holding or self.skid or self.port_beat is not None)
            if idle and self.committed == self.buffer.write_pointer \
                    and self.buffer.drain_line >= self.committed // LANES:
                break
            self.step()

    def words_out(self, first=0, last=None):
        words = []
        for cycle, beat in self.beats:
            if cycle >= first and (last is None or cycle < last):
                words.extend(beat)
        return words


# FIGURES
def word_classes(words):
    data = gap = 0
    sources = set()
    for value in words:
        source, _, word = split_buffer_word(value)
        if word == GAP_WORD:
            gap += 1
        elif not is_marker(word):
            data += 1
            sources.add(source)
    return data, gap, sources


def invented_events(supply, decoder):
    """Decoded events that are not kept events in their order."""
    invented = 0
    for port in range(PORTS):
        kept = supply.kept[port]
        position = 0
        for event in decoder.events[port]:
            try:
                position = kept.index(event, position) + 1
            except ValueError:
                invented += 1
    return invented


@dataclass(frozen=True)
class Setting:
    start_odd: int
    offset_words: int
    ready_seed: Optional[int] = None
    join: Optional[int] = None   # cycle at which ports 4 to 7 join
    stop_delay: int = 0   # cycles from the window end to the traffic stop
    burst_seed: Optional[int] = None


@dataclass
class Result:
    data_rate: float
    gap_rate: float
    sources: int
    max_loss: int
    aliased: int
    invented: int
    decode_errors: int
    decoded: int
    faults: int
    beats_held: int


def backlogged_run(rule, supply, setting, window, gap_credit_cycles, holding_lines):
    arrival = None
    if setting.join is not None:
        arrival = [None] * (PORTS // 2) + [setting.join] * (PORTS // 2)
    if setting.burst_seed is not None:
        arrival = burst_arrivals(setting.burst_seed, window[1] + setting.stop_delay)
    harness = Harness(rule, supply.copy(arrival), wrap=True, start_odd=setting.start_odd,
                      offset_words=setting.offset_words, ready_seed=setting.ready_seed,
                      gap_credit_cycles=gap_credit_cycles, holding_lines=holding_lines)
    first, last = window
    harness.run_until(last + setting.stop_delay)

    # The traffic stops and the buffer drains, which ends every lock.
    for words in harness.supply.words:
        words.clear()
    harness.drain_out()

    data, gap, sources = word_classes(harness.words_out(first, last))
    decoder = Decoder().feed_words(harness.words_out())
    return Result(
        data_rate=data / (last - first),
        gap_rate=gap / (last - first),
        sources=len(sources),
        max_loss=harness.max_loss,
        aliased=harness.aliased_losses,
        invented=invented_events(supply, decoder),
        decode_errors=len(decoder.errors),
        decoded=sum(len(events) for events in decoder.events),
        faults=harness.holding_overflows + harness.credit_underflows,
        beats_held=harness.most_beats_held,
    )


# TABLE
COLUMNS = [
    ("case", 34), ("rule", 27), ("runs", 4), ("data/cycle", 11), ("gap/cycle", 11), ("sources", 7),
    ("max loss", 8), ("aliased", 7), ("invented", 8), ("errors", 6), ("decoded", 7), ("faults", 6),
    ("beats", 5),
]


def print_row(values):
    print("  ".join(f"{value:<{width}}" for value, (_, width) in zip(values, COLUMNS)).rstrip())


def span(values, digits=3):
    low, high = min(values), max(values)
    if round(low, digits) == round(high, digits):
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f}-{high:.{digits}f}"


def print_results(case, rule, results):
    print_row([
        case, rule.name, str(len(results)),
        span([result.data_rate for result in results]),
        span([result.gap_rate for result in results]),
        span([result.sources for result in results], 0),
        str(max(result.max_loss for result in results)),
        str(sum(result.aliased for result in results)),
        str(sum(result.invented for result in results)),
        str(sum(result.decode_errors for result in results)),
        str(sum(result.decoded for result in results) // len(results)),
        str(sum(result.faults for result in results)),
        str(max(result.beats_held for result in results)),
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--warm", type=int, default=1500, help="cycles before the window")
    parser.add_argument("--cycles", type=int, default=3000, help="cycles in the window")
    parser.add_argument("--gap-credit", type=int, default=4,
                        help="cycles from a line decision to the credit charge of a gap put ahead of it")
    parser.add_argument("--holding-lines", type=int, default=HOLDING_LINES,
                        help="lines of the east-end holding register")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    warm = arguments.warm
    cycles = arguments.cycles
    ready_seeds = [None, 1]

    # BACKLOGGED WRAP-MODE CASES
    # Port labels are symmetric, so the even round-robin sequence starts at
    # port 0, and the odd start and the write pointer offset over two lines
    # are swept, each with drain_ready high and with a random start. The
    # stop moves over 16 cycles, because a locked-out source loses two
    # words a cycle and a multiple of 32 comes once in 16.
    join = warm + cycles
    total = join + warm + cycles
    four = backlogged_supply(range(4), warm + cycles + 80, arguments.seed)
    eight = backlogged_supply(range(PORTS), total + 80, arguments.seed)
    dr20 = [Setting(2, 6, seed, stop_delay=delay) for seed in ready_seeds for delay in range(16)]
    locks_four = [Setting(odd, offset, seed, stop_delay=(4 * odd + offset) % 16)
                  for odd in range(4) for offset in range(8) for seed in ready_seeds]
    locks_eight = [Setting(odd, offset, seed, stop_delay=(2 * odd + offset) % 16)
                   for odd in range(8) for offset in range(8) for seed in ready_seeds]
    joins = [Setting(odd, offset, seed, join + delay, stop_delay=(4 * odd + offset) % 16)
             for odd in range(4) for offset in range(4, 8) for seed in ready_seeds for delay in (0, 1)]
    bursts = [Setting(odd, 0, None, stop_delay=seed % 16, burst_seed=seed) for odd in range(2) for seed in range(8)]
    cases = [
        ("DR-20: 4 ports, 0123/2301, +6", four, dr20, (warm, warm + cycles)),
        ("4 ports, every lock and offset", four, locks_four, (warm, warm + cycles)),
        ("8 ports, every lock and offset", eight, locks_eight, (warm, warm + cycles)),
        ("4 ports, then 8 (after the join)", eight, joins, (join + warm, total)),
        ("8 ports bursting, 3.8 words a cycle", eight, bursts, (warm, warm + cycles)),
    ]

    print_row([name for name, _ in COLUMNS])
    failures = []
    for name, supply, settings, window in cases:
        for rule in RULES:
            results = [backlogged_run(rule, supply, setting, window, arguments.gap_credit, arguments.holding_lines)
                       for setting in settings]
            print_results(name, rule, results)
            escaped = any(result.aliased or result.invented or result.max_loss > LOSS_BOUND for result in results)
            if escaped and not rule.read_clears:
                failures.append(f"{name}, {rule.name}: a loss escapes the decoder")
            if not escaped and rule.read_clears and settings is dr20:
                failures.append(f"{name}, {rule.name}: the loss check misses the rule that DR-20 rejected")
            if any(result.faults for result in results) and rule.placement != "ahead":
                failures.append(f"{name}, {rule.name}: holding or credit fault")

    # CASES OF make_cases.py THROUGH THE SAME HARNESS
    for builder in CASE_BUILDERS:
        case = builder()
        supply, wrap = case_supply(case)
        for rule in RULES[:2]:
            harness = Harness(rule, supply.copy(), wrap=wrap)
            harness.drain_out()
            words = harness.words_out()
            data, gap, sources = word_classes(words)
            busy = harness.beats[-1][0] - harness.beats[0][0] + 1
            decoder = Decoder().feed_words(words)
            exact = not decoder.errors and not any(
                first_difference(supply.kept[port], decoder.events[port]) for port in range(PORTS))
            if not exact or gap:
                failures.append(f"{case.name}, {rule.name}: the decode differs from the case")
            print_row([
                f"{case.name} ({'wrap' if wrap else 'stop'} mode)", rule.name, "1", f"{data / busy:.3f}",
                f"{gap / busy:.3f}", str(len(sources)), str(harness.max_loss), str(harness.aliased_losses),
                str(invented_events(supply, decoder)), str(len(decoder.errors)),
                str(sum(len(events) for events in decoder.events)),
                str(harness.holding_overflows + harness.credit_underflows), str(harness.most_beats_held),
            ])

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
