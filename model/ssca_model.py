"""Bit-exact reference model of the Chipinge-SSCA edge processing."""

from collections import deque
from dataclasses import dataclass, field

LANES = 4
SEGMENTS = 128
HISTORY = 8
EDGE_RECORD_ENTRIES = 2048
TIE_RECORD_ENTRIES = 1024

TIME_MASK = (1 << 48) - 1
WINDOW_MASK = (1 << 38) - 1
FREQ_MASK = (1 << 40) - 1
RAMP_MASK = (1 << 32) - 1
WORD_MASK = (1 << 32) - 1

RESTART_GAP = 1 << 24
TIE_LIMIT = (1 << 31) - 1


# Number helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


# Registers and lane records

@dataclass
class Registers:
    freq_init: int = 0x01FE_B852
    kp: int = 0x0300
    ki: int = 0x0200
    kr: int = 0x0100
    ssc_cfg: int = 0x0002_3800
    window_base: int = 0
    lane_enable: int = 0xF


def split_ssc_cfg(value):
    return value & 0x1FF_FFFF, (value >> 28) & 7


def ssc_cfg_legal(value):
    seg_len, span_exp = split_ssc_cfg(value)
    return seg_len >= 8192 and span_exp <= 6 and 65536 <= seg_len << span_exp <= 1 << 24


def make_record(valid, polarity, window, place):
    return valid << 23 | polarity << 22 | (window & 0xFFF) << 10 | (place & 0x3FF)


def idle_record(window):
    return make_record(0, 0, window, 0)


# Merge

def extend_window(window, count):
    low = count - 2047
    return (low + (window - low) % 4096) & WINDOW_MASK


def is_late(extended, count):
    ahead = (extended - count) & WINDOW_MASK
    return ahead == 0 or ahead > 2048


# Tracking loop

@dataclass(frozen=True)
class LoopState:
    tref: int
    phase: int
    freq: int
    ramp: int


def restart_state(tref, freq_init):
    return LoopState(tref, 0, (freq_init << 8) & FREQ_MASK, 0)


def phase_detector(time, state):
    offset = (time - state.tref) & TIME_MASK
    phase = (state.phase + offset * (state.freq >> 8)) & TIME_MASK
    return signed(phase, 32)


def loop_update(error_sum, last_time, old, previous, kp, ki, kr):
    # The gain terms are subtracted, because a positive error means the edges came
    # late and the NCO must fall back. Added, they would make the loop run away.
    advance = ((last_time - previous.tref) & TIME_MASK) * (old.freq >> 8)
    phase = (previous.phase + advance - (error_sum * kp >> 16)) & TIME_MASK
    freq = (previous.freq + signed(previous.ramp, 32) - (error_sum * ki >> 24)) & FREQ_MASK
    ramp = (previous.ramp - (error_sum * kr >> 32)) & RAMP_MASK
    return LoopState(last_time, phase, freq, ramp)


# SSC profile

@dataclass(frozen=True)
class Profile:
    nodes: tuple
    slopes: tuple


def estimate_profile(counts, sums, seg_len):
    means = [0 if count == 0 else truncating_divide(total, count) for count, total in zip(counts, sums)]
    nodes = [(means[s - 1] + means[s]) >> 1 for s in range(SEGMENTS)]
    inverse = (1 << 40) // seg_len
    slopes = [saturate((nodes[(s + 1) % SEGMENTS] - nodes[s]) * inverse >> 28, 32) for s in range(SEGMENTS)]
    return Profile(tuple(nodes), tuple(slopes))


def correction(profile, segment, segment_place):
    if profile is None:
        return 0
    return profile.nodes[segment] + (profile.slopes[segment] * segment_place >> 12)


def tie_value(raw, corrected_by):
    return max(-TIE_LIMIT, min(TIE_LIMIT, (raw - corrected_by) >> 2))


class Accumulator:
    __slots__ = ("counts", "sums")

    def __init__(self):
        self.counts = [0] * SEGMENTS
        self.sums = [0] * SEGMENTS

    def add(self, segment, raw):
        self.counts[segment] += 1
        self.sums[segment] += raw


# Results

class Edge:
    __slots__ = ("index", "time", "lane", "polarity", "batch", "slot",
                 "segment_number", "segment", "segment_place", "span",
                 "raw", "correction", "tie")

    def __init__(self, index, time, lane, polarity):
        self.index = index
        self.time = time
        self.lane = lane
        self.polarity = polarity


@dataclass
class Batch:
    index: int
    edges: list
    restart: bool
    span_end: bool
    error_sum: int
    state: LoopState


@dataclass
class ProfileEvent:
    measured_span: int
    started_batch: int
    bank: int
    profile: Profile
    applied_batch: int = None


@dataclass
class Counters:
    accepted: list = field(default_factory=lambda: [0] * LANES)
    refused: list = field(default_factory=lambda: [0] * LANES)
    late: list = field(default_factory=lambda: [0] * LANES)
    seq_err: list = field(default_factory=lambda: [0] * LANES)
    restarts: int = 0
    profiles: int = 0
    profile_skips: int = 0
    tie_count: int = 0


# Block

class Model:
    def __init__(self, registers, slots=4, armed=False):
        if not ssc_cfg_legal(registers.ssc_cfg):
            raise ValueError(f"illegal SSC_CFG {registers.ssc_cfg:#x}")
        self.registers = registers
        self.slots = slots
        self.batch_ticks = 2048 if slots == 3 else 1024
        self.armed = armed

        self.count = None
        self.last_window = [None] * LANES

        self.edges = []
        self.batches = []
        self.profile_events = []
        self.counters = Counters()
        self.record_start = None

        self.open_batch = []
        self.restart_requested = True
        self.history = None
        self.t0 = None
        self.seg_len, self.span_exp = split_ssc_cfg(registers.ssc_cfg)
        self.span = 0

        self.pairs = [Accumulator(), Accumulator()]
        self.accumulating = 0
        self.acquiring = True
        self.estimating = None
        self.applied = None
        self.applied_bank = 0
        self.banks = [None, None]

    # Merge and acceptance

    def window(self, records):
        arrivals = {}
        for lane, record in enumerate(records):
            window = record >> 10 & 0xFFF
            previous = self.last_window[lane]
            if previous is not None and window != (previous + 1) % 4096:
                self.counters.seq_err[lane] += 1
            self.last_window[lane] = window

            if not self.registers.lane_enable >> lane & 1:
                continue
            if self.count is None:
                extended = (self.registers.window_base << 12 | window) & WINDOW_MASK
            else:
                extended = extend_window(window, self.count)
                if is_late(extended, self.count):
                    self.counters.late[lane] += 1
                    continue
            arrivals.setdefault(extended, []).append((lane, record))

        base = self.count or 0
        for extended in sorted(arrivals, key=lambda value: (value - base) & WINDOW_MASK):
            self._emit(extended, arrivals[extended])

    def _emit(self, extended, arrivals):
        self.count = extended
        valid = [(record & 0x3FF, lane, record >> 22 & 1) for lane, record in arrivals if record >> 23 & 1]
        for place, lane, polarity in sorted(valid):
            edge = Edge(len(self.edges), (extended << 10 | place) & TIME_MASK, lane, polarity)
            self.edges.append(edge)
            self.counters.accepted[lane] += 1
            self._batch_edge(edge)

    # Batches

    def _segment_number(self, time, origin):
        return ((time - origin) & TIME_MASK) // self.seg_len

    def _fits(self, edge):
        first = self.open_batch[0]
        if len(self.open_batch) == self.slots:
            return False
        return (edge.time - first.time) & TIME_MASK < self.batch_ticks

    def _batch_edge(self, edge):
        while self.open_batch and not self._fits(edge):
            self._close_batch()
        self.open_batch.append(edge)

    def _close_batch(self):
        # The candidate is formed by the count and span rules alone. A restart takes it whole;
        # otherwise it is cut at the first edge of the next segment, and the rest waits.
        candidate = self.open_batch
        index = len(self.batches)
        restart = self.restart_requested or (candidate[-1].time - self.history[0].tref) & TIME_MASK >= RESTART_GAP
        if restart:
            edges, self.open_batch = candidate, []
            self._restart(edges[0].time)
        else:
            first = self._segment_number(candidate[0].time, self.t0)
            cut = next((i for i, edge in enumerate(candidate) if self._segment_number(edge.time, self.t0) != first), len(candidate))
            edges, self.open_batch = candidate[:cut], candidate[cut:]
        last = edges[-1].time

        # Span end
        for slot, edge in enumerate(edges):
            self._locate(edge, index, slot)
        span_end = not restart and edges[0].span != self.span
        if span_end:
            self._end_span(index, edges[0])

        # Phase detectors, accumulation and correction
        old = self.history[0]
        previous = self.history[-1]
        accumulator = self.pairs[self.accumulating]
        error_sum = 0
        for edge in edges:
            edge.raw = phase_detector(edge.time, old)
            error_sum += edge.raw
            accumulator.add(edge.segment, edge.raw)
            edge.correction = correction(self.applied, edge.segment, edge.segment_place)
            edge.tie = tie_value(edge.raw, edge.correction)
        self.counters.tie_count += len(edges)

        # Loop filter and NCO
        registers = self.registers
        state = loop_update(error_sum, last, old, previous, registers.kp, registers.ki, registers.kr)
        self.history.append(state)
        self.batches.append(Batch(index, edges, restart, span_end, error_sum, state))

        if self.armed and self.record_start is None:
            self.record_start = edges[0].index

    def _restart(self, time):
        state = restart_state(time, self.registers.freq_init)
        self.history = deque([state] * HISTORY, maxlen=HISTORY)
        self.restart_requested = False
        self.counters.restarts += 1

        self.t0 = time
        self.seg_len, self.span_exp = split_ssc_cfg(self.registers.ssc_cfg)
        self.span = 0
        self.pairs = [Accumulator(), Accumulator()]
        self.accumulating = 0
        self.acquiring = True
        self.estimating = None
        self.applied = None

    def _locate(self, edge, index, slot):
        number = self._segment_number(edge.time, self.t0)
        edge.batch = index
        edge.slot = slot
        edge.segment_number = number
        edge.segment = number % SEGMENTS
        edge.segment_place = ((edge.time - self.t0) & TIME_MASK) - number * self.seg_len
        edge.span = number // (SEGMENTS << self.span_exp)

    # Span ends

    def _end_span(self, index, first):
        # The model has no estimator timing, so it only accepts streams that give the
        # estimator a whole span: every span end must come within the span's first segment.
        if first.segment_number % (SEGMENTS << self.span_exp):
            raise ValueError(f"batch {index} starts span {first.span} after its first segment")

        # The span of a restart holds the loop's pull-in, so it is dropped and the
        # estimator waits for the next one.
        if self.acquiring:
            self.acquiring = False
            self.pairs[self.accumulating] = Accumulator()
            self.span = first.span
            return

        if self.estimating is not None:
            self.applied_bank ^= 1
            self.applied = self.estimating.profile
            self.estimating.applied_batch = index
            self.counters.profiles += 1

        pair = self.pairs[self.accumulating]
        profile = estimate_profile(pair.counts, pair.sums, self.seg_len)
        self.estimating = ProfileEvent(self.span, index, self.applied_bank ^ 1, profile)
        self.profile_events.append(self.estimating)
        self.banks[self.applied_bank ^ 1] = profile
        self.pairs[self.accumulating] = Accumulator()
        self.accumulating ^= 1
        self.span = first.span

    # End of traffic

    def finish(self):
        while self.open_batch:
            self._close_batch()

    @property
    def ties(self):
        return [edge.tie for edge in self.edges]

    # Register views

    def edge_record(self):
        if self.record_start is None:
            return []
        return self.edges[self.record_start:self.record_start + EDGE_RECORD_ENTRIES]

    def tie_record(self):
        if self.record_start is None:
            return []
        return [edge.tie for edge in self.edges[self.record_start:self.record_start + TIE_RECORD_ENTRIES]]

    def rec_count(self):
        return len(self.tie_record()) << 16 | len(self.edge_record())

    def records_stopped(self):
        return len(self.edge_record()) == EDGE_RECORD_ENTRIES

    def profile_word(self, bank, segment, word):
        profile = self.banks[bank]
        if profile is None:
            return 0
        value = profile.slopes[segment] if word else profile.nodes[segment]
        return value & WORD_MASK


def edge_record_words(edge):
    high = edge.time >> 32 | edge.polarity << 16 | edge.lane << 17 | edge.segment << 19
    return edge.time & WORD_MASK, high


def run(registers, lines, line_count, first_window=0, armed=False, slots=4):
    """Feeds line_count rx cycles, the first of which is the first join.

    lines maps a line number to its four lane records; lines not in it carry no edge.
    """
    model = Model(registers, slots, armed)
    for line in range(line_count):
        records = lines.get(line)
        if records is None:
            records = [idle_record(first_window + line)] * LANES
        model.window(records)
    model.finish()
    return model
