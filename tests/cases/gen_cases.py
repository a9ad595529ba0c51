#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir, os.pardir, "model"))
import smd_model as model  # noqa: E402

L = model.TEMPLATE_LEN
SYMBOL_CODES = {"+": 1, "-": 3, "0": 0, ".": 2}

# runs of two to four symbols keep the mark's energy away from Nyquist, where
# the interpolators of phases 1 to 7 lose gain. each template sums to zero and
# does not respond to the 4T preamble tone.
MAIN_TEMPLATES = {
    40: "+++--++++----++--++----++--++--+++----++",
    32: "+++--++----++--++----++++----+++",
}

# at L = 40 sixteen zero symbols, eight of each code, and at L = 32 the first
# 32 of them. the symbols sum to -6 and -4, so a positive DC offset pulls every
# score negative.
SPARSE_TEMPLATES = {
    40: "-0--.---0.+0-.+0---.++++-0-.+0-.+.0-+.0-",
    32: "-0--.---0.+0-.+0---.++++-0-.+0-.",
}

MAIN_TEMPLATE = MAIN_TEMPLATES[L]
SPARSE_TEMPLATE = SPARSE_TEMPLATES[L]
FLAT_TEMPLATE = "-" * L

MARGIN = 24
PULSE_SPAN = 12

# expectations come from the specification, not from the model under check
SYNC_LATENCY = 16
SEED_LATENCY = 120
DRAIN_CYCLES = 20


def template_codes(text):
    assert len(text) == L
    return tuple(SYMBOL_CODES[char] for char in text)


def template_values(text):
    return [model.symbol_value(SYMBOL_CODES[char]) for char in text]


# read signal

def pulse(t):
    # hann-windowed sinc, so the signal is band-limited to half the sample rate
    if abs(t) >= PULSE_SPAN:
        return 0.0
    if abs(t) < 1e-12:
        return 1.0
    return math.sin(math.pi * t) / (math.pi * t) * 0.5 * (1.0 + math.cos(math.pi * t / PULSE_SPAN))


PULSE_TAPS = range(-PULSE_SPAN + 1, PULSE_SPAN + 1)
WINDOW_COS = {k: math.cos(math.pi * k / PULSE_SPAN) for k in PULSE_TAPS}
WINDOW_SIN = {k: math.sin(math.pi * k / PULSE_SPAN) for k in PULSE_TAPS}


def pulse_weights(fraction):
    # pulse(fraction - k) for every tap k, from three sines and cosines in
    # place of forty-eight
    if fraction < 1e-12:
        return [1.0 if k == 0 else 0.0 for k in PULSE_TAPS]
    sine = math.sin(math.pi * fraction)
    window_cos = math.cos(math.pi * fraction / PULSE_SPAN)
    window_sin = math.sin(math.pi * fraction / PULSE_SPAN)
    weights = []
    for k in PULSE_TAPS:
        offset = fraction - k
        if abs(offset) >= PULSE_SPAN:
            weights.append(0.0)
            continue
        window = 0.5 * (1.0 + window_cos * WINDOW_COS[k] + window_sin * WINDOW_SIN[k])
        weights.append((sine if k % 2 == 0 else -sine) / (math.pi * offset) * window)
    return weights


@dataclass
class Reader:
    gain: float = 1.0
    dc: float = 0.0
    skew: float = 0.0


@dataclass
class Sector:
    slots: int
    template: str = None
    mark_end: int = None
    delay: float = 0.0
    drift: float = 0.0
    preamble_amplitude: float = 16.0
    preamble_phase: float = 0.0
    mark_amplitude: float = 20.0
    data_amplitude: float = 20.0
    echo: float = None
    noise: float = 0.5
    readers: tuple = (Reader(1.0, 0.6, -0.015), Reader(0.85, -0.9, 0.015))
    overrides: dict = field(default_factory=dict)


def written_symbols(sector, rng, count):
    values = template_values(sector.template or MAIN_TEMPLATE)
    if sector.mark_end is None:
        mark_start = data_start = count + 2 * PULSE_SPAN
    else:
        mark_start = sector.mark_end - L + 1
        data_start = sector.mark_end + 1 + math.ceil(sector.echo or 0)
    written = {}
    for n in range(-2 * PULSE_SPAN, count + 2 * PULSE_SPAN):
        if n < mark_start:
            written[n] = sector.preamble_amplitude * math.sin(math.pi * n / 2 + sector.preamble_phase)
        elif n <= sector.mark_end:
            written[n] = sector.mark_amplitude * values[n - mark_start]
        elif n < data_start:
            written[n] = 0.0
        else:
            written[n] = sector.data_amplitude * rng.choice((1, -1))
    return written


def read_signal(sector, rng, span=None):
    # with span, only those samples are formed and the others are 0; the
    # random draws are the same either way
    count = 4 * sector.slots
    written = written_symbols(sector, rng, count)
    anchor = sector.mark_end if sector.mark_end is not None else count // 2
    raw = []
    for index, reader in enumerate(sector.readers):
        override = sector.overrides.get(index)
        source = written if override is None else written_symbols(override, rng, count)
        noise = [rng.gauss(0.0, sector.noise) for _ in range(count)]
        samples = [0] * count
        for m in range(count) if span is None else span:
            t = m - (sector.delay + sector.drift * (m - anchor) + reader.skew)
            base = math.floor(t)
            weights = pulse_weights(t - base)
            level = sum(source[base + k] * weight for k, weight in zip(PULSE_TAPS, weights) if weight)
            if sector.echo is not None:
                # a second copy of the mark, sector.echo symbols later
                first = sector.mark_end - L + 1
                level += sum(sector.mark_amplitude * value * pulse(t - first - i - sector.echo)
                             for i, value in enumerate(template_values(sector.template or MAIN_TEMPLATE)))
            sample = round(reader.gain * level + reader.dc + noise[m])
            samples[m] = max(-32, min(31, sample))
        raw.append(samples)
    return raw


# steering towards an intended winner

# phase 0 passes the signal unchanged, while the gains of the other rows at
# the mark's frequencies differ by a few tenths of a percent, as much as a
# score changes over 1/8 of a symbol near its peak. a mark delayed by p/8
# alone therefore hardly ever wins at phase 1 or 7, and at phase 4 only by
# rounding, because row 4 is the mean of rows 3 and 5. a directed mark is
# steered instead: the least change to its raw samples that gives the planned
# scores is added.

def slot_of(j):
    return (j + 2) // 4


def k_of(j):
    return (j + 2) % 4


def positions_of_slots(first, last):
    return list(range(4 * first - 2, 4 * last + 2))


def rounded(total):
    return model.saturate((total + 2) >> 2, 10)


class LocalScores:
    def __init__(self, raw, config, positions, frozen):
        self.raw = raw
        self.gains = model.COMBINE_GAINS[config.combine]
        self.symbols = config.symbols
        self.frozen = frozen
        self.first = positions[0]
        self.last = positions[-1]
        self.hypotheses = [(phase, j) for phase in range(8) for j in positions]
        self.low = self.first - L + 1
        self.high = self.last
        self.sums = [[{n: self.product_sum(phase, reader, n) for n in range(self.low, self.high + 1)}
                      for reader in range(2)] for phase in range(8)]
        self.interpolated = [[{n: rounded(total) for n, total in sums.items()} for sums in row]
                             for row in self.sums]
        self.scores = {h: self.score(h) for h in self.hypotheses}

    def sample(self, reader, m):
        if m < 0 or m >= len(self.raw[reader]) or m in self.frozen:
            return 0
        return self.raw[reader][m]

    def product_sum(self, phase, reader, n):
        return sum(weight * self.sample(reader, n - 1 + tap) for tap, weight in enumerate(model.COEFFICIENTS[phase]))

    def score(self, hypothesis):
        phase, j = hypothesis
        total = 0
        for i, symbol in enumerate(self.symbols):
            if symbol:
                n = j - L + 1 + i
                total += symbol * (self.gains[0] * self.interpolated[phase][0][n]
                                   + self.gains[1] * self.interpolated[phase][1][n])
        return total

    def trial(self, reader, m, step):
        old = self.raw[reader][m]
        new = max(-32, min(31, old + step))
        if new == old or m in self.frozen:
            return None
        changes = {}
        for phase, row in enumerate(model.COEFFICIENTS):
            for n in range(max(m - 2, self.low), min(m + 1, self.high) + 1):
                weight = row[m - n + 1]
                if weight:
                    total = self.sums[phase][reader][n] + weight * (new - old)
                    changes[(phase, n)] = (weight * (new - old),
                                           rounded(total) - self.interpolated[phase][reader][n])

        # position n enters the score at j through symbol n - j + L - 1
        gain = self.gains[reader]
        deltas = {}
        for (phase, n), (_, difference) in changes.items():
            if not difference:
                continue
            for j in range(max(n, self.first), min(n + L - 1, self.last) + 1):
                symbol = self.symbols[n - j + L - 1]
                if symbol:
                    deltas[(phase, j)] = deltas.get((phase, j), 0) + symbol * gain * difference
        return new, changes, {h: value for h, value in deltas.items() if value}

    def apply(self, reader, m, new, changes, deltas, sign=1):
        self.raw[reader][m] = new
        for (phase, n), (total, difference) in changes.items():
            self.sums[phase][reader][n] += sign * total
            self.interpolated[phase][reader][n] += sign * difference
        for hypothesis, difference in deltas.items():
            self.scores[hypothesis] += sign * difference

    def revert(self, reader, m, old, changes, deltas):
        self.apply(reader, m, old, changes, deltas, -1)


def score_gradient(hypothesis, config):
    phase, j = hypothesis
    gains = model.COMBINE_GAINS[config.combine]
    gradient = {}
    for i, symbol in enumerate(config.symbols):
        if not symbol:
            continue
        n = j - L + 1 + i
        for tap, weight in enumerate(model.COEFFICIENTS[phase]):
            for reader in range(2):
                if gains[reader] and weight:
                    key = (reader, n - 1 + tap)
                    gradient[key] = gradient.get(key, 0.0) + gains[reader] * symbol * weight / 4
    return gradient


class Shifted:
    def __init__(self, scores, deltas):
        self.scores = scores
        self.deltas = deltas

    def __getitem__(self, hypothesis):
        return self.scores[hypothesis] + self.deltas.get(hypothesis, 0)


def slack(scores, rule):
    kind, first, second, value = rule
    if kind in ("lead", "order"):
        return scores[first] - scores[second] - value
    if kind == "above":
        return scores[first] - value
    if kind == "below":
        return value - scores[first]
    return 0


def violation(scores, rules):
    total = 0
    for kind, first, second, value in rules:
        if kind == "equal":
            total += abs(scores[first] - scores[second] - value)
        elif kind in ("lead", "order"):
            total += max(0, value - (scores[first] - scores[second]))
        elif kind == "below":
            total += max(0, scores[first] - value)
        elif kind == "above":
            total += max(0, value - scores[first])
    return total


class SteeringError(Exception):
    pass


def widened(rule, cushion):
    kind, first, second, value = rule
    if kind in ("lead", "above"):
        return (kind, first, second, value + cushion)
    if kind == "below":
        return (kind, first, second, value - cushion)
    return rule


def best_pair(local, candidates, rate):
    movable = set(candidates)
    best = None
    for reader, m in candidates:
        for step in (1, -1):
            first = local.trial(reader, m, step)
            if first is None:
                continue
            old = local.raw[reader][m]
            local.apply(reader, m, *first)
            for partner in ((reader, m + 1), (reader, m + 2), (1 - reader, m)):
                if partner not in movable:
                    continue
                for partner_step in (1, -1):
                    second = local.trial(*partner, partner_step)
                    if second is None:
                        continue
                    deltas = dict(first[2])
                    for hypothesis, difference in second[2].items():
                        deltas[hypothesis] = deltas.get(hypothesis, 0) + difference
                    value = rate(deltas)
                    if best is None or value < best[0]:
                        best = (value, [(reader, m, first), (*partner, second)])
            local.revert(reader, m, old, first[1], first[2])
    return best


def least_change(local, gradients, rules, cushion):
    # smallest offset of the raw samples that meets the linearised rules, by
    # coordinate ascent on the dual (Hildreth). order rules are left to the
    # integer steps, because inside a triple of phases 3 to 5 they cannot be
    # met by the linear part alone.
    constraints = []
    for kind, first, second, value in rules:
        if kind == "order":
            continue
        if kind == "above":
            terms, bound = ((1, first),), value + cushion
        elif kind == "below":
            terms, bound = ((-1, first),), cushion - value
        else:
            terms, bound = ((1, first), (-1, second)), value + (cushion if kind == "lead" else 0)
        bound -= sum(sign * local.scores[h] for sign, h in terms)
        constraints.append((terms, kind == "equal", bound))

    products = {}

    def product(first, second):
        key = (first, second) if first <= second else (second, first)
        if key not in products:
            small, large = sorted((gradients[first], gradients[second]), key=len)
            products[key] = sum(weight * large.get(index, 0.0) for index, weight in small.items())
        return products[key]

    def inner(terms, others):
        return sum(sign * other_sign * product(h, other) for sign, h in terms for other_sign, other in others)

    norms = [inner(terms, terms) for terms, _, _ in constraints]
    values = [0.0] * len(constraints)
    multipliers = [0.0] * len(constraints)
    columns = {}
    for _ in range(3000):
        largest = 0.0
        for index, (terms, equal, bound) in enumerate(constraints):
            if norms[index] < 1e-9:
                continue
            multiplier = multipliers[index] + (bound - values[index]) / norms[index]
            if not equal:
                multiplier = max(0.0, multiplier)
            change = multiplier - multipliers[index]
            if change == 0.0:
                continue
            multipliers[index] = multiplier
            if index not in columns:
                columns[index] = [inner(terms, other) for other, _, _ in constraints]
            for other, weight in enumerate(columns[index]):
                values[other] += change * weight
            largest = max(largest, abs(change) * norms[index])
        if largest < 0.01:
            break

    offset = {}
    for (terms, _, _), multiplier in zip(constraints, multipliers):
        if multiplier:
            for sign, h in terms:
                for key, weight in gradients[h].items():
                    offset[key] = offset.get(key, 0.0) + multiplier * sign * weight
    return offset


def steer(raw, config, positions, rules, frozen=frozenset()):
    # the least change that meets the linearised rules, rounded, then polished
    # on integers with the exact interpolator until every rule holds
    local = LocalScores(raw, config, positions, frozen)
    gradients = {}
    for h in local.hypotheses:
        gradients[h] = {key: weight for key, weight in score_gradient(h, config).items()
                        if key[1] not in frozen and 0 <= key[1] < len(raw[key[0]])}
    cushion = 8
    offset = least_change(local, gradients, rules, cushion)

    changed = 0
    for (reader, m), value in offset.items():
        new = max(-32, min(31, round(raw[reader][m] + value)))
        changed += abs(new - raw[reader][m])
        raw[reader][m] = new

    # single-LSB steps, each the one that most reduces the violation. when no
    # step does, the one that most widens the slack of the inequalities is
    # taken, so that an exact equality can still be met inside them. pairs of
    # steps on neighbouring samples are tried only when no single step helps.
    local = LocalScores(raw, config, positions, frozen)
    candidates = sorted(set().union(*gradients.values()))
    slack_rules = [widened(rule, 3 * cushion) for rule in rules]
    near = (rules, slack_rules)

    def rate(deltas):
        scores = Shifted(local.scores, deltas)
        return violation(scores, near[0]), violation(scores, near[1])

    current = rate({})
    while current[0] > 0:
        # one step moves a score by at most 48, so a pair of steps moves a
        # rule by less than 200. rules further than that from their bound
        # are left out of the rating.
        near = [[rule for rule in group if slack(local.scores, rule) < 200] for group in (rules, slack_rules)]
        best = None
        for reader, m in candidates:
            for step in (1, -1):
                result = local.trial(reader, m, step)
                if result is not None:
                    value = rate(result[2])
                    if best is None or value < best[0]:
                        best = (value, [(reader, m, result)])
        if best is None or best[0] >= current:
            best = best_pair(local, candidates, rate)
        if best is None or best[0] >= current:
            raise SteeringError()
        current = best[0]
        for reader, m, result in best[1]:
            local.apply(reader, m, *result)
            changed += 1
    for m in frozen:
        for reader in range(2):
            if 0 <= m < len(raw[reader]):
                raw[reader][m] = 0
    return local, changed


@dataclass
class Aim:
    winner: tuple
    named: dict = field(default_factory=dict)
    crossing: int = None
    replaced: bool = None
    must_cross: tuple = ()


def decided_before(first, second):
    # equal scores: a held peak of an earlier slot is kept, then lower k and
    # lower phase win
    return (slot_of(first[1]), k_of(first[1]), first[0]) < (slot_of(second[1]), k_of(second[1]), second[0])


def aim_rules(aim, config, positions):
    hypotheses = [(phase, j) for phase in range(8) for j in positions]
    rules = [("equal", aim.winner, h, difference) for h, difference in aim.named.items()]
    ceiling = max([0] + list(aim.named.values())) + MARGIN

    # row 4 is the mean of rows 3 and 5, so at one position the score of phase
    # 4 stays within rounding of the mean of phases 3 and 5. no margin can be
    # planned inside such a triple, only the order of the decision.
    planned = [aim.winner] + list(aim.named)
    tight = {(phase, j) for planned_phase, j in planned if planned_phase in (3, 4, 5) for phase in (3, 4, 5)}

    for h in hypotheses:
        if h != aim.winner and h not in aim.named:
            if h in tight:
                rules.append(("order", aim.winner, h, int(decided_before(h, aim.winner))))
            else:
                rules.append(("lead", aim.winner, h, ceiling))
    rules.append(("above", aim.winner, None, config.thresh + MARGIN))
    for h in aim.must_cross:
        rules.append(("above", h, None, config.thresh + MARGIN))
    if aim.crossing is not None:
        for h in hypotheses:
            if slot_of(h[1]) < aim.crossing:
                rules.append(("below", h, None, config.thresh - MARGIN))
    return rules


# streams

@dataclass
class Plan:
    start: int
    slots: int
    note: str
    sync: bool = True
    aim: Aim = None
    position: float = None
    mark_word: int = None
    window_start: int = None
    crossing: int = None
    replaced: bool = None
    saturated: bool = False
    window: str = None
    changed: int = 0


class Stream:
    def __init__(self, name, config, seed):
        self.name = name
        self.config = config
        self.rng = random.Random(seed)
        self.words = []
        self.plans = []
        self.agc = 0x60 + self.rng.randrange(64)

    @property
    def cycle(self):
        return len(self.words)

    def junk(self):
        return self.rng.getrandbits(48)

    def idle(self, cycles, valid_share=0.0):
        for _ in range(cycles):
            valid = int(self.rng.random() < valid_share)
            self.words.append(model.Word(0, valid, 0, self.rng.randrange(256), self.junk()))

    def read(self, raw, note, valid=None, sync=True, aim=None, position=None, window_start=None,
             crossing=None, replaced=None, saturated=False, rgate_slots=None, window=None):
        slots = len(raw[0]) // 4
        taken = slots if rgate_slots is None else rgate_slots
        start = self.cycle
        self.agc = max(16, min(240, self.agc + self.rng.randrange(-12, 13)))
        for slot in range(slots):
            level = self.agc + self.rng.randrange(-2, 3)
            ok = 1 if valid is None else valid[slot]
            if ok:
                sample = model.pack_samples(raw[0][4 * slot:4 * slot + 4], raw[1][4 * slot:4 * slot + 4])
                erasure = 0
                if self.rng.random() < 0.003:
                    erasure = 1 << self.rng.randrange(8)
            else:
                sample = self.junk()
                erasure = self.rng.randrange(256)
            self.words.append(model.Word(int(slot < taken), ok, erasure, level, sample))
        plan = Plan(start, taken, note, sync=sync, aim=aim, position=position, window_start=window_start,
                    crossing=crossing, replaced=replaced, saturated=saturated, window=window)
        if sync:
            if aim is not None:
                plan.mark_word = start + aim.winner[1] // 4
            else:
                grid = round(8 * position) / 8
                plan.mark_word = start + math.floor(grid) // 4
        self.plans.append(plan)
        return plan


def valid_mask(slots, rng, share, keep=()):
    mask = [int(rng.random() >= share) for _ in range(slots)]
    for slot in keep:
        if 0 <= slot < slots:
            mask[slot] = 1
    return mask


def frozen_samples(valid):
    return frozenset(4 * slot + lane for slot, ok in enumerate(valid) if not ok for lane in range(4))


def mark_read(stream, aim, slots, note, sector=None, valid=None, window_start=None, rgate_slots=None):
    config = stream.config
    phase, j = aim.winner
    if sector is None:
        sector = Sector(slots)
    sector.slots = slots
    sector.mark_end = j
    if aim.named and not sector.echo:
        spots = [j + phase / 8] + [other_j + other_phase / 8 for other_phase, other_j in aim.named]
        sector.delay = (max(spots) + min(spots)) / 2 - j
    else:
        sector.delay = phase / 8 + (0 if sector.echo else stream.rng.uniform(-1 / 64, 1 / 64))
    sector.preamble_phase = stream.rng.uniform(0, 2 * math.pi)

    first = min([slot_of(j)] + [slot_of(other_j) for _, other_j in aim.named] + [aim.crossing or slot_of(j)])
    positions = positions_of_slots(first - 1, slot_of(j) + 1)
    frozen = frozen_samples(valid) if valid is not None else frozenset()
    rules = aim_rules(aim, config, positions)

    # the mark is moved by up to 3/16 of a symbol to where the unsteered
    # scores come nearest the plan, and the next place is tried when the
    # steering stalls. every trial draws the same data and noise.
    state = stream.rng.getstate()
    center = sector.delay
    span = range(max(0, positions[0] - L - 1), min(4 * slots, positions[-1] + 3))
    trials = []
    for offset in sorted(range(-12, 13, 2), key=abs):
        stream.rng.setstate(state)
        sector.delay = center + offset / 64
        near = read_signal(sector, stream.rng, span)
        miss = violation(LocalScores(near, config, positions, frozen).scores, rules)
        trials.append((miss, abs(offset), sector.delay))
        if miss == 0:
            break
    trials.sort()
    for _, _, sector.delay in trials:
        stream.rng.setstate(state)
        raw = read_signal(sector, stream.rng)
        try:
            _, changed = steer(raw, config, positions, rules, frozen)
            break
        except SteeringError:
            continue
    else:
        raise CaseError(f"{stream.name}: {note}: steering did not converge at any delay")
    plan = stream.read(raw, note, valid=valid, aim=aim, window_start=window_start, crossing=aim.crossing,
                       replaced=aim.replaced, rgate_slots=rgate_slots)
    plan.changed = changed
    return plan


def physical_read(stream, sector, note, valid=None, window_start=None, saturated=False, sync=True,
                  window=None):
    raw = read_signal(sector, stream.rng)
    position = None
    if sector.mark_end is not None:
        position = sector.mark_end + sector.delay
    return stream.read(raw, note, valid=valid, sync=sync, position=position, window_start=window_start,
                       saturated=saturated, window=window)


def random_readers(rng):
    return (Reader(rng.uniform(0.9, 1.1), rng.uniform(-1.5, 1.5), rng.uniform(-0.02, 0.0)),
            Reader(rng.uniform(0.75, 0.95), rng.uniform(-1.5, 1.5), rng.uniform(0.0, 0.02)))


def mark_slot_after_window(config, window_start, extra):
    return window_start + (2 << config.window_k) + extra


# checks

class CaseError(Exception):
    pass


def check(stream, engine):
    reads = engine.reads
    if len(reads) != len(stream.plans):
        raise CaseError(f"{len(reads)} reads seen, {len(stream.plans)} planned")
    for index, (plan, read) in enumerate(zip(stream.plans, reads)):
        where = f"{stream.name} read {index} ({plan.note})"
        if read.start != plan.start:
            raise CaseError(f"{where}: starts in cycle {read.start}, planned {plan.start}")
        if plan.window_start is not None and read.window_start != plan.window_start:
            raise CaseError(f"{where}: window at slot {read.window_start}, planned {plan.window_start}")
        if plan.window == "none" and read.window_start is not None:
            raise CaseError(f"{where}: a window opened at slot {read.window_start}")
        if plan.window == "cancelled" and not (read.cancelled and read.arm_slot is None):
            raise CaseError(f"{where}: the window was not cancelled")
        if not plan.sync:
            if read.winner is not None:
                raise CaseError(f"{where}: unexpected sync at cycle {read.sync_cycle}")
            continue
        winner = read.winner
        if winner is None:
            raise CaseError(f"{where}: no sync found")
        if plan.aim is not None:
            phase, j = plan.aim.winner
            expected = (phase, k_of(j), plan.start + slot_of(j))
            if (winner.phase, winner.k, winner.cycle) != expected:
                raise CaseError(f"{where}: winner phase {winner.phase} k {winner.k} cycle {winner.cycle},"
                                f" planned {expected}")
            for (other_phase, other_j), difference in plan.aim.named.items():
                scores = read.slot_scores.get(slot_of(other_j))
                if scores is None:
                    continue
                seen = scores[other_phase][k_of(other_j)]
                if winner.score - seen != difference:
                    raise CaseError(f"{where}: phase {other_phase} at j {other_j} scores {seen},"
                                    f" winner {winner.score}, planned difference {difference}")
        else:
            found = winner.slot * 4 - 2 + winner.k + winner.phase / 8
            if abs(found - plan.position) > 0.5:
                raise CaseError(f"{where}: winner at position {found}, mark at {plan.position:.3f}")
        if plan.crossing is not None and read.crossing.slot != plan.crossing:
            raise CaseError(f"{where}: crossing slot {read.crossing.slot}, planned {plan.crossing}")
        if plan.replaced is not None and read.replaced != plan.replaced:
            raise CaseError(f"{where}: replaced {read.replaced}, planned {plan.replaced}")
        if read.sync_cycle != winner.cycle + SYNC_LATENCY:
            raise CaseError(f"{where}: sync_found not 16 cycles after the winner")
        latency = read.sync_cycle - plan.mark_word
        if latency not in (16, 17):
            raise CaseError(f"{where}: latency {latency} from the mark's word")
        if read.seed_cycle != read.sync_cycle + SEED_LATENCY:
            raise CaseError(f"{where}: seed_valid not 120 cycles after sync_found")
        if read.seed_cycle >= len(stream.words) - 1:
            raise CaseError(f"{where}: seed_valid falls outside the stream")
    for index, plan in enumerate(stream.plans):
        if plan.saturated and not saturates(stream, engine.reads[index]):
            raise CaseError(f"{stream.name} read {index}: the interpolator never saturates")


def saturates(stream, read):
    slots = [word.sample if word.valid else 0 for word in stream.words[read.start:read.end + 1]]
    for phase in range(1, 8):
        for trace in model.tile_trace(phase, slots, stream.config, read.window_start):
            for raw in (trace.raw_a, trace.raw_b):
                for k in range(4):
                    total = sum(weight * sample for weight, sample in zip(model.COEFFICIENTS[phase], raw[k:k + 4]))
                    if not -512 <= (total + 2) >> 2 <= 511:
                        return True
    return False


def idle_gap_check(stream):
    head = 0
    while head < len(stream.words) and not stream.words[head].rgate and not stream.words[head].valid:
        head += 1
    tail = 0
    while tail < len(stream.words) and not stream.words[-1 - tail].rgate and not stream.words[-1 - tail].valid:
        tail += 1
    if head < 200 or tail < 200:
        raise CaseError(f"{stream.name}: idle head {head}, tail {tail}")


# cases

def base_config(**fields):
    config = model.Config(template=template_codes(MAIN_TEMPLATE))
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def case_short():
    config = base_config(combine=0, window_k=5, pre_start=16, thresh=10000, delay=150)
    stream = Stream("short", config, 101)
    stream.idle(220)
    slots = 150
    mark_end = 4 * mark_slot_after_window(config, config.pre_start, 14) + 1
    sector = Sector(slots, mark_end=mark_end, delay=0.26, drift=1.5e-4, preamble_phase=0.7)
    physical_read(stream, sector, "one sector", window_start=config.pre_start)
    stream.idle(400)
    return stream


def case_workload():
    config = base_config(combine=0, window_k=6, pre_start=24, thresh=10000, delay=300)
    stream = Stream("workload", config, 202)
    rng = stream.rng
    stream.idle(200)
    for sector_index in range(9):
        slots = rng.randrange(1800, 2000)
        lead = rng.randrange(14, 60)
        mark_slot = mark_slot_after_window(config, config.pre_start, lead)
        lane = rng.randrange(4)
        mark_end = 4 * mark_slot + lane
        sector = Sector(slots, mark_end=mark_end, delay=rng.uniform(-0.06, 0.93),
                        drift=rng.uniform(-2e-4, 2e-4), preamble_amplitude=rng.uniform(13, 19),
                        preamble_phase=rng.uniform(0, 2 * math.pi), mark_amplitude=rng.uniform(18, 22),
                        data_amplitude=rng.uniform(17, 22), noise=rng.uniform(0.4, 0.8),
                        readers=random_readers(rng))
        keep = range(mark_slot - 11, mark_slot + 3)
        valid = valid_mask(slots, rng, 0.01, keep)
        physical_read(stream, sector, f"sector {sector_index}", valid=valid, window_start=config.pre_start)
        stream.idle(rng.randrange(150, 320), valid_share=0.5)
    stream.idle(200)
    return stream


def phase_lane_reads(stream, lanes, first_slot):
    config = stream.config
    for phase in range(8):
        for lane in lanes:
            mark_slot = mark_slot_after_window(config, config.pre_start, first_slot + (phase + lane) % 3)
            j = 4 * mark_slot + lane
            aim = Aim((phase, j))
            mark_read(stream, aim, mark_slot + 12, f"phase {phase} lane {lane}",
                      window_start=config.pre_start)
            stream.idle(150)


def case_marks_a():
    config = base_config(combine=0, window_k=5, pre_start=8, thresh=10000, delay=1000)
    stream = Stream("marks_a", config, 303)
    stream.idle(200)
    phase_lane_reads(stream, (0, 1), 13)

    base = mark_slot_after_window(config, config.pre_start, 14)
    wrap_j = 4 * base + 3
    mark_read(stream, Aim((7, wrap_j), {(0, wrap_j + 1): 40}), base + 12,
              "word boundary: phase 7 lane 3 over phase 0 lane 0", window_start=config.pre_start)
    stream.idle(150)
    mark_read(stream, Aim((0, wrap_j + 1), {(7, wrap_j): 40}), base + 12,
              "word boundary: phase 0 lane 0 over phase 7 lane 3", window_start=config.pre_start)
    stream.idle(150)

    cross_j = 4 * base + 1
    mark_read(stream, Aim((7, cross_j), {(0, cross_j + 1): 40}, crossing=slot_of(cross_j), replaced=False),
              base + 12,
              "slot boundary: crossing phase 7 lane 1 stands", window_start=config.pre_start)
    stream.idle(150)
    mark_read(stream, Aim((0, cross_j + 1), {(7, cross_j): 40}, crossing=slot_of(cross_j), replaced=True,
                          must_cross=((7, cross_j),)), base + 12,
              "slot boundary: next slot phase 0 lane 2 replaces", window_start=config.pre_start)
    stream.idle(150)

    tie_j = 4 * base - 2 + 4
    mark_read(stream, Aim((0, tie_j), {(0, tie_j + 3): 0}), base + 12,
              "tie at k 0 and k 3 of one slot", sector=Sector(0, echo=3, mark_amplitude=16),
              window_start=config.pre_start)
    stream.idle(200)
    return stream


def case_marks_b():
    config = base_config(combine=0, window_k=4, pre_start=12, thresh=10000, delay=33)
    stream = Stream("marks_b", config, 404)
    stream.idle(200)
    phase_lane_reads(stream, (2, 3), 13)

    base = mark_slot_after_window(config, config.pre_start, 14)
    j = 4 * base
    mark_read(stream, Aim((3, j), {(4, j): 0}), base + 12, "tie at two phases of one slot",
              window_start=config.pre_start)
    stream.idle(150)
    wrap_j = 4 * base + 3
    mark_read(stream, Aim((7, wrap_j), {(0, wrap_j + 1): 0}), base + 12,
              "tie across the word boundary: phase 7 lane 3 and phase 0 lane 0", window_start=config.pre_start)
    stream.idle(150)
    cross_j = 4 * base + 1
    mark_read(stream, Aim((7, cross_j), {(0, cross_j + 1): 0}, crossing=slot_of(cross_j), replaced=False),
              base + 12,
              "tie across the crossing slot and the next: phase 7 lane 1 stands",
              window_start=config.pre_start)
    stream.idle(150)
    echo_j = 4 * base
    mark_read(stream, Aim((0, echo_j), {(0, echo_j + 3): 0}, crossing=slot_of(echo_j), replaced=False),
              base + 12,
              "tie at one phase across the crossing slot and the next",
              sector=Sector(0, echo=3, mark_amplitude=16), window_start=config.pre_start)
    stream.idle(200)
    return stream


def case_gaps():
    config = base_config(combine=0, window_k=5, pre_start=10, thresh=10000, delay=511)
    stream = Stream("gaps", config, 505)
    rng = stream.rng
    stream.idle(200)
    mark_slot = mark_slot_after_window(config, config.pre_start, 16)
    first_word = (4 * mark_slot - L + 1) // 4
    layouts = (
        ("1-cycle gap before the mark", 0, 0, (first_word - 1,)),
        ("3-cycle gap before the mark", 2, 2, (first_word - 3, first_word - 2, first_word - 1)),
        ("1-cycle gap inside the mark", 4, 1, (first_word + 3,)),
        ("3-cycle gap inside the mark", 6, 3, (first_word + 2, first_word + 3, first_word + 4)),
        ("1-cycle gap after a mark ending on lane 1", 1, 1, (mark_slot + 1,)),
        ("1-cycle gap after a mark ending on lane 2", 2, 2, (mark_slot + 1,)),
        ("mark ending on lane 3, then three invalid cycles", 0, 3, (mark_slot + 1, mark_slot + 2, mark_slot + 3)),
    )
    for note, phase, lane, gaps in layouts:
        slots = mark_slot + 16
        valid = [1] * slots
        for slot in gaps:
            valid[slot] = 0
        aim = Aim((phase, 4 * mark_slot + lane))
        mark_read(stream, aim, slots, note, valid=valid, window_start=config.pre_start)
        stream.idle(150)

    slots = 700
    mark_end = 4 * mark_slot_after_window(config, config.pre_start, 40) + 2
    valid = valid_mask(slots, rng, 0.05)
    aim = Aim((4, mark_end))
    mark_read(stream, aim, slots, "random gaps through the sector", valid=valid,
              window_start=config.pre_start)
    stream.idle(200)
    return stream


def burst_template(first, length):
    flipped = {"+": "-", "-": "+"}
    return "".join(flipped.get(char, char) if first <= index < first + length else char
                   for index, char in enumerate(MAIN_TEMPLATE))


def case_errors():
    # a defect inverts a burst of five written symbols. the burst moves along
    # the mark from read to read while the winner moves over phases and
    # positions, so that every symbol of the template meets a sample of the
    # opposite sign in some winning tree.
    config = base_config(combine=0, window_k=5, pre_start=10, thresh=10000, delay=260)
    stream = Stream("errors", config, 1212)
    stream.idle(200)
    burst = 5
    for read in range(L // burst):
        phase = (read + 2) % 8
        lane = model.lane_of(read % 4)
        mark_slot = mark_slot_after_window(config, config.pre_start, 14 + read % 3)
        sector = Sector(0, template=burst_template(burst * read, burst))
        aim = Aim((phase, 4 * mark_slot + lane))
        mark_read(stream, aim, mark_slot + 12,
                  f"symbols {burst * read} to {burst * read + burst - 1} inverted, phase {phase} lane {lane}",
                  sector=sector, window_start=config.pre_start)
        stream.idle(150)
    stream.idle(50)
    return stream


def case_rgate():
    config = base_config(combine=0, window_k=4, pre_start=0, thresh=10000, delay=140)
    stream = Stream("rgate", config, 606)
    stream.idle(200)
    window = 2 << config.window_k

    def sync_of(plan):
        return plan.start + slot_of(plan.aim.winner[1]) + SYNC_LATENCY

    first = mark_read(stream, Aim((2, 4 * (window + 14) + 1)), window + 14 + 20, "read gate low one cycle after sync_found",
                      window_start=0)
    sync = sync_of(first)
    trim(stream, first, sync + 1 - first.start)
    stream.idle(1)

    start = stream.cycle
    window_start = sync + SEED_LATENCY + 1 - start
    mark_slot = window_start + window + 14
    second = mark_read(stream, Aim((6, 4 * mark_slot + 3)), mark_slot + 30,
                       "new read waits for the seed engine", window_start=window_start)
    sync = sync_of(second)
    trim(stream, second, sync + 3 - second.start)
    stream.idle(1)

    third = physical_read(stream, Sector(50, preamble_phase=1.0), "read ends before its window", sync=False,
                          window="none")
    assert third.start + 50 <= sync + SEED_LATENCY
    stream.idle(5)

    start = stream.cycle
    window_start = sync + SEED_LATENCY + 1 - start
    physical_read(stream, Sector(window_start + window // 2, preamble_phase=2.0),
                  "read gate falls in the middle of the window", sync=False, window_start=window_start,
                  window="cancelled")
    stream.idle(3)

    mark_slot = window + 14
    cross_j = 4 * mark_slot + 1
    aim = Aim((7, cross_j), {(0, cross_j + 1): -40}, crossing=slot_of(cross_j), replaced=False)
    fifth = mark_read(stream, aim, mark_slot + 20, "read gate falls right after the crossing slot",
                      window_start=0, rgate_slots=slot_of(cross_j) + 1)
    sync = fifth.start + slot_of(cross_j) + SYNC_LATENCY
    confirm_replacement(stream, fifth)
    stream.idle(2)

    start = stream.cycle
    window_start = sync + SEED_LATENCY + 1 - start
    mark_slot = window_start + window + 15
    j = 4 * mark_slot + 2
    sixth = mark_read(stream, Aim((5, j)), mark_slot + 20,
                      "read gate and valid fall three cycles after the winner's word",
                      window_start=window_start, rgate_slots=slot_of(j) + 3)
    for word in stream.words[sixth.start + slot_of(j) + 3:]:
        word.valid = 0
    sync = sync_of(sixth)
    stream.idle(SEED_LATENCY + 40)

    physical_read(stream, Sector(window + 60, preamble_phase=0.4), "armed search without a mark", sync=False,
                  window_start=0)
    last_armed = stream.cycle - 1
    stream.idle(3)
    start = stream.cycle
    window_start = last_armed + DRAIN_CYCLES + 1 - start
    mark_slot = window_start + window + 13
    mark_read(stream, Aim((1, 4 * mark_slot)), mark_slot + 20, "window waits for the 20-cycle drain",
              window_start=window_start)
    stream.idle(200)
    return stream


def trim(stream, plan, slots):
    del stream.words[plan.start + slots:]
    plan.slots = slots


def confirm_replacement(stream, plan):
    # the same words with the read gate held high must give the next slot
    words = [model.Word(**vars(word)) for word in stream.words]
    for word in words[plan.start:]:
        word.rgate = 1
    engine, _ = model.run(stream.config, words + [model.Word()] * 200)
    read = engine.reads[-1]
    if not read.replaced:
        raise CaseError(f"{stream.name}: the slot after the crossing would not have replaced the winner")


def case_two_sectors():
    config = base_config(combine=0, window_k=5, pre_start=20, thresh=6000, delay=255)
    stream = Stream("two_sectors", config, 707)
    stream.idle(200)
    layouts = (("strong sector", 24, 30, 2), ("weaker sector, mark earlier", 9, 14, 6),
               ("strong sector", 24, 20, 0), ("weaker sector, mark later", 9, 70, 3))
    for note, amplitude, lead, phase in layouts:
        mark_slot = mark_slot_after_window(config, config.pre_start, lead)
        sector = Sector(0, mark_amplitude=amplitude, data_amplitude=amplitude, preamble_amplitude=12)
        mark_read(stream, Aim((phase, 4 * mark_slot + (lead % 4))), mark_slot + 40, note, sector=sector,
                  window_start=config.pre_start)
        stream.idle(160)
    stream.idle(40)
    return stream


def case_combine(mode):
    config = base_config(combine=mode, window_k=6, pre_start=16, thresh=10000, delay=(32, 640, 97)[mode - 1])
    stream = Stream(f"combine_{mode}", config, 800 + mode)
    rng = stream.rng
    stream.idle(200)
    if mode == 3:
        config.template = template_codes(SPARSE_TEMPLATE)
        config.window_k = 7
        config.pre_start = 4
        config.thresh = -1500
        for index, (phase, lane) in enumerate(((0, 1), (6, 3))):
            mark_slot = mark_slot_after_window(config, config.pre_start, 20 + 7 * index)
            sector = Sector(mark_slot + 40, template=SPARSE_TEMPLATE, mark_end=4 * mark_slot + lane,
                            delay=phase / 8, preamble_amplitude=6, mark_amplitude=6, data_amplitude=6,
                            noise=0.4, preamble_phase=rng.uniform(0, 2 * math.pi),
                            readers=(Reader(1.0, 20.0, -0.01), Reader(0.9, 18.0, 0.01)))
            physical_read(stream, sector, "DC offset, negative THRESH", window_start=config.pre_start)
            stream.idle(180)
        stream.idle(20)
        return stream

    used = mode - 1
    for index in range(2):
        mark_slot = mark_slot_after_window(config, config.pre_start, 15 + 9 * index)
        lane = (1, 2)[index]
        mark_end = 4 * mark_slot + lane
        decoy = Sector(0, mark_end=mark_end - 4 * 9 - 1, delay=0.5, preamble_amplitude=17,
                       preamble_phase=rng.uniform(0, 2 * math.pi), mark_amplitude=24, data_amplitude=24)
        readers = [Reader(1.0, 0.8, -0.01), Reader(0.9, -1.1, 0.01)]
        sector = Sector(mark_slot + 40, mark_end=mark_end, delay=(0.25, 0.75)[index], preamble_amplitude=15,
                        preamble_phase=rng.uniform(0, 2 * math.pi), drift=(1e-4, -1.5e-4)[index],
                        readers=tuple(readers), overrides={1 - used: decoy})
        decoy.slots = sector.slots
        physical_read(stream, sector, f"reader {'AB'[used]} alone, decoy mark on the other reader",
                      window_start=config.pre_start)
        stream.idle(180)
    stream.idle(20)
    return stream


def case_k4():
    config = base_config(combine=0, window_k=4, pre_start=3, thresh=16000, delay=64)
    stream = Stream("k4", config, 909)
    rng = stream.rng
    stream.idle(200)
    for index in range(3):
        mark_slot = mark_slot_after_window(config, config.pre_start, 14 + 5 * index)
        sector = Sector(mark_slot + 30, mark_end=4 * mark_slot + index, delay=(0.0, 0.5, 0.25)[index],
                        preamble_amplitude=44, mark_amplitude=44, data_amplitude=44,
                        preamble_phase=rng.uniform(0, 2 * math.pi), noise=0.6)
        physical_read(stream, sector, "full-scale samples", window_start=config.pre_start, saturated=True)
        stream.idle(170)
    stream.idle(30)
    return stream


def case_k8():
    # THRESH is the largest score itself, so that no partial overlap of the
    # run crosses first
    largest = L * 1024
    config = base_config(combine=0, window_k=8, pre_start=0, thresh=largest, delay=999,
                         template=template_codes(FLAT_TEMPLATE))
    stream = Stream("k8", config, 1010)
    stream.idle(200)
    window = 2 << config.window_k
    for index, offset in enumerate((2, 0)):
        # a clipped 4T preamble, a short quiet stretch, then full negative scale
        slots = window + 40
        run_start = 4 * (window + 14) + offset
        pattern = (31, 31, -32, -32)
        raw = [[], []]
        for reader in range(2):
            for m in range(4 * slots):
                if m < run_start - 6:
                    raw[reader].append(pattern[(m + index + reader) % 4])
                elif m < run_start:
                    raw[reader].append(0)
                else:
                    raw[reader].append(-32)
        j = run_start + L - 1
        aim = Aim((0, j), {(phase, j): 0 for phase in range(1, 8)})
        stream.read(raw, f"largest score, {largest} at every phase", aim=aim, window_start=0, saturated=True)
        stream.idle(170)
    stream.idle(30)
    return stream


CASES = {
    "short": case_short,
    "workload": case_workload,
    "marks_a": case_marks_a,
    "marks_b": case_marks_b,
    "gaps": case_gaps,
    "errors": case_errors,
    "rgate": case_rgate,
    "two_sectors": case_two_sectors,
    "combine_1": lambda: case_combine(1),
    "combine_2": lambda: case_combine(2),
    "combine_3": lambda: case_combine(3),
    "k4": case_k4,
    "k8": case_k8,
}


def write_case(stream, engine, outputs, directory):
    prefix = os.path.join(directory, stream.name)
    writes = [(address << 32) | data for address, data in stream.config.register_writes()]
    model.write_hex(prefix + "_reg.hex", writes, 11)
    model.write_hex(prefix + "_in.hex", [word.pack() for word in stream.words], 17)
    model.write_hex(prefix + "_exp.hex", outputs, 20)
    marks = [plan.mark_word for plan in stream.plans if plan.sync]
    model.write_hex(prefix + "_mark.hex", marks, 8)
    model.write_hex(prefix + "_peak.hex", peak_records(engine), 16)


def peak_records(engine):
    # the PEAK register of each winner, with the sync_found cycle that loads it
    records = []
    for read in engine.reads:
        if read.winner is None:
            continue
        winner = read.winner
        value = (winner.phase << 20) | (winner.lane << 17) | (winner.score & 0x1FFFF)
        records.append((read.sync_cycle << 32) | value)
    return records


def summary(stream, engine):
    syncs = [read for read in engine.reads if read.winner is not None]
    marks = [plan for plan in stream.plans if plan.sync]
    lines = [f"{stream.name}: {len(stream.words)} cycles, {len(engine.reads)} reads, {len(marks)} marks,"
             f" {len(syncs)} syncs"]
    for index, (plan, read) in enumerate(zip(stream.plans, engine.reads)):
        text = f"  read {index} at {read.start}: {plan.note}"
        if read.winner is not None:
            winner = read.winner
            seeds = read.seeds
            text += (f"; phase {winner.phase} lane {winner.lane} score {winner.score},"
                     f" sync_found {read.sync_cycle}, latency {read.sync_cycle - plan.mark_word};"
                     f" gain {seeds.gain_a}/{seeds.gain_b} dc {seeds.dc_a}/{seeds.dc_b}"
                     f" phase {seeds.phase} freq {seeds.freq}")
        else:
            text += "; no sync"
        if plan.changed:
            text += f"; steered by {plan.changed} LSB"
        lines.append(text)
    return lines


def use_template_length(length):
    global L, MAIN_TEMPLATE, SPARSE_TEMPLATE, FLAT_TEMPLATE
    L = length
    MAIN_TEMPLATE = MAIN_TEMPLATES[L]
    SPARSE_TEMPLATE = SPARSE_TEMPLATES[L]
    FLAT_TEMPLATE = "-" * L


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to build, all by default")
    parser.add_argument("--template-len", type=int, default=L, choices=sorted(MAIN_TEMPLATES),
                        help="cases for a design built at another TEMPLATE_LEN go to length_N")
    parser.add_argument("--out")
    options = parser.parse_args()
    use_template_length(options.template_len)
    out = options.out or (HERE if L == model.TEMPLATE_LEN else os.path.join(HERE, f"length_{L}"))
    os.makedirs(out, exist_ok=True)

    for name in options.names or CASES:
        stream = CASES[name]()
        if model.Config.from_register_writes(stream.config.register_writes(), L) != stream.config:
            raise CaseError(f"{name}: the register writes do not carry the configuration")
        idle_gap_check(stream)
        engine, outputs = model.run(stream.config, stream.words, keep_scores=True)
        check(stream, engine)
        write_case(stream, engine, outputs, out)
        for line in summary(stream, engine):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
