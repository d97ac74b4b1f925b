#!/usr/bin/env python3
import os
import random
import sys
from fractions import Fraction

import source
from source import (CHIPS_PER_WORD, DRAIN_CYCLES, ECHO0, ECHO1, ECHO_TAPS, FRACTION_BITS, LANES,
                    LOOP_LEN, LOOP_REPEAT, LOOP_START, OFFSET, PKT_LEN, PULSE, R0, TAPS, Source)
from top import (LATENCY, MEMORY_STRIDE, NO_TRIGGER, NOISE_SEED, REGISTER_BASE,
                 REGISTER_STRIDE, SOURCES, Tsg, seed_constant)

FORMAT_TAG = 0x54534731
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
CODES = {0: 0b00, 1: 0b01, -1: 0b11}


class Packet:
    def __init__(self, codes, loop_start=0, loop_len=32, loop_repeat=0, offset=0, echoes=(),
                 length=None):
        self.codes = codes
        self.length = length or len(codes)
        self.loop_start = loop_start
        self.loop_len = loop_len
        self.loop_repeat = loop_repeat
        self.offset = offset
        self.echoes = list(echoes) + [(0, 0, 0)] * (ECHO_TAPS - len(echoes))

    def writes(self, index):
        padded = self.codes + [0] * (-len(self.codes) % CHIPS_PER_WORD)
        result = []
        for word in range(len(padded) // CHIPS_PER_WORD):
            data = 0
            for position in range(CHIPS_PER_WORD):
                data |= padded[word * CHIPS_PER_WORD + position] << (2 * position)
            result.append((MEMORY_STRIDE * index + 4 * word, data))

        base = REGISTER_BASE + REGISTER_STRIDE * index
        result.append((base + PKT_LEN, self.length))
        result.append((base + LOOP_START, self.loop_start))
        result.append((base + LOOP_LEN, self.loop_len))
        result.append((base + LOOP_REPEAT, self.loop_repeat))
        result.append((base + OFFSET, self.offset & 0xFFFF))
        for register, (delay, gain_i, gain_q) in zip((ECHO0, ECHO1), self.echoes):
            result.append((base + register, delay | (gain_i & 0xF) << 8 | (gain_q & 0xF) << 12))
        return result


class Scenario:
    def __init__(self, name, packets, triggers, noise_level=0, seed=None, cycles=None):
        self.name = name
        self.writes = []
        for index, packet in enumerate(packets):
            if packet is not None:
                self.writes += packet.writes(index)
        if seed is not None:
            self.writes.append((NOISE_SEED, seed))
        self.out_ctrl = noise_level << 4 | 1
        self.triggers = triggers
        self.cycles = cycles

    def model(self):
        tsg = Tsg()
        for address, data in self.writes:
            tsg.write(address, data)
        if self.cycles is None:
            ends = []
            for unit, trigger in zip(tsg.sources, self.triggers):
                if trigger != NO_TRIGGER:
                    ends.append(trigger + LATENCY + unit.playback_cycles() + DRAIN_CYCLES)
            self.cycles = max(ends) + 4
        frames = tsg.run(self.out_ctrl, self.triggers, self.cycles)
        return tsg, frames

    def save(self, frames):
        words = [FORMAT_TAG, len(self.writes)]
        for address, data in self.writes:
            words += [address, data]
        words.append(self.out_ctrl)
        words += self.triggers
        words.append(self.cycles)
        assert len(words) <= 65536
        with open(os.path.join(CASES, self.name + ".scn.hex"), "w") as handle:
            handle.writelines(f"{word:08x}\n" for word in words)
        with open(os.path.join(CASES, self.name + ".exp.hex"), "w") as handle:
            handle.writelines(f"{frame << 144 | data:037x}\n" for frame, data in frames)


def random_codes(rng, count):
    return [rng.getrandbits(2) for _ in range(count)]


def random_packet(rng, length, *settings):
    """Random chips, with the rest of the last word filled too so that chips past PKT_LEN are not 0."""
    codes = random_codes(rng, length + -length % CHIPS_PER_WORD)
    return Packet(codes, *settings, length=length)


# SCENARIOS
def workload():
    rng = random.Random(1001)
    packets = [
        random_packet(rng, 320, 40, 64, 190, 19387, [(5, 3, -2), (17, -4, 5)]),
        random_packet(rng, 291, 100, 128, 95, -19387, [(9, -2, 1), (32, 2, -3)]),
        random_packet(rng, 256, 13, 200, 60, 0, [(1, 6, 0), (24, -1, -7)]),
        random_packet(rng, 377, 64, 96, 120, 5000, [(12, -8, 7), (30, 7, -8)]),
    ]
    seed = rng.getrandbits(32)
    return Scenario("workload", packets, [4, 150, 300, 450], noise_level=9, seed=seed)


def loops():
    rng = random.Random(1002)
    packets = [
        random_packet(rng, 96, 20, 32, 4096, 19387),
        random_packet(rng, 645, 37, 512, 3, -7000),
        None,
        None,
    ]
    return Scenario("loops", packets, [4, 2000, NO_TRIGGER, NO_TRIGGER])


def drift():
    rng = random.Random(1003)
    packets = [
        random_packet(rng, 4096, 1024, 512, 64, 19387),
        random_packet(rng, 4096, 3001, 512, 64, -19387),
        None,
        None,
    ]
    return Scenario("drift", packets, [4, 4, NO_TRIGGER, NO_TRIGGER])


def saturating_codes(rng, count, delay):
    """Random chips with windows set so that s[t] and s[t - delay] peak with opposite signs."""
    values = [rng.choice((-1, 0, 0, 1)) for _ in range(count)]
    polarity = 1
    sample = delay + 8
    last_chip = -1
    while True:
        position = sample * R0
        earlier = (sample - delay) * R0
        chip, phase = position >> FRACTION_BITS, (position >> 21) % 64
        early_chip, early_phase = earlier >> FRACTION_BITS, (earlier >> 21) % 64
        if chip >= count:
            break
        # (y + 4) >>> 3 passes 2047 once y reaches 16,380
        strength = 15 * sum(map(abs, PULSE[phase])) + 8 * sum(map(abs, PULSE[early_phase]))
        if early_chip - TAPS + 1 > last_chip and strength >= 16380:
            for tap in range(TAPS):
                values[chip - tap] = polarity * sign(PULSE[phase][tap])
                values[early_chip - tap] = -polarity * sign(PULSE[early_phase][tap])
            polarity = -polarity
            last_chip = chip
        sample += 1
    return [CODES[value] if value else rng.choice((0b00, 0b10)) for value in values]


def sign(value):
    return (value > 0) - (value < 0)


def echo_sat():
    rng = random.Random(1004)
    codes = saturating_codes(rng, 380, 32) + random_codes(rng, 4)
    echoes = [(0, 7, -8), (32, -8, 7)]
    packets = [Packet(codes, echoes=echoes, length=380) for _ in range(SOURCES)]
    return Scenario("echo_sat", packets, [6, 6, 6, 6])


def noise():
    return Scenario("noise", [None] * SOURCES, [NO_TRIGGER] * SOURCES, noise_level=15,
                    seed=seed_constant(0), cycles=2000)


# SELF-CHECKS
def loaded_source(packet):
    unit = Source()
    for address, data in packet.writes(0):
        if address < REGISTER_BASE:
            unit.write_memory(address // 4, data)
        else:
            unit.write_register(address % REGISTER_STRIDE, data)
    return unit


def check_played_stream():
    rng = random.Random(7)
    for loop_start, loop_len, loop_repeat in ((20, 32, 5), (37, 512, 3), (0, 32, 0), (100, 64, 2)):
        codes = random_codes(rng, 700)
        unit = loaded_source(Packet(codes, loop_start, loop_len, loop_repeat))
        values = [source.CHIP_CODES[code] for code in codes]
        if loop_repeat:
            loop = values[loop_start:loop_start + loop_len]
            expected = values[:loop_start + loop_len] + loop * loop_repeat + values[loop_start + loop_len:]
        else:
            expected = values
        played = [unit.played_chip(index) for index in range(-3, len(expected) + 3)]
        assert played == [0] * 3 + expected + [0] * 3


def check_phase_32():
    rng = random.Random(8)
    unit = loaded_source(Packet(random_codes(rng, 400), offset=1234))
    assert PULSE[32] == [0, 0, 511, 0, 0]
    hits = 0
    for cycle in range(unit.playback_cycles()):
        for (chip, phase), sample in zip(unit.lane_positions(cycle), unit.lane_samples(cycle)):
            if phase == 32:
                assert sample == 511 * unit.played_chip(chip - 2)
                hits += 1
    assert hits > 0


# FIGURES FOR THE DOCUMENTS
def figures():
    largest = max(sum(abs(value) for value in row) for row in PULSE)
    assert largest <= 2047
    print(f"largest sum of |H| over a phase: {largest} (lane sample fits 12 bits, carried as 13)")

    unit = Source()
    unit.write_register(PKT_LEN, 32768)
    unit.write_register(LOOP_LEN, 512)
    unit.write_register(LOOP_REPEAT, 4096)
    unit.write_register(OFFSET, -source.OFFSET_LIMIT)
    cycles = unit.playback_cycles()
    last = unit.lane_positions(cycles - 1)
    final_time = LANES * unit.step() * cycles
    error = R0 - Fraction(13, 18) * 2 ** FRACTION_BITS
    walk = error * LANES * cycles / 2 ** FRACTION_BITS
    print(f"longest packet: {unit.played_length()} chips, {cycles} cycles, {LANES * cycles} samples")
    assert final_time < 1 << source.ACCUMULATOR_BITS
    print(f"  last lane chip {last[-1][0]}, final T {final_time:#x}, below 2^{source.ACCUMULATOR_BITS}")
    print(f"  R0 = {R0}, error {float(error):+.4f} * 2^-27 chip a sample, walk {float(walk):.5f} chip"
          f" ({float(walk * 64):.3f} phase steps)")


def main():
    check_played_stream()
    check_phase_32()
    figures()

    os.makedirs(CASES, exist_ok=True)
    for build in (workload, loops, drift, echo_sat, noise):
        scenario = build()
        tsg, frames = scenario.model()
        starts = sum(frame for frame, _ in frames)
        partition = sum(unit.saturated for unit in tsg.sources)
        print(f"{scenario.name}: W = {len(scenario.writes)}, V = {scenario.cycles}, frames {starts},"
              f" partition saturations {partition}, top saturations {tsg.saturated}")
        if scenario.name == "echo_sat":
            assert partition > 0 and tsg.saturated > 0
        scenario.save(frames)
    return 0


if __name__ == "__main__":
    sys.exit(main())
