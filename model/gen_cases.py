#!/usr/bin/env python3
"""Tarpon-SF test vector generator."""

import argparse
import copy
import itertools
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tarpon_model as tm  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUT = REPOSITORY / "tests" / "cases"

# Line slot, bits 71:68 of cand.hex: the segment of a lane's lines between two mask changes, a probe or a
# neutral line, and whether the block discarded the line at a masked lane
SLOT_PROBE = 6
SLOT_NEUTRAL = 7
SLOT_DISCARDED = 8


# Case container

class Case:
    def __init__(self, name, seed, purpose, hypotheses):
        self.name = name
        self.seed = seed
        self.purpose = purpose
        self.note = ""
        self.hypotheses = hypotheses
        self.rng = random.Random(seed)
        self.lanes = [tm.Lane(hypotheses) for _ in range(tm.LANES)]
        self.configs = []
        self.lines = []
        self.phase = -1

    @property
    def middle(self):
        return tm.offsets(self.hypotheses).index(0)

    def begin_phase(self, configs, load_t):
        if len(configs) != tm.LANES or len(load_t) != tm.LANES:
            raise ValueError("a phase needs one configuration for every lane")
        if self.phase < 0 and not all(load_t):
            raise ValueError("phase 0 must load T in every lane")
        self.phase += 1
        self.configs.append(list(zip(configs, load_t)))
        for lane, config, load in zip(self.lanes, configs, load_t):
            lane.configure(config, load)

    def add(self, lane, word):
        decision = self.lanes[lane].decide(word)
        self.lines.append((self.phase, lane, word, decision, 0))
        return decision

    def hypothesis_time(self, lane, h):
        state = self.lanes[lane]
        return tm.hypothesis_times(state.t_head, state.config.step, self.hypotheses)[h]

    def offset(self, lane, h):
        return 16 * self.hypothesis_time(lane, h) - self.lanes[lane].t

    # Summary figures

    def stats(self, lane=None):
        chosen = [line for line in self.lines if lane is None or line[1] == lane]
        decisions = [line[3] for line in chosen if line[3] is not None]
        accepted = sum(decision.accept for decision in decisions)
        barred = sum(decision.barred for decision in decisions)
        return len(chosen), accepted, barred

    def bins_used(self, lane):
        return len({line[3].bin for line in self.lines
                    if line[1] == lane and line[3] is not None and line[3].hist_valid})

    def summary(self):
        count, accepted, barred = self.stats()
        bins = "/".join(str(self.bins_used(lane)) for lane in range(tm.LANES))
        return (f"{self.name:14s} phases {len(self.configs):2d}  candidates {count:5d}  "
                f"accepted {accepted:5d}  barred {barred:4d}  bins {bins}")

    # Vector files

    def write(self, out):
        folder = out / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = (f"// model/gen_cases.py generated this file from seed {self.seed} "
                  f"(case {self.name}, HYPOTHESES {self.hypotheses})")

        meta = [f"{len(self.configs):08x}", f"{len(self.lines):08x}"]
        cfg = [f"{tm.pack_config(config, load):016x}"
               for phase in self.configs for config, load in phase]
        cand = [f"{(phase << 72) | (slot << 68) | (lane << 64) | word:020x}"
                for phase, lane, word, _, slot in self.lines]
        exp = [f"{0 if decision is None else decision.expected_word():018x}" for _, _, _, decision, _ in self.lines]

        for name, lines in (("meta", meta), ("cfg", cfg), ("cand", cand), ("exp", exp)):
            (folder / f"{name}.hex").write_text("\n".join([header] + lines) + "\n")


class BlockCase(Case):
    """A case run through the block's registers, so that the lane mask and the resets act on its lanes."""

    def __init__(self, name, seed, purpose, hypotheses):
        super().__init__(name, seed, purpose, hypotheses)
        self.block = tm.Tarpon(hypotheses)
        self.lanes = self.block.lanes
        self.shadow = None

    def stage(self, configs):
        for lane, lane_config in enumerate(configs):
            for name in tm.STAGING_FIELDS:
                self.block.write(tm.staging_address(lane, name), getattr(lane_config, name))

    def open_phase(self, configs):
        if self.block.holding != list(configs):
            raise AssertionError(f"{self.name}: the lanes do not hold the phase's configuration")
        self.phase += 1
        self.configs.append([(lane_config, True) for lane_config in configs])

    def apply_phase(self, configs):
        self.stage(configs)
        for lane in range(tm.LANES):
            self.block.write(tm.control_address(lane), tm.CONTROL_APPLY | tm.CONTROL_LOAD_T)
        self.open_phase(configs)

    def add(self, lane, word, segment=0, neutral=False, probe=False):
        if segment >= SLOT_PROBE:
            raise ValueError(f"{self.name}: segment {segment} collides with the probe and neutral slots")
        decision = self.block.candidate(lane, word)
        if self.shadow is not None and not probe:
            self.compare(lane, decision, self.shadow.candidate(lane, word))
        slot = SLOT_PROBE if probe else SLOT_NEUTRAL if neutral else segment
        if decision is None:
            slot |= SLOT_DISCARDED
        self.lines.append((self.phase, lane, word, decision, slot))
        return decision

    def write_mask(self, value):
        for block in (self.block, self.shadow):
            if block is not None and block.write(tm.MASK, value).error:
                raise AssertionError(f"{self.name}: MASK write answered ERROR")

    # Both outcomes of a probe

    def fork(self):
        """Run a copy of the block beside it that discards the next line, the probe, while the block keeps it."""
        if self.shadow is not None:
            raise AssertionError(f"{self.name}: a probe is already open")
        self.shadow = copy.deepcopy(self.block)

    def compare(self, lane, kept, discarded):
        line = len(self.lines)
        if (kept is None) != (discarded is None):
            raise AssertionError(f"{self.name}: line {line} is taken after one outcome of the probe only")
        if kept is None:
            return
        if (kept.accept, kept.hist_valid, kept.bin) != (discarded.accept, discarded.hist_valid, discarded.bin) \
                or (kept.accept and kept.segment != discarded.segment):
            raise AssertionError(f"{self.name}: line {line} of lane {lane} depends on the probe's outcome")

    def join(self):
        for kept, discarded in zip(self.block.lanes, self.shadow.lanes):
            if (kept.t, list(kept.history)) != (discarded.t, list(discarded.history)):
                raise AssertionError(f"{self.name}: the probe's outcome moves a lane's T")
        self.shadow = None


# Candidate builders

def within_cell(positions):
    return all(abs(positions[i] - tm.WIRE_OFFSET[i]) <= 493 for i in range(4))


def muon(rng, t_true, sigma, wrong_lat, cell):
    while True:
        intercept = rng.uniform(-100.0, 600.0)
        slope = rng.uniform(-150.0, 150.0)
        positions = [intercept + slope * i for i in range(4)]
        if within_cell(positions):
            break

    times = []
    lat = 0
    for i in range(4):
        distance = positions[i] - tm.WIRE_OFFSET[i]
        if distance >= 0:
            lat |= 1 << i
        times.append(tm.clamp(round(t_true + abs(distance) + rng.gauss(0.0, sigma)), 0, 0xFFF))

    if rng.random() < wrong_lat:
        lat ^= 1 << rng.randrange(4)
    return tm.Candidate(tuple(times), lat, cell).pack()


def noise(rng, t_center, cell):
    times = tuple(tm.clamp(t_center + rng.randrange(-60, 560), 0, 0xFFF) for _ in range(4))
    return tm.Candidate(times, rng.randrange(16), cell).pack()


def exact(rng, t_true, cell, lat=None, barred=False):
    # Draw free signs only when no physical track fits, near the ends of the 12-bit range
    for attempt in range(200000):
        wide = attempt >= 2000
        intercept = rng.randint(-6000, 6000) if wide else rng.randint(-200, 700)
        slope = rng.randint(-4000, 4000) if wide else rng.randint(-200, 200)
        positions = [intercept + slope * i for i in range(4)]
        if lat is not None:
            pattern = lat
        elif wide and attempt % 2:
            pattern = rng.randrange(16)
        else:
            pattern = sum(1 << i for i in range(4) if positions[i] >= tm.WIRE_OFFSET[i])
        if tm.is_barred(pattern) != barred:
            continue

        signs = [1 if (pattern >> i) & 1 else -1 for i in range(4)]
        times = [t_true + signs[i] * (positions[i] - tm.WIRE_OFFSET[i]) for i in range(4)]
        if all(0 <= time <= 0xFFF for time in times):
            return tm.Candidate(tuple(times), pattern, cell).pack()
    raise RuntimeError(f"no straight track fits time zero {t_true}")


def perturbed(word, changes):
    candidate = tm.Candidate.unpack(word)
    times = tuple(tm.clamp(time + change, 0, 0xFFF) for time, change in zip(candidate.times, changes))
    return tm.Candidate(times, candidate.lat, candidate.cell).pack()


def add_exact(case, lane, h, expect_accept=None):
    rng = case.rng
    t_true = case.hypothesis_time(lane, h)
    word = exact(rng, t_true, rng.randrange(4096))
    decision = case.add(lane, word)
    if decision.hyp != h or decision.score != 0:
        raise AssertionError(f"{case.name}: straight track for hypothesis {h} won {decision.hyp}")
    if expect_accept is not None and decision.accept != expect_accept:
        raise AssertionError(f"{case.name}: lane {lane} accept {decision.accept}, expected {expect_accept}")
    return decision


def scored_candidates(case, lane, h, limit):
    """Candidates that win at hypothesis h with the scores nearest to limit, from below and above."""
    rng = case.rng
    state = case.lanes[lane]
    base = exact(rng, case.hypothesis_time(lane, h), rng.randrange(4096))
    by_score = {}
    for changes in itertools.product(range(-2, 3), repeat=4):
        word = perturbed(base, changes)
        scores = tm.score_hypotheses(tm.Candidate.unpack(word), state.t_head, state.config.step,
                                     case.hypotheses)
        if tm.winner(scores) == h:
            by_score.setdefault(scores[h], word)
    below = [score for score in by_score if score <= limit]
    above = [score for score in by_score if score > limit]
    chosen = sorted(below)[-2:] + sorted(above)[:2]
    return [by_score[score] for score in chosen]


def chamber_time(base, n, total, amplitude, drift):
    return base + amplitude * math.sin(3.0 * math.pi * n / total) + drift * n / total


def realistic(case, lane, t_center, sigma=1.0, jitter=1.5, noise_rate=0.2, wrong_lat=0.1):
    rng = case.rng
    cell = 1024 * lane + rng.randrange(1024)
    if rng.random() < noise_rate:
        return case.add(lane, noise(rng, round(t_center), cell))
    t_true = round(t_center + rng.gauss(0.0, jitter))
    return case.add(lane, muon(rng, t_true, sigma, wrong_lat, cell))


def config(window=64, score_limit=4096, step=16, shift=3, t_init=0, hist_shift=4):
    return tm.LaneConfig(window, score_limit, step, shift, t_init, hist_shift)


def lane_state(lane):
    return lane.t, list(lane.history), lane.seq


def steady(case, lane, segment):
    """A candidate that would leave the lane's T where it is, so that its history stays uniform."""
    rng = case.rng
    state = case.lanes[lane]
    while True:
        if rng.random() < 0.7:
            h = rng.randrange(case.middle, case.hypotheses)
            word = exact(rng, case.hypothesis_time(lane, h), rng.randrange(4096))
        else:
            word = noise(rng, case.hypothesis_time(lane, case.middle), rng.randrange(4096))
        if copy.deepcopy(state).decide(word).t_new == state.t:
            return case.add(lane, word, segment=segment)


def neutral(case, lane, count):
    """Barred candidates that leave the lane exactly as it was, taken or discarded."""
    rng = case.rng
    state = case.lanes[lane]
    before = lane_state(state)
    if len(set(before[1])) != 1 or before[1][0] != before[0]:
        raise AssertionError(f"{case.name}: lane {lane} history is not uniform where neutral lines go")
    for _ in range(count):
        t_true = case.hypothesis_time(lane, case.middle)
        word = exact(rng, t_true, rng.randrange(4096), lat=rng.choice(tm.BARRED), barred=True)
        decision = case.add(lane, word, neutral=True)
        if decision is None or decision.accept or decision.hist_valid or lane_state(state) != before:
            raise AssertionError(f"{case.name}: a neutral line changed lane {lane}")


def probe(case, lane):
    """A candidate that gives a segment and a histogram update and leaves T where it is."""
    rng = case.rng
    state = case.lanes[lane]
    while True:
        word = exact(rng, case.hypothesis_time(lane, case.middle), rng.randrange(4096))
        decision = copy.deepcopy(state).decide(word)
        if decision.accept and decision.hist_valid and decision.t_new == state.t:
            break
    case.fork()
    if case.add(lane, word, probe=True) is None:
        raise AssertionError(f"{case.name}: the probe met lane {lane} masked")


def counted(case, lane, segment):
    """A candidate that the lane counts in its histogram without accepting it, so that it carries no count."""
    rng = case.rng
    state = case.lanes[lane]
    while True:
        word = noise(rng, case.hypothesis_time(lane, case.middle), rng.randrange(4096))
        decision = copy.deepcopy(state).decide(word)
        if not decision.accept and decision.hist_valid:
            return case.add(lane, word, segment=segment)


# Cases

def case_workload(hypotheses):
    case = Case("workload", 101, "Sustained four-lane stream of muon tracks at a common, slowly moving "
                "chamber time with one noise candidate in five.", hypotheses)
    case.begin_phase([
        config(window=12, score_limit=4096, step=2, shift=3, t_init=16 * 1400 + 5, hist_shift=4),
        config(window=16, score_limit=6000, step=3, shift=2, t_init=16 * 1397, hist_shift=3),
        config(window=10, score_limit=4000, step=2, shift=4, t_init=16 * 1402 + 11, hist_shift=5),
        config(window=20, score_limit=9000, step=4, shift=1, t_init=16 * 1399 + 3, hist_shift=2),
    ], [True] * 4)

    total = 3000
    for n in range(total):
        t_center = chamber_time(1400.0, n, total, 30.0, 12.0)
        for lane in range(tm.LANES):
            realistic(case, lane, t_center)
    return case


def case_gaps(hypotheses):
    case = Case("gaps", 202, "One sequence per lane, sent back-to-back in phase 0 and with random gaps "
                "in phase 1 after the same configuration is applied with LOAD_T.", hypotheses)
    configs = [
        config(window=14, score_limit=8000, step=2, shift=2, t_init=16 * 900 + 7, hist_shift=4),
        config(window=24, score_limit=8000, step=4, shift=0, t_init=16 * 903, hist_shift=2),
        config(window=10, score_limit=7000, step=3, shift=5, t_init=16 * 897 + 2, hist_shift=6),
        config(window=30, score_limit=12000, step=5, shift=1, t_init=16 * 901 + 15, hist_shift=3),
    ]
    total = 400
    case.begin_phase(configs, [True] * 4)
    for n in range(total):
        t_center = chamber_time(900.0, n, total, 8.0, -10.0)
        for lane in range(tm.LANES):
            realistic(case, lane, t_center, noise_rate=0.15)
    words = [[line[2] for line in case.lines if line[1] == lane] for lane in range(tm.LANES)]

    case.begin_phase(configs, [True] * 4)
    for n in range(total):
        for lane in range(tm.LANES):
            case.add(lane, words[lane][n])
    return case


def case_same_bin(hypotheses):
    case = Case("same_bin", 303, "Same-bin bursts: every lane's updates fall in one or two bins.", hypotheses)
    case.begin_phase([
        config(window=16, score_limit=6000, step=3, shift=3, t_init=16 * 1800, hist_shift=15),
        config(window=16, score_limit=6000, step=3, shift=2, t_init=16 * 1800 + 9, hist_shift=11),
        config(window=0, score_limit=0, step=7, shift=4, t_init=16 * 1800, hist_shift=0),
        config(window=40, score_limit=8000, step=5, shift=3, t_init=16 * 1800 + 4, hist_shift=9),
    ], [True] * 4)

    total = 500
    middle = case.middle
    for n in range(total):
        t_center = chamber_time(1800.0, n, total, 8.0, 0.0)
        realistic(case, 0, t_center)
        realistic(case, 1, t_center, noise_rate=0.1)

        # Hold lane 2 on T exactly, so every candidate is accepted into bin 128
        add_exact(case, 2, middle, expect_accept=True)
        realistic(case, 3, t_center, noise_rate=0.3)
    return case


def case_distinct_bins(hypotheses):
    case = Case("distinct_bins", 404, "Stream whose bins walk through all 256 bins, never the same bin "
                "twice in a row.", hypotheses)
    case.begin_phase([
        config(window=1023, score_limit=65535, step=1, shift=0, t_init=16 * 2000, hist_shift=4),
        config(window=1023, score_limit=65535, step=2, shift=0, t_init=16 * 1800, hist_shift=5),
        config(window=1023, score_limit=65535, step=21, shift=1, t_init=16 * 2200 + 11, hist_shift=3),
        config(window=1023, score_limit=65535, step=510 // hypotheses, shift=1, t_init=16 * 2100, hist_shift=5),
    ], [True] * 4)

    # Every candidate is accepted, so the bins follow how far T moved over the last twelve decisions.
    # Alternate the preferred direction from one candidate to the next so that the jumps grow
    # outward until both clamped bins are reached, and then back.
    visits = [[0] * tm.BINS for _ in range(tm.LANES)]
    previous = [None] * tm.LANES
    outward = [True] * tm.LANES
    count = [0] * tm.LANES
    for _ in range(4000):
        for lane in range(tm.LANES):
            if min(visits[lane]) > 0:
                continue
            state = case.lanes[lane]
            upward = (count[lane] % 2 == 0) == outward[lane]
            choices = []
            for h in range(hypotheses):
                t0 = case.hypothesis_time(lane, h)
                bin_index = tm.histogram_bin(state.t, t0, state.config.hist_shift)
                if bin_index != previous[lane] and 600 <= t0 <= 3400:
                    choices.append((visits[lane][bin_index], -h if upward else h, h, bin_index))
            _, _, h, bin_index = min(choices)

            add_exact(case, lane, h, expect_accept=True)
            visits[lane][bin_index] += 1
            previous[lane] = bin_index
            count[lane] += 1
            if bin_index in (0, tm.BINS - 1) and visits[lane][0] and visits[lane][tm.BINS - 1]:
                outward[lane] = False
            elif abs(bin_index - 128) < 28:
                outward[lane] = True
    if any(min(lane_visits) == 0 for lane_visits in visits):
        raise AssertionError(f"distinct_bins missed {[[b for b in range(256) if not v[b]] for v in visits]}")
    return case


def case_corners(hypotheses):
    case = Case("corners", 505, "Ties, saturations, window and score edges, shift and bin limits, barred "
                "laterality, T clamps and edge hypotheses, every laterality at every hypothesis, neighbouring "
                "bins of one flag group, and saturated scores against the three highest limits.", hypotheses)
    rng = case.rng
    low = 0
    high = hypotheses - 1
    middle = case.middle

    # Ties, saturated scores and barred laterality
    case.begin_phase([
        config(window=200, score_limit=65535, step=8, shift=3, t_init=16 * 1500, hist_shift=4),
        config(window=0, score_limit=4096, step=0, shift=5, t_init=16 * 1500 + 8, hist_shift=0),
        config(window=60, score_limit=65535, step=6, shift=0, t_init=16 * 1200, hist_shift=15),
        config(window=1023, score_limit=100, step=12, shift=7, t_init=16 * 2500 + 6, hist_shift=2),
    ], [True] * 4)
    for round_index in range(3):
        for lane in (0, 2, 3):
            for h in range(hypotheses - 1):
                step = case.lanes[lane].config.step
                t_true = case.hypothesis_time(lane, h) + step // 2
                decision = case.add(lane, exact(rng, t_true, rng.randrange(4096)))
                if decision.hyp != h or decision.scores[h] != decision.scores[h + 1]:
                    raise AssertionError("tie did not go to the lower hypothesis")
            for lat in (0b0000, 0b1111):
                t_true = case.hypothesis_time(lane, rng.randrange(hypotheses))
                decision = case.add(lane, exact(rng, t_true, rng.randrange(4096), lat=lat, barred=True))
                if decision.hyp != 0 or decision.accept or decision.hist_valid:
                    raise AssertionError("barred candidate was not barred")
            for pattern in (0b0101, 0b0000, 0b1111, 0b1001):
                times = (0, 0xFFF, 0, 0xFFF) if round_index % 2 else (0xFFF, 0, 0, 0xFFF)
                word = tm.Candidate(times, pattern, 0xFFF * (round_index % 2)).pack()
                decision = case.add(lane, word)
                if decision.score != tm.SCORE_SATURATION or decision.hyp != 0:
                    raise AssertionError("saturated candidate did not tie at hypothesis 0")
        for _ in range(8):
            case.add(1, exact(rng, case.hypothesis_time(1, 0) + rng.randrange(-3, 4), rng.randrange(4096)))
            case.add(1, muon(rng, case.hypothesis_time(1, 0), 2.0, 0.2, rng.randrange(4096)))

    # Window edges, exactly at the window and one past
    case.begin_phase([
        config(window=20, score_limit=4096, step=10, shift=0, t_init=16 * 1000, hist_shift=4),
        config(window=20, score_limit=4096, step=10, shift=0, t_init=16 * 1000 + 1, hist_shift=4),
        config(window=19, score_limit=4096, step=10, shift=0, t_init=16 * 1000 + 15, hist_shift=4),
        config(window=0, score_limit=4096, step=10, shift=6, t_init=16 * 1000, hist_shift=4),
    ], [True] * 4)
    edges = {"exact": 0, "past": 0}
    for n in range(40):
        for lane in range(tm.LANES):
            window = case.lanes[lane].config.window
            chosen = None
            order = rng.sample(range(hypotheses), hypotheses) if n < 2 or rng.random() < 0.6 else []
            for h in order:
                if abs(case.offset(lane, h)) in (16 * window, 16 * window + 1):
                    chosen = h
                    break
            if chosen is None:
                chosen = rng.randrange(hypotheses)
            offset = abs(case.offset(lane, chosen))
            decision = add_exact(case, lane, chosen)
            if offset in (16 * window, 16 * window + 1):
                edges["exact" if offset == 16 * window else "past"] += 1
                if decision.accept != (offset == 16 * window):
                    raise AssertionError(f"window edge at offset {offset} decided wrongly")
    if not edges["exact"] or not edges["past"]:
        raise AssertionError(f"window edges not reached: {edges}")

    # Score limit edges
    case.begin_phase([
        config(window=64, score_limit=480, step=40, shift=3, t_init=16 * 1700, hist_shift=4),
        config(window=64, score_limit=479, step=40, shift=3, t_init=16 * 1700, hist_shift=4),
        config(window=64, score_limit=0, step=40, shift=3, t_init=16 * 1700, hist_shift=4),
        config(window=64, score_limit=65534, step=40, shift=3, t_init=16 * 1700, hist_shift=4),
    ], [True] * 4)
    edges = {"at": 0, "above": 0}
    for _ in range(10):
        for lane in range(tm.LANES):
            limit = case.lanes[lane].config.score_limit
            for word in scored_candidates(case, lane, middle, limit):
                decision = case.add(lane, word)
                if decision.score == limit:
                    edges["at"] += 1
                elif decision.score > limit and not decision.accept:
                    edges["above"] += 1
            saturated = tm.Candidate((0xFFF, 0, 0xFFF, 0), 0b0110, rng.randrange(4096)).pack()
            case.add(lane, saturated)
    if not edges["at"] or not edges["above"]:
        raise AssertionError(f"score limit edges not reached: {edges}")

    # Shift and bin limits
    case.begin_phase([
        config(window=0, score_limit=4096, step=8, shift=0, t_init=16 * 1300, hist_shift=0),
        config(window=0, score_limit=4096, step=8, shift=7, t_init=16 * 1300 + 1, hist_shift=0),
        config(window=300, score_limit=8000, step=30, shift=0, t_init=16 * 1300 + 7, hist_shift=15),
        config(window=300, score_limit=8000, step=30, shift=7, t_init=16 * 1300 + 9, hist_shift=0),
    ], [True] * 4)
    for _ in range(40):
        for lane in range(tm.LANES):
            if lane < 2:
                h = rng.choice([middle - 1, middle, middle + 1, low, high])
            else:
                h = rng.randrange(hypotheses)
            add_exact(case, lane, h)

    # T clamps, negative T0 and edge hypotheses at the ends of the range
    case.begin_phase([
        config(window=100, score_limit=65535, step=20, shift=0, t_init=0, hist_shift=4),
        config(window=100, score_limit=65535, step=20, shift=0, t_init=0xFFF0, hist_shift=4),
        config(window=1023, score_limit=65535, step=255, shift=3, t_init=0, hist_shift=7),
        config(window=1023, score_limit=65535, step=255, shift=1, t_init=0xFFFF, hist_shift=7),
    ], [True] * 4)
    for _ in range(20):
        add_exact(case, 0, rng.choice([low, low + 1, middle]))
        add_exact(case, 1, rng.choice([high, high - 1, middle]))
        add_exact(case, 2, rng.choice([low, low, middle, high]))
        add_exact(case, 3, rng.choice([high, high, middle, low]))
    clamp_hits = {
        0: any(line[3].t_new == 0 and line[3].accept and line[3].t0 < 0 for line in case.lines if line[1] == 0),
        1: any(line[3].t_new == tm.T_SATURATION and line[3].t0 > 4095 for line in case.lines if line[1] == 1),
    }
    if not all(clamp_hits.values()):
        raise AssertionError(f"T clamps not reached: {clamp_hits}")

    # History across an apply without LOAD_T
    case.begin_phase([
        config(window=200, score_limit=4096, step=12, shift=0, t_init=16 * 3000, hist_shift=3),
        config(window=200, score_limit=4096, step=12, shift=1, t_init=16 * 3000 + 4, hist_shift=3),
        config(window=200, score_limit=4096, step=12, shift=2, t_init=16 * 3000 + 8, hist_shift=3),
        config(window=200, score_limit=4096, step=12, shift=3, t_init=16 * 3000 + 12, hist_shift=3),
    ], [True] * 4)
    for n in range(20):
        for lane in range(tm.LANES):
            if n % 5 == 4:
                t_true = case.hypothesis_time(lane, middle)
                case.add(lane, exact(rng, t_true, rng.randrange(4096), lat=rng.choice(tm.BARRED), barred=True))
            else:
                add_exact(case, lane, rng.choice([low, high, middle]))
    case.begin_phase([
        config(window=150, score_limit=4096, step=9, shift=3, t_init=16 * 100, hist_shift=5),
        config(window=150, score_limit=4096, step=9, shift=2, t_init=16 * 100, hist_shift=5),
        config(window=150, score_limit=4096, step=9, shift=1, t_init=16 * 100, hist_shift=5),
        config(window=150, score_limit=4096, step=9, shift=0, t_init=16 * 100, hist_shift=5),
    ], [False] * 4)
    for n in range(20):
        for lane in range(tm.LANES):
            add_exact(case, lane, rng.choice([low, high, middle, middle - 1]))

    # Every laterality at every hypothesis
    case.begin_phase([
        config(window=1023, score_limit=65535, step=37, shift=7, t_init=16 * 2048, hist_shift=6),
        config(window=1023, score_limit=65535, step=90, shift=7, t_init=16 * 2048 + 3, hist_shift=7),
        config(window=1023, score_limit=65535, step=165, shift=7, t_init=16 * 2048 + 6, hist_shift=8),
        config(window=1023, score_limit=65535, step=218, shift=7, t_init=16 * 2048 + 9, hist_shift=9),
    ], [True] * 4)
    for lane in range(tm.LANES):
        trials = [(lat, h) for lat in range(16) if not tm.is_barred(lat) for h in range(hypotheses)]
        for lat, h in rng.sample(trials, len(trials)):
            word = exact(rng, case.hypothesis_time(lane, h), rng.randrange(4096), lat=lat)
            decision = case.add(lane, word)
            if decision.hyp != h or decision.score != 0 or not decision.accept:
                raise AssertionError(f"laterality {lat:04b} at hypothesis {h} decided wrongly")

    # Pending flags of neighbouring bins
    # Nothing is accepted, so each hypothesis keeps one bin, and two of these share a flag group. Each lane
    # repeats one bin of the pair, two bins of other groups, then the pair's other bin twice. A read that
    # displaces the first bin is followed in the group by the other bin, and a displaced second bin is always
    # taken up by its twin, so a flag written by its neighbour's update shows as one count too many.
    fractions = (1, 5, 9, 13)
    neighbours = ((6, 5), (2, 1), (3, 4), (5, 6))
    spacers = (2, 6, 6, 2)
    case.begin_phase([
        config(window=0, score_limit=0, step=1, shift=3, t_init=16 * 1500 + fraction, hist_shift=1)
        for fraction in fractions
    ], [True] * 4)
    for _ in range(350):
        for lane in range(tm.LANES):
            first, second = neighbours[lane]
            for h in (first, low, high, second, spacers[lane], second):
                add_exact(case, lane, h, expect_accept=False)
    for lane in range(tm.LANES):
        bins = {}
        for line in case.lines:
            if line[0] == case.phase and line[1] == lane:
                bins[line[3].hyp] = line[3].bin
        group = {h: bins[h] // 16 for h in bins}
        first, second = neighbours[lane]
        if group[first] != group[second] or len({group[h] for h in bins}) != 4:
            raise AssertionError(f"lane {lane} pending pattern uses bins {bins}")

    # Saturated scores against the three highest limits
    # Scores below saturation are multiples of four, so the two low bits of the limit show only here.
    tops = (65535, 65534, 65533)
    for rotation in range(len(tops)):
        case.begin_phase([
            config(window=100, score_limit=tops[(lane + rotation) % len(tops)], step=3 + lane, shift=6,
                   t_init=16 * 1900 + 5 * lane, hist_shift=5)
            for lane in range(tm.LANES)
        ], [True] * 4)
        for _ in range(4):
            for lane in range(tm.LANES):
                limit = case.lanes[lane].config.score_limit
                for times, lat in (((0xFFF, 0, 0xFFF, 0), 0b0110), ((0, 0xFFF, 0xFFF, 0), 0b1100)):
                    decision = case.add(lane, tm.Candidate(times, lat, rng.randrange(4096)).pack())
                    if decision.score != tm.SCORE_SATURATION or decision.accept != (limit == 65535):
                        raise AssertionError(f"saturated score against limit {limit} decided wrongly")
                for word in scored_candidates(case, lane, middle, limit):
                    case.add(lane, word)
                add_exact(case, lane, rng.randrange(hypotheses), expect_accept=True)
    return case


def case_applies(hypotheses):
    case = Case("applies", 606, "Several applies with changing configuration, with and without LOAD_T.",
                hypotheses)
    loads = [
        [True, True, True, True],
        [False, False, True, True],
        [False, False, False, False],
        [True, False, False, True],
        [False, True, False, False],
    ]
    per_phase = 150
    total = per_phase * len(loads)
    for phase, load_t in enumerate(loads):
        configs = []
        for lane in range(tm.LANES):
            t_center = chamber_time(1100.0, phase * per_phase, total, 20.0, 40.0)
            configs.append(config(
                window=case.rng.randrange(8, 40),
                score_limit=case.rng.randrange(3000, 12000),
                step=case.rng.randrange(2, 6),
                shift=(phase + lane) % 8,
                t_init=round(16 * t_center) + case.rng.randrange(-40, 40),
                hist_shift=case.rng.randrange(0, 8),
            ))
        case.begin_phase(configs, load_t)
        for n in range(per_phase):
            t_center = chamber_time(1100.0, phase * per_phase + n, total, 20.0, 40.0)
            for lane in range(tm.LANES):
                realistic(case, lane, t_center)
    return case


def case_resets(hypotheses):
    case = Case("resets", 707, "Traffic before and after a compute or fabric reset.", hypotheses)
    case.note = ("Phase 1 follows a compute reset: its values are in the staging registers when the lane pulls "
                 "its configuration, which carries the load flag.")
    case.begin_phase([
        config(window=12, score_limit=5000, step=3, shift=3, t_init=16 * 700 + 3, hist_shift=4),
        config(window=18, score_limit=7000, step=2, shift=2, t_init=16 * 700, hist_shift=5),
        config(window=25, score_limit=9000, step=4, shift=4, t_init=16 * 702 + 8, hist_shift=3),
        config(window=9, score_limit=4096, step=2, shift=1, t_init=16 * 698 + 12, hist_shift=2),
    ], [True] * 4)
    total = 300
    for n in range(total):
        t_center = chamber_time(700.0, n, total, 10.0, 5.0)
        for lane in range(tm.LANES):
            realistic(case, lane, t_center)

    case.begin_phase([
        config(window=20, score_limit=8000, step=4, shift=2, t_init=16 * 2300 + 1, hist_shift=6),
        config(window=14, score_limit=4500, step=2, shift=5, t_init=16 * 2301, hist_shift=1),
        config(window=30, score_limit=10000, step=5, shift=0, t_init=16 * 2298 + 14, hist_shift=4),
        config(window=11, score_limit=6000, step=3, shift=3, t_init=16 * 2300 + 6, hist_shift=3),
    ], [True] * 4)
    for n in range(total):
        t_center = chamber_time(2300.0, n, total, 12.0, -6.0)
        for lane in range(tm.LANES):
            realistic(case, lane, t_center)
    return case


def case_load_t(hypotheses):
    case = Case("load_t", 808, "T loaded with a wrong T_INIT accepts nothing, an apply without LOAD_T "
                "keeps it, and an apply with LOAD_T and the right T_INIT restores accepts.", hypotheses)
    right = [16 * 1200 + 5, 16 * 1199, 16 * 1201 + 9, 16 * 1200 + 12]
    wrong = [16 * 1500, 16 * 900 + 3, 16 * 2400, 16 * 40]

    def configs(t_inits):
        return [config(window=16, score_limit=6000, step=3, shift=3, t_init=t_init, hist_shift=4)
                for t_init in t_inits]

    per_phase = 120
    for phase, (t_inits, load_t) in enumerate(((wrong, True), (right, False), (right, True))):
        case.begin_phase(configs(t_inits), [load_t] * 4)
        for n in range(per_phase):
            t_center = 1200.0 + 4.0 * math.sin(n / 10.0)
            for lane in range(tm.LANES):
                realistic(case, lane, t_center, noise_rate=0.0)

    accepted = [sum(line[3].accept for line in case.lines if line[0] == phase) for phase in range(3)]
    if accepted[0] or accepted[1] or not accepted[2]:
        raise AssertionError(f"load_t accepts by phase: {accepted}")
    return case


MASK_LANE = 2
MASK_SEGMENT_LINES = 32
MASK_OTHER_LINES = 48
MASK_NEUTRAL_LINES = 12
ROUND_MASKS = (0x1, 0x2, 0x4, 0x8, 0xF)
KEPT_MASK = 0xA
ROUND_LINES = 24
PROBE_CHANGES = ("set", "clear") * 5 + ("clear",) * 4
PROBE_LINES = 24


def case_lane_mask(hypotheses):
    case = BlockCase("lane_mask", 909, "Lane mask. In phase 0, lane 2 runs at full rate and is masked, cleared, "
                     "masked again and unmasked by a fabric reset, while the other lanes run unmasked. Phases 1 to 6 "
                     "each follow a compute reset with one mask value, each bit alone, all four, then 0xA kept "
                     "through the reset. In phases 7 to 20 one lane at a time has its bit set or cleared in traffic, "
                     "with a probe inside the window, which gives a segment and a histogram update if it is kept "
                     "and nothing if it is discarded.", hypotheses)
    case.note = ("The masked lanes keep T constant in phase 0 and in phases 7 to 20, so the neutral lines (barred "
                 "candidates) around each change leave no trace whether they are taken or discarded. After a probe "
                 "the lane sends only candidates whose results are the same for both of its outcomes.")
    rng = case.rng
    bit = 1 << MASK_LANE

    # Full rate with the mask changing on one lane
    full_rate = [
        config(window=12, score_limit=5000, step=3, shift=3, t_init=16 * 1300 + 5, hist_shift=4),
        config(window=18, score_limit=7000, step=2, shift=2, t_init=16 * 1302, hist_shift=5),
        config(window=18, score_limit=6000, step=3, shift=2, t_init=16 * 1297 + 9, hist_shift=3),
        config(window=9, score_limit=4096, step=2, shift=1, t_init=16 * 1298 + 12, hist_shift=3),
    ]
    full_rate[MASK_LANE] = config(window=3, score_limit=0, step=1, shift=7, t_init=16 * 1300, hist_shift=2)
    case.apply_phase(full_rate)

    total = 5 * MASK_OTHER_LINES
    for segment in range(5):
        for n in range(MASK_OTHER_LINES):
            t_center = chamber_time(1300.0, segment * MASK_OTHER_LINES + n, total, 6.0, 4.0)
            for lane in range(tm.LANES):
                if lane != MASK_LANE:
                    realistic(case, lane, t_center)
                elif n < MASK_SEGMENT_LINES:
                    steady(case, lane, segment)

        # Change the mask so that every neutral line meets the lane unmasked
        if segment in (0, 2):
            neutral(case, MASK_LANE, MASK_NEUTRAL_LINES)
            case.write_mask(0xFFFFFFF0 | bit)
        elif segment == 1:
            case.write_mask(0)
            neutral(case, MASK_LANE, MASK_NEUTRAL_LINES)
        elif segment == 3:
            case.block.fabric_reset()
            neutral(case, MASK_LANE, MASK_NEUTRAL_LINES)

    masked = [line for line in case.lines if line[1] == MASK_LANE and line[4] & SLOT_DISCARDED]
    if len(masked) != 2 * MASK_SEGMENT_LINES or case.lanes[MASK_LANE].t != full_rate[MASK_LANE].t_init:
        raise AssertionError(f"lane_mask: {len(masked)} lines discarded, T ends at {case.lanes[MASK_LANE].t}")

    # Compute resets, the mask written while the lanes wait for their configuration
    for value in ROUND_MASKS + (KEPT_MASK,):
        if value == KEPT_MASK:
            case.write_mask(value)
        case.block.compute_reset()
        t_base = 800.0 + 300.0 * len(case.configs)
        configs = [config(window=rng.randrange(10, 30), score_limit=rng.randrange(4000, 9000),
                          step=rng.randrange(2, 5), shift=rng.randrange(0, 6),
                          t_init=round(16 * t_base) + rng.randrange(-24, 24), hist_shift=rng.randrange(2, 6))
                   for _ in range(tm.LANES)]
        case.stage(configs)
        if value != KEPT_MASK:
            case.write_mask(value)
        case.block.compute_release()
        case.open_phase(configs)

        shadows = [copy.deepcopy(lane) for lane in case.lanes]
        accepts = [0] * tm.LANES
        for n in range(ROUND_LINES):
            t_center = chamber_time(t_base, n, ROUND_LINES, 3.0, 2.0)
            for lane in range(tm.LANES):
                realistic(case, lane, t_center, noise_rate=0.1)
                accepts[lane] += shadows[lane].decide(case.lines[-1][2]).accept
        for lane in range(tm.LANES):
            if (value >> lane) & 1 and accepts[lane] < ROUND_LINES // 2:
                raise AssertionError(f"lane_mask: masked lane {lane} would give only {accepts[lane]} segments")

    # Probes in mask windows
    # After a clear's probe the lane sends only candidates that it counts and does not accept, since an accept
    # would carry the segment count that the probe's outcome moves.
    for index, change in enumerate(PROBE_CHANGES):
        lane = index % tm.LANES
        bit = 1 << lane
        case.write_mask(0 if change == "set" else bit)
        case.apply_phase([config(window=3, score_limit=0, step=1, shift=7, t_init=16 * (900 + 40 * index + 8 * k),
                                 hist_shift=2) for k in range(tm.LANES)])
        for _ in range(PROBE_LINES):
            steady(case, lane, 0)
        if change == "set":
            neutral(case, lane, MASK_NEUTRAL_LINES)
            probe(case, lane)
            case.write_mask(0xFFFFFFF0 | bit)
            for _ in range(PROBE_LINES):
                steady(case, lane, 1)
        else:
            case.write_mask(0)
            probe(case, lane)
            neutral(case, lane, MASK_NEUTRAL_LINES)
            for _ in range(PROBE_LINES):
                counted(case, lane, 1)
        case.join()
        if case.lanes[lane].t != 16 * (900 + 40 * index + 8 * lane):
            raise AssertionError(f"lane_mask: probe phase {index} moves lane {lane}'s T")
    return case


CASES = {
    "workload": case_workload,
    "gaps": case_gaps,
    "same_bin": case_same_bin,
    "distinct_bins": case_distinct_bins,
    "corners": case_corners,
    "applies": case_applies,
    "resets": case_resets,
    "load_t": case_load_t,
    "lane_mask": case_lane_mask,
}


def write_index(out, cases):
    rows = []
    for case in cases:
        count, accepted, _ = case.stats()
        text = case.purpose + (" " + case.note if case.note else "")
        rows.append((case.name, str(len(case.configs)), str(count), str(accepted), text))

    lines = [
        "Test cases",
        "==========",
        "",
        "The model's generator writes these folders. Rerun ``python3 model/gen_cases.py`` after a change to the",
        "model or the generator, and commit the result.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Phases",
        "     - Candidates",
        "     - Accepted",
        "     - Contents",
    ]
    for row in rows:
        lines.append(f"   * - ``{row[0]}``")
        lines.extend(f"     - {cell}" for cell in row[1:])
    (out / "README.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the Tarpon-SF test vectors.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT, help="folder of the case folders")
    parser.add_argument("--hypotheses", type=int, default=tm.HYPOTHESES, help="HYPOTHESES of the tile")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (default all)")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case: {', '.join(unknown)}")

    cases = []
    for name in arguments.cases:
        case = CASES[name](arguments.hypotheses)
        case.write(arguments.out)
        print(case.summary(), flush=True)
        cases.append(case)
    if len(cases) == len(CASES):
        write_index(arguments.out, cases)


if __name__ == "__main__":
    main()
