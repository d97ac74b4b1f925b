from pulse_table import table

# TIME BASE
FRACTION_BITS = 27
PHASE_BITS = 6
ACCUMULATOR_BITS = 49
R0 = 96_935_026  # round(13/18 * 2**27)
OFFSET_LIMIT = 19_387

# PARTITION SIZES
LANES = 6
TAPS = 5
ECHO_TAPS = 2
HISTORY = 38
DRAIN_CYCLES = 6
MEMORY_WORDS = 2048
CHIPS_PER_WORD = 16

PULSE = table()
CHIP_CODES = {0b00: 0, 0b01: 1, 0b11: -1, 0b10: 0}

# REGISTER OFFSETS
CTRL = 0x00
STATUS = 0x04
PKT_LEN = 0x08
LOOP_START = 0x0C
LOOP_LEN = 0x10
LOOP_REPEAT = 0x14
OFFSET = 0x18
ECHO0 = 0x1C
ECHO1 = 0x20
TRIG_IGNORED = 0x24


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat12(value):
    return max(-2048, min(2047, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class Source:
    def __init__(self):
        self.memory = [None] * MEMORY_WORDS
        self.pkt_len = 1
        self.loop_start = 0
        self.loop_len = 32
        self.loop_repeat = 0
        self.offset = 0
        self.echoes = [(0, 0, 0)] * ECHO_TAPS
        self.saturated = 0

    # HOST WRITES
    def write_memory(self, word, data):
        assert 0 <= word < MEMORY_WORDS
        self.memory[word] = data & 0xFFFFFFFF

    def write_register(self, offset, data):
        if offset == PKT_LEN:
            value = data & 0x1FFFF
            assert 1 <= value <= 32768
            self.pkt_len = value
        elif offset == LOOP_START:
            self.loop_start = data & 0x7FFF
        elif offset == LOOP_LEN:
            value = data & 0x3FF
            assert 32 <= value <= 512
            self.loop_len = value
        elif offset == LOOP_REPEAT:
            value = data & 0x1FFF
            assert value <= 4096
            self.loop_repeat = value
        elif offset == OFFSET:
            value = signed(data, 16)
            assert -OFFSET_LIMIT <= value <= OFFSET_LIMIT
            self.offset = value
        elif offset in (ECHO0, ECHO1):
            delay = data & 0x3F
            assert delay <= 32
            gain_i = signed(data >> 8, 4)
            gain_q = signed(data >> 12, 4)
            self.echoes[(offset - ECHO0) // 4] = (delay, gain_i, gain_q)
        else:
            raise ValueError(f"no writable register at offset {offset:#x}")

    def check_arm(self):
        if self.loop_repeat:
            assert self.loop_start + self.loop_len <= self.pkt_len

    # PLAYED CHIP STREAM
    def played_length(self):
        return self.pkt_len + self.loop_repeat * self.loop_len

    def memory_chip(self, index):
        word = self.memory[index // CHIPS_PER_WORD]
        assert word is not None, f"chip {index} was never written"
        return CHIP_CODES[(word >> (2 * (index % CHIPS_PER_WORD))) & 3]

    def played_chip(self, index):
        if index < 0 or index >= self.played_length():
            return 0
        loop_end = self.loop_start + self.loop_len
        if index < loop_end:
            return self.memory_chip(index)
        if index < loop_end + self.loop_repeat * self.loop_len:
            return self.memory_chip(self.loop_start + (index - loop_end) % self.loop_len)
        return self.memory_chip(index - self.loop_repeat * self.loop_len)

    # TIME BASE
    def step(self):
        return R0 + self.offset

    def playback_cycles(self):
        cycle_step = LANES * self.step()
        limit = (self.played_length() + 4) << FRACTION_BITS
        return -(-limit // cycle_step)

    def lane_positions(self, cycle):
        step = self.step()
        time = LANES * step * cycle
        assert 0 <= time < 1 << ACCUMULATOR_BITS
        positions = []
        for lane in range(LANES):
            position = time + lane * step
            assert position < 1 << ACCUMULATOR_BITS
            positions.append((position >> FRACTION_BITS, (position >> (FRACTION_BITS - PHASE_BITS)) % 64))
        first_chip = positions[0][0]
        assert all(0 <= chip - first_chip <= TAPS - 1 for chip, _ in positions)
        return positions

    # INTERPOLATOR
    def lane_samples(self, cycle):
        samples = []
        for chip, phase in self.lane_positions(cycle):
            row = PULSE[phase]
            sample = sum(self.played_chip(chip - tap) * row[tap] for tap in range(TAPS))
            assert fits(sample, 13)
            samples.append(sample)
        return samples

    # MULTIPATH
    def cycles(self):
        """Yield the six (I, Q) pairs of every playback and drain cycle."""
        playback = self.playback_cycles()
        assert (LANES * self.step() * (playback - 1)) >> FRACTION_BITS < self.played_length() + 4
        history = [0] * HISTORY
        previous_chip = None
        for cycle in range(playback + DRAIN_CYCLES):
            lanes = [0] * LANES
            if cycle < playback:
                chip = self.lane_positions(cycle)[0][0]
                assert previous_chip is None or chip - previous_chip in (4, 5)
                previous_chip = chip
                lanes = self.lane_samples(cycle)
            pairs = []
            for sample in lanes:
                history = history[1:] + [sample]
                y_i = 8 * sample
                y_q = 0
                for delay, gain_i, gain_q in self.echoes:
                    delayed = history[HISTORY - 1 - delay]
                    y_i += gain_i * delayed
                    y_q += gain_q * delayed
                assert fits(y_i, 17) and fits(y_q, 17)
                rounded_i = (y_i + 4) >> 3
                rounded_q = (y_q + 4) >> 3
                if sat12(rounded_i) != rounded_i or sat12(rounded_q) != rounded_q:
                    self.saturated += 1
                pairs.append((sat12(rounded_i), sat12(rounded_q)))
            yield pairs
