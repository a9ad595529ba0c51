#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from operator import mul

TEMPLATE_LEN = 40
TEMPLATE_LENGTHS = range(24, 41)
PHASES = 8
LANES = 4

# coefficient rows h_p[0..3] for taps x[j-1] .. x[j+2]
COEFFICIENTS = (
    (0, 64, 0, 0),
    (-2, 59, 8, -1),
    (-4, 53, 18, -3),
    (-4, 45, 27, -4),
    (-4, 36, 36, -4),
    (-4, 27, 45, -4),
    (-3, 18, 53, -4),
    (-1, 8, 59, -2),
)

# (gA, gB) by COMBINE
COMBINE_GAINS = ((1, 1), (2, 0), (0, 2), (1, 1))

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

SYNC_LATENCY = 16
SEED_LATENCY = 120
DRAIN_CYCLES = 20

REG_CONFIG = 0x004
REG_PRE_START = 0x008
REG_THRESH = 0x00C
REG_DELAY = 0x010
REG_TEMPLATE = 0x020

# order of the six sums of a reader on the result bus
SUM_NAMES = ("I1", "Q1", "M1", "I2", "Q2", "M2")
SUM_WIDTHS = (19, 19, 20, 19, 19, 20)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def symbol_value(code):
    return (0, 1, 0, -1)[code & 3]


# configuration registers

@dataclass
class Config:
    combine: int = 0
    window_k: int = 6
    pre_start: int = 0
    thresh: int = 0xFFFF
    template: tuple = (0,) * TEMPLATE_LEN
    delay: int = 32

    @property
    def symbols(self):
        return tuple(symbol_value(code) for code in self.template)

    def template_words(self):
        count = (2 * len(self.template) + 31) // 32
        words = [0] * count
        for index, code in enumerate(self.template):
            words[index // 16] |= (code & 3) << (2 * (index % 16))
        return words

    def register_writes(self):
        assert 0 <= self.combine <= 3
        assert 4 <= self.window_k <= 8
        assert 0 <= self.pre_start < (1 << 16)
        assert fits(self.thresh, 17)
        assert 32 <= self.delay <= 1000
        assert len(self.template) in TEMPLATE_LENGTHS
        writes = [
            (REG_CONFIG, self.combine | (self.window_k << 4)),
            (REG_PRE_START, self.pre_start),
            (REG_THRESH, self.thresh & 0x1FFFF),
        ]
        for index, word in enumerate(self.template_words()):
            writes.append((REG_TEMPLATE + 4 * index, word))
        writes.append((REG_DELAY, self.delay))
        return writes

    @classmethod
    def from_register_writes(cls, writes, length=TEMPLATE_LEN):
        config = cls(template=(0,) * length)
        template = list(config.template)
        for address, data in writes:
            if address == REG_CONFIG:
                config.combine = data & 3
                config.window_k = (data >> 4) & 15
            elif address == REG_PRE_START:
                config.pre_start = data & 0xFFFF
            elif address == REG_THRESH:
                config.thresh = signed(data, 17)
            elif address == REG_DELAY:
                config.delay = data & 0x3FF
            elif REG_TEMPLATE <= address < REG_TEMPLATE + 4 * ((2 * length + 31) // 32):
                base = 16 * ((address - REG_TEMPLATE) // 4)
                for offset in range(16):
                    if base + offset < length:
                        template[base + offset] = (data >> (2 * offset)) & 3
            else:
                raise ValueError(f"write to unexpected address 0x{address:03X}")
        config.template = tuple(template)
        return config


# samples and reads

def unpack_samples(word):
    fields = [signed(word >> (6 * index), 6) for index in range(8)]
    return fields[:4], fields[4:]


def pack_samples(reader_a, reader_b):
    word = 0
    for index, sample in enumerate(list(reader_a) + list(reader_b)):
        assert -32 <= sample <= 31
        word |= (sample & 0x3F) << (6 * index)
    return word


# interpolation

def interpolate(phase, taps):
    total = sum(map(mul, COEFFICIENTS[phase], taps))
    assert fits(total, 16)
    return saturate((total + 2) >> 2, 10)


def interpolate_slot(phase, raw):
    # raw holds x[4s-3] .. x[4s+3]; position k = j - (4s-2) uses raw[k .. k+3]
    return [interpolate(phase, raw[k:k + 4]) for k in range(LANES)]


# combining

def combine(mode, sample_a, sample_b):
    gain_a, gain_b = COMBINE_GAINS[mode]
    return gain_a * sample_a + gain_b * sample_b


# correlation

def correlate(symbols, window):
    return sum(map(mul, symbols, window))


def slot_scores(symbols, line):
    # line holds c[4s-L-1] .. c[4s+1], so position k scores line[k .. k+L-1]
    length = len(symbols)
    scores = [correlate(symbols, line[k:k + length]) for k in range(LANES)]
    for score in scores:
        assert fits(score, 17)
    return scores


def lane_of(k):
    return (k + 2) % LANES


# peak tracking in the tile

def best_of_four(scores):
    best = 0
    for k in range(1, LANES):
        if scores[k] > scores[best]:
            best = k
    return scores[best], best


# preamble sums

def preamble_terms(samples):
    return (samples[0] - samples[2], samples[1] - samples[3], sum(samples))


@dataclass
class Controls:
    first: bool = False
    win_start: bool = False
    window: int = 0
    arm: bool = False
    search: bool = False


@dataclass
class SlotTrace:
    slot: int
    phase: int
    raw_a: list
    raw_b: list
    interpolated_a: list
    interpolated_b: list
    combined: list
    scores: list
    best: tuple
    peak: tuple
    sums: dict
    controls: Controls


class Tile:
    def __init__(self, phase, config):
        self.phase = phase
        self.mode = config.combine
        self.symbols = config.symbols
        self.history = {"A": [0, 0, 0], "B": [0, 0, 0]}
        # the delay line is not cleared at a read start; zeros stand for
        # whatever an earlier read left, which no armed slot can see
        self.line = [0] * (len(self.symbols) + 3)
        self.sums = {"A": [0] * 6, "B": [0] * 6}
        self.peak = None
        self.peak_armed = False

    def step(self, slot, lanes_a, lanes_b, controls):
        if controls.first:
            self.history = {"A": [0, 0, 0], "B": [0, 0, 0]}

        raw_a = self.history["A"] + list(lanes_a)
        raw_b = self.history["B"] + list(lanes_b)
        interpolated_a = interpolate_slot(self.phase, raw_a)
        interpolated_b = interpolate_slot(self.phase, raw_b)
        self.history = {"A": list(lanes_a[1:]), "B": list(lanes_b[1:])}

        combined = [combine(self.mode, a, b) for a, b in zip(interpolated_a, interpolated_b)]
        self.line = self.line[LANES:] + combined

        scores = slot_scores(self.symbols, self.line)
        best = best_of_four(scores)

        if controls.win_start:
            self.sums = {"A": [0] * 6, "B": [0] * 6}
        for half in (0, 1):
            if controls.window & (1 << half):
                for reader, samples in (("A", interpolated_a), ("B", interpolated_b)):
                    for index, term in enumerate(preamble_terms(samples)):
                        self.sums[reader][3 * half + index] += term
        for reader in "AB":
            for value, width in zip(self.sums[reader], SUM_WIDTHS):
                assert fits(value, width)

        if controls.arm:
            self.peak = best
        elif controls.search and best[0] > self.peak[0]:
            self.peak = best
        self.peak_armed = controls.arm or controls.search

        return SlotTrace(slot, self.phase, raw_a, raw_b, interpolated_a, interpolated_b,
                         combined, scores, best, self.peak,
                         {reader: list(values) for reader, values in self.sums.items()},
                         controls)

    def result(self, select):
        # res_data as the result bus shows it for a given ctl_res_sel
        if select == 0:
            score, k = self.peak if self.peak else (0, 0)
            return (score & 0x1FFFF) | (k << 17) | (int(self.peak_armed) << 19)
        if 1 <= select <= 12:
            reader = "A" if select <= 6 else "B"
            return self.sums[reader][(select - 1) % 6] & 0xFFFFF
        return 0


def window_controls(slot, window_start, window_k):
    controls = Controls(first=slot == 0)
    if window_start is None or slot < window_start:
        return controls
    offset = slot - window_start
    controls.win_start = offset == 0
    if offset < (1 << window_k):
        controls.window = 1
    elif offset < (2 << window_k):
        controls.window = 2
    else:
        controls.arm = offset == (2 << window_k)
        controls.search = True
    return controls


def tile_trace(phase, slots, config, window_start=None):
    """Per-slot values of the tile of one phase over one read.

    slots holds the words of the read's slots as the tile receives them (an
    invalid word already zero), either as 48-bit integers or as pairs of lane
    lists.  With window_start the window opens in that slot and the search arms
    2^(K+1) slots later and stays armed to the end of the list, so the peak
    column shows the tile on its own, without the sync decision of the top.
    Scores of the first ceil((L-1)/4) slots use zeros for the earlier contents
    of the delay line.
    """
    tile = Tile(phase, config)
    traces = []
    for slot, word in enumerate(slots):
        if isinstance(word, int):
            lanes_a, lanes_b = unpack_samples(word)
        else:
            lanes_a, lanes_b = word
        controls = window_controls(slot, window_start, config.window_k)
        traces.append(tile.step(slot, lanes_a, lanes_b, controls))
    return traces


# seeds

def cordic(i_sum, q_sum):
    if i_sum < 0:
        x, y, z = -i_sum, -q_sum, 32768
    else:
        x, y, z = i_sum, q_sum, 0
    assert fits(x, 22) and fits(y, 22)

    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        assert fits(x, 22) and fits(y, 22)
        z &= 0xFFFF

    assert 0 <= x < (1 << 20)
    return x, z


def sdiff(a, b):
    return signed(a - b, 16)


@dataclass
class Seeds:
    gain_a: int = 0
    gain_b: int = 0
    dc_a: int = 0
    dc_b: int = 0
    phase: int = 0
    freq: int = 0
    win_phase: int = 0
    win_lane: int = 0

    def pack(self):
        fields = ((self.gain_a, 12), (self.gain_b, 12), (self.dc_a, 10), (self.dc_b, 10),
                  (self.phase, 12), (self.freq, 16), (self.win_phase, 3), (self.win_lane, 2))
        word = 0
        for value, width in fields:
            word = (word << width) | (value & ((1 << width) - 1))
        return word


def seed_values(sums, window_k, mode, win_phase, win_lane):
    gain, dc, angle2, turn = {}, {}, {}, {}
    for reader in "AB":
        i1, q1, m1, i2, q2, m2 = sums[reader]
        magnitude1, angle1 = cordic(i1, q1)
        magnitude2, angle2[reader] = cordic(i2, q2)
        divisor = (magnitude1 + magnitude2) >> window_k
        gain[reader] = 4095 if divisor <= 1024 else (1 << 22) // divisor
        dc[reader] = (m1 + m2) >> (window_k + 3)
        assert fits(dc[reader], 10)
        turn[reader] = sdiff(angle2[reader], angle1)

    if mode == 1:
        phase = angle2["A"]
        frequency = 2 * turn["A"]
    elif mode == 2:
        phase = angle2["B"]
        frequency = 2 * turn["B"]
    else:
        phase = (angle2["A"] + (sdiff(angle2["B"], angle2["A"]) >> 1)) & 0xFFFF
        frequency = turn["A"] + turn["B"]

    return Seeds(gain_a=gain["A"], gain_b=gain["B"], dc_a=dc["A"], dc_b=dc["B"],
                 phase=phase >> 4, freq=saturate((frequency << 8) >> (window_k + 1), 16),
                 win_phase=win_phase, win_lane=win_lane)


# reads, window and search; sync decision

@dataclass
class Hypothesis:
    score: int
    k: int
    phase: int
    cycle: int
    slot: int

    @property
    def lane(self):
        return lane_of(self.k)


@dataclass
class Read:
    start: int
    end: int = None
    window_start: int = None
    cancelled: bool = False
    arm_slot: int = None
    crossing: Hypothesis = None
    winner: Hypothesis = None
    replaced: bool = False
    sync_cycle: int = None
    seed_cycle: int = None
    sums: dict = None
    seeds: Seeds = None
    slot_scores: dict = field(default_factory=dict)


def global_peak(peaks, cycle, slot):
    best = None
    for phase, (score, k) in enumerate(peaks):
        if best is None or score > best.score or (score == best.score and k < best.k):
            best = Hypothesis(score, k, phase, cycle, slot)
    return best


class Engine:
    def __init__(self, config, keep_scores=False):
        self.config = config
        self.tiles = [Tile(phase, config) for phase in range(PHASES)]
        self.keep_scores = keep_scores
        self.cycle = -1
        self.read = None
        self.slot = 0
        self.state = None
        self.reads = []
        self.last_armed = None
        self.pending = None
        self.busy = []
        self.events = {}

    def idle(self, cycle):
        if self.last_armed is not None and self.last_armed >= cycle - DRAIN_CYCLES:
            return False
        return not any(sync <= cycle <= seed for sync, seed in self.busy)

    def controls(self, cycle):
        controls = Controls(first=self.slot == 0)
        read = self.read
        if self.state == "wait" and self.slot >= self.config.pre_start and self.idle(cycle):
            self.state = "window"
            read.window_start = self.slot
            controls.win_start = True
        if self.state == "window":
            offset = self.slot - read.window_start
            if offset < (1 << self.config.window_k):
                controls.window = 1
            elif offset < (2 << self.config.window_k):
                controls.window = 2
            else:
                self.state = "search"
                read.arm_slot = self.slot
                controls.arm = True
        controls.search = self.state in ("search", "confirm")
        return controls

    def step(self, rgate, valid, sample):
        self.cycle += 1
        cycle = self.cycle

        if rgate:
            if self.read is None:
                self.read = Read(start=cycle)
                self.reads.append(self.read)
                self.slot = 0
                self.state = "wait"
            else:
                self.slot += 1
            self.read.end = cycle

            controls = self.controls(cycle)
            lanes_a, lanes_b = unpack_samples(sample) if valid else ([0] * 4, [0] * 4)
            traces = [tile.step(self.slot, lanes_a, lanes_b, controls) for tile in self.tiles]
            if self.keep_scores:
                self.read.slot_scores[self.slot] = [trace.scores for trace in traces]

            if controls.search:
                self.last_armed = cycle
                self.sync_decision(cycle, [tile.peak for tile in self.tiles])
        elif self.read is not None:
            if self.state in ("wait", "window"):
                self.read.cancelled = True
            self.read = None
            self.state = None

        if self.pending is not None and self.pending.crossing.cycle < cycle:
            self.decide(self.pending, self.pending.crossing)

    def sync_decision(self, cycle, peaks):
        read = self.read
        best = global_peak(peaks, cycle, self.slot)
        if self.state == "search":
            if best.score >= self.config.thresh:
                read.crossing = best
                self.pending = read
                self.state = "confirm"
        elif self.state == "confirm":
            if best.score > read.crossing.score:
                read.replaced = True
                self.decide(read, best)
            else:
                self.decide(read, read.crossing)

    def decide(self, read, winner):
        self.pending = None
        if self.read is read:
            self.state = "done"
        read.winner = winner
        read.sync_cycle = winner.cycle + SYNC_LATENCY
        read.seed_cycle = read.sync_cycle + SEED_LATENCY
        tile = self.tiles[winner.phase]
        read.sums = {reader: list(values) for reader, values in tile.sums.items()}
        read.seeds = seed_values(read.sums, self.config.window_k, self.config.combine,
                                 winner.phase, winner.lane)
        self.busy.append((read.sync_cycle, read.seed_cycle))
        self.events.setdefault(read.sync_cycle, []).append(("sync", read))
        self.events.setdefault(read.seed_cycle, []).append(("seed", read))


@dataclass
class Word:
    rgate: int = 0
    valid: int = 0
    erasure: int = 0
    agc: int = 0
    sample: int = 0

    def pack(self):
        return ((self.rgate << 65) | (self.valid << 64) | (self.erasure << 56)
                | (self.agc << 48) | self.sample)

    @classmethod
    def unpack(cls, value):
        return cls((value >> 65) & 1, (value >> 64) & 1, (value >> 56) & 0xFF,
                   (value >> 48) & 0xFF, value & ((1 << 48) - 1))


def output_word(sync_found, seed_valid, seeds):
    return (sync_found << 78) | (seed_valid << 77) | seeds.pack()


def run(config, words, keep_scores=False):
    """Runs one stream from an idle engine; returns the engine and the expected
    output word of every port cycle."""
    engine = Engine(config, keep_scores)
    for word in words:
        engine.step(word.rgate, word.valid, word.sample)
    for read in engine.reads:
        if read.seed_cycle is not None and read.seed_cycle >= len(words):
            raise ValueError(f"seed_valid at cycle {read.seed_cycle} lies beyond the stream")

    seeds = Seeds()
    outputs = []
    for cycle in range(len(words)):
        sync_found = seed_valid = 0
        for kind, read in engine.events.get(cycle, []):
            if kind == "sync":
                sync_found = 1
            else:
                seed_valid = 1
                seeds = read.seeds
        outputs.append(output_word(sync_found, seed_valid, seeds))
    return engine, outputs


# case files

HEADER = "// generated by tests/cases/gen_cases.py from model/smd_model.py; do not edit"


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.extend(int(token, 16) for token in line.split())
    count = values[0]
    if len(values) != count + 1:
        raise ValueError(f"{path}: entry 0 says {count} entries, found {len(values) - 1}")
    return values[1:]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            assert 0 <= value < (1 << (4 * digits))
            handle.write(f"{value:0{digits}x}\n")


def load_case(prefix):
    writes = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(prefix + "_reg.hex")]
    words = [Word.unpack(value) for value in read_hex(prefix + "_in.hex")]
    return Config.from_register_writes(writes), words


def describe(engine):
    lines = []
    for index, read in enumerate(engine.reads):
        text = f"read {index}: cycles {read.start}..{read.end}"
        if read.window_start is not None:
            text += f", window at slot {read.window_start}"
        if read.arm_slot is not None:
            text += f", armed at slot {read.arm_slot}"
        if read.cancelled:
            text += ", window cancelled" if read.window_start is not None else ", no window"
        if read.winner is not None:
            winner = read.winner
            text += (f", winner phase {winner.phase} lane {winner.lane} score {winner.score}"
                     f" in cycle {winner.cycle}{' (replaced)' if read.replaced else ''},"
                     f" sync_found {read.sync_cycle}, seed_valid {read.seed_cycle}")
        lines.append(text)
        if read.seeds is not None:
            lines.append("  seeds " + ", ".join(f"{name} {value}" for name, value
                                                 in vars(read.seeds).items()))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case prefix, such as tests/cases/short")
    parser.add_argument("--phase", type=int, help="print the slot values of this tile")
    parser.add_argument("--read", type=int, default=0)
    parser.add_argument("--slots", default=None, help="first:last slot to print")
    parser.add_argument("--check", action="store_true", help="compare with the _exp file")
    options = parser.parse_args()

    config, words = load_case(options.case)
    engine, outputs = run(config, words)
    for line in describe(engine):
        print(line)

    if options.check:
        expected = read_hex(options.case + "_exp.hex")
        mismatches = [cycle for cycle, (a, b) in enumerate(zip(outputs, expected)) if a != b]
        if mismatches or len(outputs) != len(expected):
            print(f"mismatch in {len(mismatches)} cycles, first {mismatches[:5]}")
            return 1
        print(f"{len(outputs)} cycles match")

    if options.phase is not None:
        read = engine.reads[options.read]
        slots = [word.sample if word.valid else 0 for word in words[read.start:read.end + 1]]
        traces = tile_trace(options.phase, slots, config, read.window_start)
        first, last = 0, len(traces) - 1
        if options.slots:
            first, last = (int(value) for value in options.slots.split(":"))
        print("slot cycle interpolated_a interpolated_b combined scores best peak")
        for trace in traces[first:last + 1]:
            print(trace.slot, read.start + trace.slot, trace.interpolated_a, trace.interpolated_b,
                  trace.combined, trace.scores, trace.best, trace.peak)
        sums = traces[min(last, len(traces) - 1)].sums
        for reader in "AB":
            print(f"sums {reader}", ", ".join(f"{name} {value}" for name, value in zip(SUM_NAMES, sums[reader])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
