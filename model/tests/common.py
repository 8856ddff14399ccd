import random

from model.decoder import Decoder, first_difference
from model.packets import join_event, mask
from model.port import REGISTER_CTRL, mask_register, match_register
from model.top import CTRL_CAPTURE, CTRL_DRAIN, CTRL_WRAP, PORTS, TraceTop


def enable(port, pairs=0):
    port.write_register(REGISTER_CTRL, 1 | (pairs << 4))


def disable(port):
    port.write_register(REGISTER_CTRL, 0)


def set_pair(port, pair, match, pair_mask):
    for word in range(4):
        port.write_register(match_register(pair, word), (match >> (32 * word)) & mask(32))
        port.write_register(mask_register(pair, word), (pair_mask >> (32 * word)) & mask(32))


def make_top(wrap=False):
    top = TraceTop()
    top.write(0x000, CTRL_CAPTURE | CTRL_DRAIN | (CTRL_WRAP if wrap else 0))
    return top


def kept_events(port):
    return [record.event for record in port.kept]


def decode(words):
    decoder = Decoder()
    decoder.feed_words(words)
    return decoder


def compare_ports(top, decoder):
    for port in top.ports:
        difference = first_difference(kept_events(port), decoder.events[port.number])
        assert difference is None, f"port {port.number}: {difference}"


class Traffic:
    """Random events with local addresses on one time base, with control actions."""

    def __init__(self, top, seed, ports=PORTS):
        self.top = top
        self.rng = random.Random(seed)
        self.ports = list(range(ports))
        self.time = 1000
        self.recent = {port: [] for port in self.ports}

    def address(self, port):
        rng = self.rng
        recent = self.recent[port]
        choice = rng.random()
        if recent and choice < 0.35:
            address = rng.choice(recent[-10:])
        elif recent and choice < 0.6:
            address = (recent[-1] + rng.randint(-0x8000, 0x7FFF)) & mask(48)
        elif recent and choice < 0.8:
            address = (recent[-1] + rng.randint(-0x8000_0000, 0x7FFF_FFFF)) & mask(48)
        else:
            address = rng.getrandbits(48)
        recent.append(address)
        return address

    def event(self, port):
        rng = self.rng
        return join_event(rng.getrandbits(16), self.address(port), rng.getrandbits(64))

    def advance_time(self):
        rng = self.rng
        choice = rng.random()
        if choice < 0.002:
            self.time = rng.randint(0, 50)
        elif choice < 0.01:
            self.time += rng.choice([255, 256, 300, 5000])
        else:
            self.time += rng.choice([0, 0, 0, 1, 1, 2, 7, 40])
        for port in self.top.ports:
            port.set_time(self.time)

    def step(self, controls=True):
        rng = self.rng
        port = self.top.ports[rng.choice(self.ports)]
        self.advance_time()
        choice = rng.random()
        if controls and choice < 0.01:
            self.top.flush()
        elif controls and choice < 0.015:
            disable(port)
        elif controls and choice < 0.03 and not port.enabled:
            enable(port, pairs=port.filter.pair_enable)
        elif controls and choice < 0.05:
            port.idle(rng.randint(0, 40))
        else:
            port.accept(self.event(port.number))
