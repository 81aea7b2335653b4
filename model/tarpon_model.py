"""Tarpon-SF transaction model."""

from collections import deque
from dataclasses import dataclass, fields, replace

HYPOTHESES = 8
HISTORY_DEPTH = 12
LANES = 4
BINS = 256

WIRE_OFFSET = (0, 493, 0, 493)
RESIDUAL_MATRIX = (
    (6, -8, -2, 4),
    (-8, 14, -4, -2),
    (-2, -4, 14, -8),
    (4, -2, -8, 6),
)

RESIDUAL_SATURATION = 255
SCORE_SATURATION = 0xFFFF
T_SATURATION = 0xFFFF
COUNT_SATURATION = 0xFFFFFFFF
BARRED = (0b0000, 0b1111)


def offsets(hypotheses=HYPOTHESES):
    return [h - hypotheses // 2 for h in range(hypotheses)]


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Candidate and segment words

@dataclass(frozen=True)
class Candidate:
    times: tuple
    lat: int
    cell: int

    @classmethod
    def unpack(cls, word):
        times = tuple((word >> (12 * i)) & 0xFFF for i in range(4))
        return cls(times, (word >> 48) & 0xF, (word >> 52) & 0xFFF)

    def pack(self):
        word = 0
        for i, time in enumerate(self.times):
            if not 0 <= time <= 0xFFF:
                raise ValueError(f"hit time {time} outside 12 bits")
            word |= time << (12 * i)
        if not 0 <= self.lat <= 0xF or not 0 <= self.cell <= 0xFFF:
            raise ValueError("laterality or cell outside its field")
        return word | (self.lat << 48) | (self.cell << 52)


def pack_segment(t0, score, cell, lat, hyp, seq):
    return ((t0 & 0x3FFF)
            | (score << 14)
            | (cell << 30)
            | (lat << 42)
            | (hyp << 46)
            | ((seq & 0x7F) << 49))


def unpack_segment(word):
    return {
        "t0": to_signed(word, 14),
        "score": (word >> 14) & 0xFFFF,
        "cell": (word >> 30) & 0xFFF,
        "lat": (word >> 42) & 0xF,
        "hyp": (word >> 46) & 0x7,
        "seq": (word >> 49) & 0x7F,
    }


# Configuration

@dataclass(frozen=True)
class LaneConfig:
    window: int = 64
    score_limit: int = 4096
    step: int = 16
    shift: int = 3
    t_init: int = 0
    hist_shift: int = 4

    def __post_init__(self):
        for field in fields(self):
            value = getattr(self, field.name)
            if not 0 <= value < (1 << CONFIG_WIDTHS[field.name]):
                raise ValueError(f"{field.name} = {value} outside {CONFIG_WIDTHS[field.name]} bits")


CONFIG_WIDTHS = {
    "window": 10,
    "score_limit": 16,
    "step": 8,
    "shift": 3,
    "t_init": 16,
    "hist_shift": 4,
}

CONFIG_LSB = {
    "window": 0,
    "score_limit": 10,
    "step": 26,
    "shift": 34,
    "t_init": 37,
    "hist_shift": 53,
}
LOAD_T_BIT = 57


def pack_config(config, load_t):
    word = 0
    for name, lsb in CONFIG_LSB.items():
        word |= getattr(config, name) << lsb
    return word | (int(bool(load_t)) << LOAD_T_BIT)


def unpack_config(word):
    values = {name: (word >> lsb) & ((1 << CONFIG_WIDTHS[name]) - 1)
              for name, lsb in CONFIG_LSB.items()}
    return LaneConfig(**values), bool((word >> LOAD_T_BIT) & 1)


# Scoring

def residuals(candidate, t_hyp):
    signs = [1 if (candidate.lat >> i) & 1 else -1 for i in range(4)]
    positions = [WIRE_OFFSET[i] + signs[i] * (candidate.times[i] - t_hyp) for i in range(4)]
    return [sum(RESIDUAL_MATRIX[i][j] * positions[j] for j in range(4)) for i in range(4)]


def score_of(residual_vector):
    magnitudes = [min(abs(value), RESIDUAL_SATURATION) for value in residual_vector]
    return min(sum(value * value for value in magnitudes), SCORE_SATURATION)


def hypothesis_times(t_head, step, hypotheses=HYPOTHESES):
    return [(t_head >> 4) + k * step for k in offsets(hypotheses)]


def score_hypotheses(candidate, t_head, step, hypotheses=HYPOTHESES):
    return [score_of(residuals(candidate, t_hyp))
            for t_hyp in hypothesis_times(t_head, step, hypotheses)]


def winner(scores):
    best = 0
    for h in range(1, len(scores)):
        if scores[h] < scores[best]:
            best = h
    return best


def is_barred(lat):
    return lat in BARRED


def tracker_update(t_live, t0, shift):
    return clamp((16 * t0 + (t_live << shift) - t_live) >> shift, 0, T_SATURATION)


def histogram_bin(t_live, t0, hist_shift):
    return clamp(((16 * t0 - t_live) >> hist_shift) + 128, 0, BINS - 1)


def in_window(t_live, t0, window):
    return abs(16 * t0 - t_live) <= 16 * window


@dataclass(frozen=True)
class Decision:
    segment: int
    accept: bool
    hist_valid: bool
    bin: int
    t0: int
    score: int
    hyp: int
    barred: bool
    t_head: int
    t_live: int
    t_new: int
    scores: tuple

    def expected_word(self):
        return (self.segment
                | (int(self.accept) << 56)
                | (int(self.hist_valid) << 57)
                | (self.bin << 58))


# Lane

class Lane:
    """One tile: configuration copy, tracked timing T, its history and the segment count."""

    def __init__(self, hypotheses=HYPOTHESES):
        self.hypotheses = hypotheses
        self.reset()

    def reset(self):
        self.config = None
        self.t = 0
        self.history = deque([0] * HISTORY_DEPTH, maxlen=HISTORY_DEPTH)
        self.seq = 0

    @property
    def configured(self):
        return self.config is not None

    @property
    def t_head(self):
        return self.history[0]

    def configure(self, config, load_t):
        self.config = config
        if load_t:
            self.t = config.t_init
            self.history = deque([config.t_init] * HISTORY_DEPTH, maxlen=HISTORY_DEPTH)
            self.seq = 0

    def decide(self, word):
        if not self.configured:
            raise RuntimeError("candidate offered to a lane without configuration")
        config = self.config
        candidate = Candidate.unpack(word) if isinstance(word, int) else word

        # Score every hypothesis around the delayed T
        t_head = self.t_head
        t_live = self.t
        scores = score_hypotheses(candidate, t_head, config.step, self.hypotheses)
        hyp = winner(scores)
        t0 = hypothesis_times(t_head, config.step, self.hypotheses)[hyp]
        score = scores[hyp]

        # Accept against the live T
        barred = is_barred(candidate.lat)
        accept = (not barred
                  and score <= config.score_limit
                  and in_window(t_live, t0, config.window))
        segment = pack_segment(t0, score, candidate.cell, candidate.lat, hyp, self.seq)
        t_new = tracker_update(t_live, t0, config.shift) if accept else t_live

        # Commit the decision
        self.t = t_new
        self.history.append(t_new)
        if accept:
            self.seq = (self.seq + 1) & 0x7F

        return Decision(
            segment=segment,
            accept=accept,
            hist_valid=not barred,
            bin=histogram_bin(t_live, t0, config.hist_shift),
            t0=t0,
            score=score,
            hyp=hyp,
            barred=barred,
            t_head=t_head,
            t_live=t_live,
            t_new=t_new,
            scores=tuple(scores),
        )


# Histogram

class Histogram:
    def __init__(self):
        self.counts = [0] * BINS

    def clear(self):
        self.counts = [0] * BINS

    def update(self, bin_index):
        self.counts[bin_index] = min(self.counts[bin_index] + 1, COUNT_SATURATION)

    def read(self, bin_index):
        return self.counts[bin_index]


# Register map

CONTROL = 0x18
STATUS = 0x1C
ACTIVE = 0x20
MASK = 0x038
MASK_BITS = (1 << LANES) - 1
PAGE_SIZE = 0x040
HIST_BASE = 0x1000
HIST_PAGE = 0x400
ADDRESS_LIMIT = 0x2000

STAGING_FIELDS = ("window", "score_limit", "step", "shift", "t_init", "hist_shift")
STAGING_MASKS = {name: (1 << CONFIG_WIDTHS[name]) - 1 for name in STAGING_FIELDS}

CONTROL_APPLY = 1 << 0
CONTROL_LOAD_T = 1 << 1
CONTROL_CLEAR = 1 << 2

STATUS_CONFIGURED = 1 << 0
STATUS_BUSY = 1 << 1
STATUS_IN_RESET = 1 << 2

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3
HSIZE_WORD = 2


def staging_address(lane, name):
    return PAGE_SIZE * lane + 4 * STAGING_FIELDS.index(name)


def active_address(lane, name):
    return PAGE_SIZE * lane + ACTIVE + 4 * STAGING_FIELDS.index(name)


def control_address(lane):
    return PAGE_SIZE * lane + CONTROL


def status_address(lane):
    return PAGE_SIZE * lane + STATUS


def hist_address(lane, bin_index):
    return HIST_BASE + HIST_PAGE * lane + 4 * bin_index


@dataclass(frozen=True)
class Response:
    error: bool
    data: int = 0


OKAY = Response(False, 0)
ERROR = Response(True, 0)


class Tarpon:
    """The block as seen at its ports and registers, with transfers landing at once.

    A new instance is in the state after both resets have been released and every lane
    has pulled the default staging values.
    """

    def __init__(self, hypotheses=HYPOTHESES):
        self.lanes = [Lane(hypotheses) for _ in range(LANES)]
        self.histograms = [Histogram() for _ in range(LANES)]
        self.staging = [LaneConfig() for _ in range(LANES)]
        self.holding = [None] * LANES
        self.mask = 0
        self.in_reset = False
        self.compute_reset()
        self.compute_release()

    # Resets

    def compute_reset(self):
        for lane, histogram in zip(self.lanes, self.histograms):
            lane.reset()
            histogram.clear()
        self.in_reset = True

    def compute_release(self):
        self.in_reset = False
        for index in range(LANES):
            self._transfer(index, load_t=True)

    def fabric_reset(self):
        self.staging = [LaneConfig() for _ in range(LANES)]
        self.mask = 0

    def _transfer(self, index, load_t):
        self.holding[index] = self.staging[index]
        self.lanes[index].configure(self.holding[index], load_t)

    # Candidate stream

    def masked(self, index):
        return bool((self.mask >> index) & 1)

    def candidate(self, index, word):
        """Take a candidate at a lane's port. A masked lane discards it, and None is returned."""
        if not self.lanes[index].configured:
            raise RuntimeError("candidate offered to a lane without configuration")
        if self.masked(index):
            return None
        decision = self.lanes[index].decide(word)
        if decision.hist_valid:
            self.histograms[index].update(decision.bin)
        return decision

    # AHB transfers

    def read(self, address, size=HSIZE_WORD):
        return self.transfer(address, write=False, size=size)

    def write(self, address, data, size=HSIZE_WORD):
        return self.transfer(address, write=True, data=data, size=size)

    def transfer(self, address, write, data=0, size=HSIZE_WORD, trans=HTRANS_NONSEQ, select=True):
        if not select or trans in (HTRANS_IDLE, HTRANS_BUSY):
            return OKAY
        if not 0 <= address < ADDRESS_LIMIT:
            raise ValueError(f"address {address:#x} wider than 13 bits")
        if size != HSIZE_WORD or address & 3:
            return ERROR

        # Histogram window
        if address >= HIST_BASE:
            if write:
                return ERROR
            index = (address - HIST_BASE) // HIST_PAGE
            if self.in_reset:
                return ERROR
            return Response(False, self.histograms[index].read((address >> 2) & 0xFF))

        # Lane mask, on lane page 0 only
        if address == MASK:
            if write:
                self.mask = data & MASK_BITS
                return OKAY
            return Response(False, self.mask)

        # Configuration pages
        if address >= LANES * PAGE_SIZE:
            return ERROR
        index = address // PAGE_SIZE
        offset = address % PAGE_SIZE

        if offset < CONTROL:
            name = STAGING_FIELDS[offset // 4]
            if write:
                self.staging[index] = replace(self.staging[index], **{name: data & STAGING_MASKS[name]})
                return OKAY
            return Response(False, getattr(self.staging[index], name))

        if offset == CONTROL:
            if write:
                self._control(index, data)
            return OKAY

        if offset == STATUS:
            if write:
                return ERROR
            return Response(False, self.status(index))

        if ACTIVE <= offset < ACTIVE + 4 * len(STAGING_FIELDS):
            if write:
                return ERROR
            name = STAGING_FIELDS[(offset - ACTIVE) // 4]
            return Response(False, getattr(self.holding[index], name))

        return ERROR

    def _control(self, index, data):
        if data & CONTROL_APPLY and not self.in_reset:
            self._transfer(index, load_t=bool(data & CONTROL_LOAD_T))
        if data & CONTROL_CLEAR:
            self.histograms[index].clear()

    def status(self, index):
        configured = self.lanes[index].configured and not self.in_reset
        return (STATUS_CONFIGURED if configured else 0) | (STATUS_IN_RESET if self.in_reset else 0)
