#!/usr/bin/env python3
"""Bit-exact, cycle-level reference model of jalori_rtb (Jalori-RTB interface).

We step the model once per core cycle with the inputs of that cycle and it
returns the up_valid, up_tag and up_sample of that cycle. Register accesses are
applied at the edge that ends the cycle, as a completed AXI4-Lite handshake
would be. The AXI channel timing itself is left to the testbench.
"""

import math
import sys
from dataclasses import dataclass, field

# Point interval, latency and first read per DISTANCE_UNITS
TIMING = {3: (8, 27, 12), 2: (10, 30, 15)}

ID_VALUE = 0x4A520001
OKAY, SLVERR = 0, 2

SYNC, IDLE, BURST = 0, 1, 2
SAMPLES_PER_BURST = 256
COUNTER_MAX = 0xFFFF

CHANNELS = 16
SLOTS = 4
READS = 8

# Register offsets
REG_ID = 0x000
REG_CONTROL = 0x004
REG_CAPTURE_STATUS = 0x008
REG_DROPPED_REQUESTS = 0x00C
REG_IGNORED_STROBES = 0x010
REG_DISCARDED_BURSTS = 0x014
REG_REFUSED_WRITES = 0x018
REG_ZONE_START = 0x01C
REG_SOURCE = 0x040
REG_CENTRE = 0x100
REG_WEIGHT = 0x200


def source_address(event, axis):
    return REG_SOURCE + 16 * event + 4 * axis


def centre_address(channel, axis):
    return REG_CENTRE + 16 * channel + 4 * axis


def weight_address(event, channel):
    return REG_WEIGHT + 4 * (16 * event + channel)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def distance(point, centre):
    return math.isqrt(sum((a - b) ** 2 for a, b in zip(point, centre)))


def round_sum(total):
    """S / 32 rounded half to even."""
    quotient = total // 32
    remainder = total - 32 * quotient
    if remainder > 16:
        return quotient + 1
    if remainder == 16:
        return quotient + (quotient % 2)
    return quotient


def term_index(delay):
    """n and f of a delay D."""
    return delay >> 3, delay & 7


def interpolate(fraction, first, second):
    return (8 - fraction) * first + fraction * second


@dataclass
class Config:
    zone_start: int = 0
    source: list = field(default_factory=lambda: [[0, 0, 0] for _ in range(SLOTS)])
    centre: list = field(default_factory=lambda: [[0, 0, 0] for _ in range(CHANNELS)])
    weight: list = field(default_factory=lambda: [[0] * CHANNELS for _ in range(SLOTS)])

    def copy(self):
        return Config(self.zone_start,
                      [list(v) for v in self.source],
                      [list(v) for v in self.centre],
                      [list(v) for v in self.weight])

    def decode(self, address):
        """Field of a configuration register, or None."""
        address &= 0xFFC
        if address == REG_ZONE_START:
            return ("zone_start",)
        if REG_SOURCE <= address < REG_SOURCE + 16 * SLOTS and address & 0xC != 0xC:
            return ("source", (address - REG_SOURCE) >> 4, (address >> 2) & 3)
        if REG_CENTRE <= address < REG_CENTRE + 16 * CHANNELS and address & 0xC != 0xC:
            return ("centre", (address - REG_CENTRE) >> 4, (address >> 2) & 3)
        if REG_WEIGHT <= address < REG_WEIGHT + 4 * SLOTS * CHANNELS:
            index = (address - REG_WEIGHT) >> 2
            return ("weight", index >> 4, index & 15)
        return None

    def read(self, key):
        if key[0] == "zone_start":
            return self.zone_start
        if key[0] == "source":
            return self.source[key[1]][key[2]] & 0xFFFF
        if key[0] == "centre":
            return self.centre[key[1]][key[2]] & 0xFFFF
        return self.weight[key[1]][key[2]]

    def write(self, key, data):
        if key[0] == "zone_start":
            self.zone_start = data & 0x3FFFF
        elif key[0] == "source":
            self.source[key[1]][key[2]] = signed(data, 16)
        elif key[0] == "centre":
            self.centre[key[1]][key[2]] = signed(data, 16)
        else:
            self.weight[key[1]][key[2]] = data & 0x3F


def point_terms(config, point):
    """Per (event, channel): (D, n, f, weight) of a point."""
    tx = [distance(point, config.source[e]) for e in range(SLOTS)]
    rx = [distance(point, config.centre[c]) for c in range(CHANNELS)]
    terms = {}
    for e in range(SLOTS):
        for c in range(CHANNELS):
            delay = tx[e] + rx[c] - config.zone_start
            n, f = term_index(delay)
            terms[e, c] = (delay, n, f, config.weight[e][c])
    return terms


def read_channels(read):
    """Event and channels of read j."""
    first = 8 * (read // 4)
    return read % 4, range(first, first + 8)


def read_sum(terms, read, slot_valid, samples):
    """Sum of the eight terms of one read, with samples[e][c] a list of 256."""
    event, channels = read_channels(read)
    total = 0
    if not slot_valid:
        return 0
    for c in channels:
        _, n, f, w = terms[event, c]
        if 0 <= n <= 254:
            stream = samples[event][c]
            total += w * interpolate(f, stream[n], stream[n + 1])
    return total


@dataclass
class Capture:
    state: int = SYNC
    quiet: int = 0
    pointer: int = 0
    flags: list = field(default_factory=lambda: [False] * SLOTS)
    count: int = 0
    overlong: bool = False
    last: int = 0
    slot: int = 0

    def copy(self):
        return Capture(self.state, self.quiet, self.pointer, list(self.flags),
                       self.count, self.overlong, self.last, self.slot)

    def status(self):
        flags = sum(1 << e for e in range(SLOTS) if self.flags[e])
        return (self.pointer | flags << 4 | self.count << 8
                | int(self.overlong) << 17 | self.state << 24)


@dataclass
class Cycle:
    """Inputs of one core cycle, as seen just before the edge that ends it."""
    core_rst_n: int = 1
    cfg_rst_n: int = 1
    strobe: int = 0
    samples: tuple = (0,) * CHANNELS
    valid: int = 0
    tag: int = 0
    x: int = 0
    y: int = 0
    z: int = 0
    writes: list = field(default_factory=list)   # (address, data, strobes)
    reads: list = field(default_factory=list)    # address


@dataclass
class Point:
    cycle: int
    tag: int
    terms: dict
    total: int = 0


class RtbModel:
    def __init__(self, distance_units=3, cfg_phase=0):
        self.interval, self.latency, self.first_read = TIMING[distance_units]
        # cfg_clk edges are the core edges whose cycle number has this parity
        self.cfg_phase = cfg_phase
        self.cycle = 0
        self.config = Config()
        self.capture = Capture()
        self.history = [self.capture.copy(), self.capture.copy()]
        self.buffer = [[0] * SAMPLES_PER_BURST for _ in range(CHANNELS)]
        self.samples = [[[0] * (SAMPLES_PER_BURST + 1) for _ in range(CHANNELS)]
                        for _ in range(SLOTS)]
        self.counters = {"dropped": 0, "ignored": 0, "discarded": 0, "refused": 0}
        self.points = []
        self.last_accept = None
        self.output = (0, 0, 0)
        self.restart = None
        self.restart_hold = False
        self.clear = False
        # Edges since release, per reset and clock domain
        self.sync = {"core@core": 0, "cfg@core": 0, "core@cfg": 0, "cfg@cfg": 0}
        self.read_results = []
        self.write_results = []

    # Reset synchronizers

    def _served(self, key, level):
        if not level:
            self.sync[key] = 0
            return False
        served = self.sync[key] >= 2
        self.sync[key] = min(self.sync[key] + 1, 2)
        return served

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def visible(self):
        """Capture state as read in the current cycle.

        A strobe in cycle t shows from cycle t + 2 (the valid flag rule), so
        reads and points see the state left by the edge two cycles back.
        """
        return self.history[1]

    def in_flight(self, edge):
        return any(p.cycle + 1 <= edge <= p.cycle + self.latency for p in self.points)

    # Registers

    def _read(self, address, core_served):
        address &= 0xFFC
        key = self.config.decode(address)
        if key is not None:
            return self.config.read(key), OKAY
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_CONTROL:
            return 0, OKAY
        if address == REG_REFUSED_WRITES:
            return self.counters["refused"], OKAY
        core_registers = {
            REG_CAPTURE_STATUS: None,
            REG_DROPPED_REQUESTS: "dropped",
            REG_IGNORED_STROBES: "ignored",
            REG_DISCARDED_BURSTS: "discarded",
        }
        if address in core_registers:
            if not core_served:
                return 0, SLVERR
            name = core_registers[address]
            if name is None:
                return self.visible().status(), OKAY
            return self.counters[name], OKAY
        return 0, SLVERR

    def _write(self, address, data, strobes, core_served, edge):
        address &= 0xFFC
        key = self.config.decode(address)
        refused = strobes != 0xF
        if key is not None:
            refused = refused or self.in_flight(edge)
        elif address == REG_CONTROL:
            refused = refused or not core_served
        else:
            refused = True
        if refused:
            self._count("refused")
            return SLVERR
        if key is not None:
            self.config.write(key, data)
        else:
            if data >> 4 & 1:
                self.restart = data & 3
            if data >> 8 & 1:
                self.clear = True
        return OKAY

    # One core cycle

    def step(self, cycle):
        self.cycle += 1
        edge = self.cycle
        cfg_edge = edge % 2 == self.cfg_phase

        # Asynchronous resets
        if not cycle.core_rst_n or not cycle.cfg_rst_n:
            self.output = (0, 0, 0)
            self.points = []
        if not cycle.cfg_rst_n:
            self.config = Config()
            self.counters = dict.fromkeys(self.counters, 0)
        output = self.output

        core_served = self._served("core@core", cycle.core_rst_n)
        cfg_served = self._served("cfg@core", cycle.cfg_rst_n)
        self.history = [self.capture.copy(), self.history[0]]

        # Register accesses at cfg_clk edges
        self.read_results = []
        self.write_results = []
        if cfg_edge:
            core_served_cfg = self._served("core@cfg", cycle.core_rst_n)
            cfg_served_cfg = self._served("cfg@cfg", cycle.cfg_rst_n)
            if cfg_served_cfg:
                self.read_results = [self._read(a, core_served_cfg) for a in cycle.reads]
                self.write_results = [self._write(a, d, s, core_served_cfg, edge)
                                      for a, d, s in cycle.writes]
        elif cycle.reads or cycle.writes:
            raise ValueError(f"register access at core edge {edge}, not a cfg_clk edge")

        counting = core_served and cfg_served
        if not counting:
            for name in ("dropped", "ignored", "discarded"):
                self.counters[name] = 0
        if self.clear:
            self.counters = dict.fromkeys(self.counters, 0)
            self.clear = False

        # Capture
        capture = self.capture
        # A restart written at edge H acts at edge H + 1, so cycle H + 1 is
        # not a quiet cycle of the sync that follows
        if not core_served:
            self.capture = Capture()
        elif self.restart is not None:
            capture.state, capture.quiet, capture.pointer = SYNC, 0, self.restart
            capture.count, capture.overlong = 0, False
        elif self.restart_hold:
            capture.quiet = 0
        else:
            self._capture(cycle, counting, edge)
        self.restart_hold = self.restart is not None and core_served
        self.restart = None

        # Request acceptance
        if cycle.valid and core_served and cfg_served:
            if self.last_accept is not None and edge - self.last_accept < self.interval:
                if counting:
                    self._count("dropped")
            else:
                self.last_accept = edge
                point = (signed(cycle.x, 16), signed(cycle.y, 16), signed(cycle.z, 16))
                self.points.append(Point(edge, cycle.tag, point_terms(self.config, point)))

        # Reads of points in flight, then the output of the next cycle
        flags = self.visible().flags
        next_output = (0,) + self.output[1:]
        for point in self.points:
            read = edge - point.cycle - self.first_read
            if 0 <= read < READS:
                event = read % 4
                point.total += read_sum(point.terms, read, flags[event], self.samples)
            if edge + 1 == point.cycle + self.latency:
                next_output = (1, point.tag, round_sum(point.total))
        self.points = [p for p in self.points if p.cycle + self.latency > edge]
        self.output = next_output
        return output

    def _capture(self, cycle, counting, edge):
        capture = self.capture
        if capture.state == SYNC:
            capture.quiet = 0 if cycle.strobe else capture.quiet + 1
            if capture.quiet == 8:
                capture.state = IDLE
        elif capture.state == IDLE:
            if cycle.strobe:
                capture.state, capture.slot, capture.last = BURST, capture.pointer, edge
                capture.flags[capture.slot] = False
                capture.count, capture.overlong = 1, False
                for c in range(CHANNELS):
                    self.buffer[c][0] = signed(cycle.samples[c], 10)
        elif cycle.strobe:
            if edge - capture.last <= 3:
                if counting:
                    self._count("ignored")
            else:
                if capture.count < SAMPLES_PER_BURST:
                    for c in range(CHANNELS):
                        self.buffer[c][capture.count] = signed(cycle.samples[c], 10)
                    capture.count += 1
                else:
                    capture.overlong = True
                capture.last = edge
        elif edge - capture.last == 8:
            if capture.count == SAMPLES_PER_BURST and not capture.overlong:
                capture.flags[capture.slot] = True
                for c in range(CHANNELS):
                    self.samples[capture.slot][c] = self.buffer[c] + [0]
            elif counting:
                self._count("discarded")
            capture.pointer = (capture.pointer + 1) % SLOTS
            capture.state, capture.count, capture.overlong = IDLE, 0, False


# Self-test


def _run(model, cycles):
    return [model.step(c) for c in cycles]


def _burst(samples, gap=4, first=None):
    """Cycles of one burst: sample lists, strobes every gap cycles."""
    cycles = []
    for index, values in enumerate(samples):
        if index:
            cycles += [Cycle() for _ in range(gap - 1)]
        cycles.append(Cycle(strobe=1, samples=tuple(v & 0x3FF for v in values)))
    return cycles


def _quiet(count):
    return [Cycle() for _ in range(count)]


def _write(address, data):
    return Cycle(writes=[(address, data, 0xF)])


def self_test():
    failures = []
    checks = []

    def expect(name, seen, wanted):
        checks.append(name)
        if seen != wanted:
            failures.append(f"{name}: expected {wanted}, seen {seen}")

    # Rounding examples of the interface
    expect("round 257544", round_sum(257544), 8048)
    expect("round 48", round_sum(48), 2)
    expect("round 80", round_sum(80), 2)
    expect("round -48", round_sum(-48), -2)
    expect("round -16", round_sum(-16), 0)
    expect("round 17", round_sum(17), 1)
    expect("single term", 63 * interpolate(0, 511, 0), 257544)

    # Distance, index and fraction
    expect("distance 3-4-12", distance((3, 4, 12), (0, 0, 0)), 13)
    expect("distance extreme",
           distance((32767,) * 3, (-32768,) * 3), 113509)
    expect("index -1", term_index(-1), (-1, 7))
    expect("index 2039", term_index(2039), (254, 7))

    # A point through the whole model with one used term (w = 63, f = 0, s(n) = 511)
    model = RtbModel()
    cycles = _quiet(7)
    for c in [_write(REG_ZONE_START, 16), _write(weight_address(0, 0), 63)]:
        cycles += [c, Cycle()]
    # Source 0 and centre 0 at the origin and the point at z = 40 give n = 8
    stream = [[0] * CHANNELS for _ in range(SAMPLES_PER_BURST)]
    stream[8][0] = 511
    cycles += _quiet(8) + _burst(stream) + _quiet(12)
    request = len(cycles) + 1
    cycles += [Cycle(valid=1, tag=0x5A, z=40)] + _quiet(40)
    outputs = _run(model, cycles)
    pulses = [(i + 1, o) for i, o in enumerate(outputs) if o[0]]
    expect("pulses", pulses, [(request + model.latency, (1, 0x5A, 8048))])
    expect("status after burst", model.visible().status(), 0x01000010 | 0x1)

    # Ignored strobes, a short burst and the slot pointer
    model = RtbModel()
    cycles = _quiet(12)
    short = _burst([[1] * CHANNELS] * 10)
    short.insert(5, Cycle(strobe=1))
    cycles += short + _quiet(9)
    cycles += _burst([[2] * CHANNELS] * SAMPLES_PER_BURST) + _quiet(12)
    _run(model, cycles)
    expect("ignored", model.counters["ignored"], 1)
    expect("discarded", model.counters["discarded"], 1)
    expect("status after two bursts", model.visible().status(), 0x01000022)

    # Sync after reset, where a strobe after seven quiet cycles is ignored
    model = RtbModel()
    cycles = [Cycle(core_rst_n=0)] * 3 + _quiet(2) + [Cycle(strobe=1)]
    cycles += _quiet(7) + [Cycle(strobe=1)] + _quiet(8) + [Cycle(strobe=1)]
    _run(model, cycles)
    expect("burst after sync", (model.capture.state, model.capture.count), (BURST, 1))
    expect("sync strobes not counted", model.counters["ignored"], 0)

    # Restart while idle, where a strobe nine cycles after the handshake still finds sync
    model = RtbModel()
    cycles = _quiet(15) + [Cycle(writes=[(REG_CONTROL, 0x12, 0xF)])]
    cycles += _quiet(8) + [Cycle(strobe=1)] + _quiet(7)
    _run(model, cycles)
    expect("restart pointer", model.capture.pointer, 2)
    expect("sync after restart", model.capture.state, SYNC)
    _run(model, [Cycle(), Cycle(strobe=1)])
    expect("burst after restart", (model.capture.state, model.capture.slot), (BURST, 2))

    # Spacing and register refusals
    model = RtbModel()
    cycles = _quiet(4) + [Cycle(valid=1, tag=1)] + _quiet(6) + [Cycle(valid=1, tag=2)]
    cycles += [Cycle(valid=1, tag=3)] + _quiet(2)
    cycles += [Cycle(writes=[(REG_ZONE_START, 5, 0xF)])] + _quiet(40)
    outputs = _run(model, cycles)
    expect("tags", [o[1] for o in outputs if o[0]], [1, 3])
    expect("dropped", model.counters["dropped"], 1)
    expect("refused in flight", model.counters["refused"], 1)

    for line in failures:
        print("FAIL", line)
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
