from source import LANES, Source, fits, sat12

SOURCES = 4
LATENCY = 11
GENERATORS = 2 * LANES
NO_TRIGGER = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF

# ADDRESS MAP
MEMORY_BASE = 0x0000
MEMORY_STRIDE = 0x2000
REGISTER_BASE = 0x8000
REGISTER_STRIDE = 0x100
OUT_CTRL = 0xC010
NOISE_SEED = 0xC014


def seed_constant(generator):
    return (0x9E3779B9 * (generator + 1)) & MASK32


class Noise:
    def __init__(self, seed, level):
        assert 0 <= level <= 15
        self.level = level
        self.states = []
        for generator in range(GENERATORS):
            state = (seed ^ seed_constant(generator)) & MASK32
            self.states.append(state if state else seed_constant(generator))

    def values(self):
        """Noise of the current step for generators 0 to 11, then advance one step."""
        result = []
        for generator, state in enumerate(self.states):
            spread = sum((state >> shift) & 0xFF for shift in (0, 8, 16, 24)) - 510
            result.append((spread * self.level) >> 4)
            state ^= (state << 13) & MASK32
            state ^= state >> 17
            state ^= (state << 5) & MASK32
            assert state != 0
            self.states[generator] = state
        return result


class Tsg:
    def __init__(self):
        self.sources = [Source() for _ in range(SOURCES)]
        self.seed = 0
        self.saturated = 0

    def write(self, address, data):
        assert 0 <= address <= 0xFFFF and 0 <= data <= MASK32
        word_address = address & 0xFFFC
        if word_address < REGISTER_BASE:
            source = self.sources[word_address // MEMORY_STRIDE]
            source.write_memory((word_address % MEMORY_STRIDE) // 4, data)
        elif word_address < REGISTER_BASE + SOURCES * REGISTER_STRIDE:
            index = (word_address - REGISTER_BASE) // REGISTER_STRIDE
            self.sources[index].write_register(word_address % REGISTER_STRIDE, data)
        elif word_address == NOISE_SEED:
            self.seed = data
        else:
            raise ValueError(f"address {address:#06x} is not a configuration write")

    def run(self, out_ctrl, triggers, cycles):
        """Return (dac_frame, dac_data) for output cycles 0 to cycles - 1."""
        assert out_ctrl & 1 and out_ctrl & ~0xF1 == 0
        noise = Noise(self.seed, (out_ctrl >> 4) & 0xF)

        # SOURCE STREAMS
        streams = []
        for source, trigger in zip(self.sources, triggers):
            if trigger == NO_TRIGGER:
                streams.append(None)
                continue
            source.check_arm()
            streams.append((trigger + LATENCY, source.cycles()))

        frames = []
        for cycle in range(cycles):
            samples = []
            frame = 0
            for stream in streams:
                pairs = None
                if stream is not None and cycle >= stream[0]:
                    pairs = next(stream[1], None)
                    frame |= cycle == stream[0]
                samples.append(pairs or [(0, 0)] * LANES)

            # PAIR SUMS AND FINAL SUM
            noise_values = noise.values()
            data = 0
            for lane in range(LANES):
                for rail in range(2):
                    north = samples[0][lane][rail] + samples[1][lane][rail]
                    south = samples[2][lane][rail] + samples[3][lane][rail]
                    assert fits(north, 13) and fits(south, 13)
                    total = (north + south + noise_values[2 * lane + rail] + 1) >> 1
                    value = sat12(total)
                    self.saturated += value != total
                    data |= (value & 0xFFF) << (24 * lane + 12 * rail)
            frames.append((frame, data))
        return frames
