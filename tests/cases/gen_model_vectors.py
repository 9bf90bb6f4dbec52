#!/usr/bin/env python3
"""Writes the model run's vectors, model_config.hex, model_events.hex and
model_pulses.hex in this folder, from a fixed stimulus through model/rtb_model.py.

model_config.hex: {address[11:0], data[31:0]} per register write, ended by address FFF.
model_events.hex: {kind[3:0], cycle[19:0], payload[159:0]}, by cycle from 1; kind 1 is
a strobe (payload adc_data), 2 a request (payload {tag, x, y, z}), 3 core_rst_n low
from that cycle, 4 core_rst_n high from that cycle, F the end (cycle = length).
model_pulses.hex: {cycle[19:0], up_tag[7:0], up_sample[19:0]} per up_valid pulse,
ended by cycle FFFFF.
"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parents[1] / "model"))

import rtb_model as rm  # noqa: E402

SEED = 7
KIND_STROBE, KIND_REQUEST, KIND_RESET, KIND_RELEASE, KIND_END = 1, 2, 3, 4, 0xF


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.strobes = {}
        self.requests = {}
        self.resets = {}

    def adc(self):
        values = []
        for _ in range(rm.CHANNELS):
            pick = self.rng.randrange(16)
            values.append(0x200 if pick == 0 else 0x1FF if pick == 1 else self.rng.randrange(1024))
        return values

    def burst(self, first, samples):
        """Strobes mostly four cycles apart, a few later, a few early ones ignored."""
        cycle = first
        for index in range(samples):
            self.strobes[cycle] = self.adc()
            if index == samples - 1:
                break
            gap = 4 if self.rng.random() < 0.9 else self.rng.randint(5, 8)
            if self.rng.random() < 0.03:
                self.strobes[cycle + self.rng.randint(1, 3)] = self.adc()
            cycle += gap
        return cycle

    def point(self, cycle):
        if self.rng.random() < 0.25:
            x, y, z = (self.rng.randrange(-32768, 32768) for _ in range(3))
        else:
            x = self.rng.randint(-400, 400)
            y = self.rng.randint(-400, 400)
            z = self.rng.randint(200, 1200)
        self.requests[cycle] = (self.rng.randrange(256), x, y, z)

    def points(self, first, last):
        """Requests mostly every eight cycles, some later, some too early."""
        cycle = first
        while cycle <= last:
            self.point(cycle)
            pick = self.rng.random()
            cycle += 8 if pick < 0.8 else self.rng.randint(9, 14) if pick < 0.93 else self.rng.randint(1, 7)
        return cycle


def configuration(rng):
    writes = [(rm.REG_ZONE_START, 700)]
    for e in range(rm.SLOTS):
        source = (rng.randint(-150, 150), rng.randint(-150, 150), rng.randint(-400, -100))
        writes += [(rm.source_address(e, a), source[a] & 0xFFFF) for a in range(3)]
    for c in range(rm.CHANNELS):
        centre = (-150 + 100 * (c % 4) + rng.randint(-20, 20),
                  -150 + 100 * (c // 4) + rng.randint(-20, 20), rng.randint(-10, 10))
        writes += [(rm.centre_address(c, a), centre[a] & 0xFFFF) for a in range(3)]
    for e in range(rm.SLOTS):
        for c in range(rm.CHANNELS):
            writes.append((rm.weight_address(e, c), rng.randint(0, 63)))
    return writes


def build(rng):
    stream = Stream(rng)
    stream.resets[1] = 0
    stream.resets[5] = 1

    # Four events, points from the second on
    cycle = 20
    for event in range(4):
        last = stream.burst(cycle, rm.SAMPLES_PER_BURST)
        if event:
            stream.points(cycle + 5, last - 10)
        cycle = last + rng.randint(9, 16)

    # Points on all four slots, then a short burst with points running
    cycle = stream.points(cycle, cycle + 1300)
    last = stream.burst(cycle + 3, 60)
    cycle = stream.points(cycle, last + 40)

    # Core reset with points in flight, then one event and points
    reset = cycle - 15
    for r in [c for c in stream.requests if c >= reset]:
        del stream.requests[r]
    stream.resets[reset] = 0
    stream.resets[reset + 10] = 1
    stream.points(reset + 3, reset + 12)
    first = reset + 40
    last = stream.burst(first, rm.SAMPLES_PER_BURST)
    stream.points(first + 30, last + 300)
    length = max(stream.requests) + 40
    return stream, length


def run(stream, length, writes):
    model = rm.RtbModel()
    for address, data in writes:
        model.config.write(model.config.decode(address), data)
    # The configuration reset is long released when the stream starts
    model.sync["cfg@core"] = model.sync["cfg@cfg"] = 2
    level = 1
    pulses = []
    for k in range(1, length + 1):
        level = stream.resets.get(k, level)
        cycle = rm.Cycle(core_rst_n=level)
        if k in stream.strobes:
            cycle.strobe = 1
            cycle.samples = tuple(stream.strobes[k])
        if k in stream.requests:
            tag, x, y, z = stream.requests[k]
            cycle.valid, cycle.tag = 1, tag
            cycle.x, cycle.y, cycle.z = x & 0xFFFF, y & 0xFFFF, z & 0xFFFF
        valid, tag, sample = model.step(cycle)
        if valid:
            pulses.append((k, tag, sample))
    return pulses


def main():
    rng = random.Random(SEED)
    writes = configuration(rng)
    stream, length = build(rng)
    pulses = run(stream, length, writes)

    header = "// Written by tests/cases/gen_model_vectors.py from model/rtb_model.py\n"
    with open(HERE / "model_config.hex", "w") as out:
        out.write(header)
        for address, data in writes:
            out.write(f"{address << 32 | data:011x}\n")
        out.write(f"{0xFFF << 32:011x}\n")

    events = []
    for cycle, level in stream.resets.items():
        events.append((cycle, KIND_RELEASE if level else KIND_RESET, 0))
    for cycle, values in stream.strobes.items():
        payload = sum((v & 0x3FF) << (10 * c) for c, v in enumerate(values))
        events.append((cycle, KIND_STROBE, payload))
    for cycle, (tag, x, y, z) in stream.requests.items():
        payload = tag << 48 | (x & 0xFFFF) << 32 | (y & 0xFFFF) << 16 | (z & 0xFFFF)
        events.append((cycle, KIND_REQUEST, payload))
    events.sort()
    events.append((length, KIND_END, 0))
    with open(HERE / "model_events.hex", "w") as out:
        out.write(header)
        for cycle, kind, payload in events:
            out.write(f"{kind << 180 | cycle << 160 | payload:046x}\n")

    with open(HERE / "model_pulses.hex", "w") as out:
        out.write(header)
        for cycle, tag, sample in pulses:
            out.write(f"{cycle << 28 | tag << 20 | (sample & 0xFFFFF):012x}\n")
        out.write(f"{0xFFFFF << 28:012x}\n")

    nonzero = sum(1 for p in pulses if p[2])
    print(f"{len(events) - 1} events over {length} cycles, {len(pulses)} pulses ({nonzero} non-zero)")


if __name__ == "__main__":
    main()
