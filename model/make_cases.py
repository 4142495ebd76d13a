#!/usr/bin/env python3
"""Writes the testbench's case files from the reference model."""

import argparse
import itertools
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ssca_model as model  # noqa: E402

# Register map
ID = 0x0000
CTRL = 0x0100
FREQ_INIT = 0x0108
KP = 0x010C
KI = 0x0110
KR = 0x0114
SSC_CFG = 0x0118
WINDOW_BASE = 0x011C
REC_COUNT = 0x0124
LANE_COUNTERS = 0x0200
ACCEPTED = 0x00
REFUSED = 0x04
SEQ_ERR = 0x10
RESTARTS = 0x0300
PROFILES = 0x0304
PROFILE_SKIPS = 0x0308
TIE_COUNT = 0x030C
EDGE_RECORD = 0x4000
TIE_RECORD = 0x8000
PROFILE = 0x9000

LEAD_IN = 1024
UI_256 = 1 << 24
SEGMENT_WORDS_ALL = [(bank, segment) for bank in (0, 1) for segment in range(model.SEGMENTS)]
SEGMENT_WORDS_FEW = [(bank, segment) for bank in (0, 1) for segment in (0, 1, 63, 64, 126, 127)]

# Loop gains at their reset values, and a slower set
GAINS = dict(kp=0x0300, ki=0x0200, kr=0x0100)
SLOW_GAINS = dict(kp=0x0300, ki=0x0080, kr=0x0040)


def ssc_cfg(seg_len, span_exp):
    return span_exp << 28 | seg_len


@dataclass
class Case:
    name: str
    period_ps: int
    registers: model.Registers
    first_window: int
    armed: bool = True
    edges: dict = field(default_factory=dict)
    profile_words: list = field(default_factory=list)
    edge_entries: list = field(default_factory=list)
    tie_entries: list = field(default_factory=list)
    restarts: list = field(default_factory=list)

    # ahead moves the record's window number past the sampler's, as a lane that skips windows does
    def add(self, window, lane, place, polarity, ahead=0):
        self.edges.setdefault(LEAD_IN + window, {})[lane] = (polarity, place, ahead)

    # CTRL.RESTART is written in this window, which must lie in a quiet stretch
    def restart_at(self, window):
        self.restarts.append(LEAD_IN + window)

    @property
    def line_count(self):
        return max(self.edges) + 1


# Case builders

def build_workload(rng, slots):
    seg_len = 16384
    registers = model.Registers(freq_init=UI_256, ssc_cfg=ssc_cfg(seg_len, 2), window_base=0x12345,
                                lane_enable=0xF, **GAINS)
    case = Case("workload", 1666, registers, first_window=1000)

    # Three spans and one period, so that the first profile applies in the last period
    period_windows = model.SEGMENTS * seg_len // 1024
    polarity = 0
    for window in range(13 * period_windows):
        for lane in range(model.LANES):
            phase = ((window * 1024 + lane * 256) / (period_windows * 1024)) % 1.0
            wander = round(30 - 120 * abs(phase - 0.5))
            case.add(window, lane, lane * 256 + 128 + wander + rng.randint(-3, 3), polarity)
            polarity ^= 1

    case.edge_entries = list(range(8)) + list(range(1020, 1028)) + list(range(2040, 2048))
    case.tie_entries = list(range(8)) + list(range(1016, 1024))
    case.profile_words = SEGMENT_WORDS_FEW
    return case


def build_capacity(rng, slots):
    registers = model.Registers(freq_init=UI_256, ssc_cfg=ssc_cfg(1 << 20, 0), window_base=0x2A0,
                                lane_enable=0xF, **GAINS)
    case = Case("capacity", 1111, registers, first_window=0)

    # One edge a slot in every window, so that the core alone sets the rate
    lanes = min(slots, model.LANES)
    for window in range(4096):
        for lane in range(lanes):
            case.add(window, lane, lane * 1024 // lanes + 64 + rng.randint(-2, 2), rng.getrandbits(1))

    case.edge_entries = list(range(4)) + list(range(2044, 2048))
    case.tie_entries = list(range(4)) + list(range(1020, 1024))
    case.profile_words = [(0, 0), (1, 0)]
    return case


def build_ssc(rng, slots):
    seg_len = 8192
    registers = model.Registers(freq_init=UI_256, ssc_cfg=ssc_cfg(seg_len, 3), window_base=0x3F00,
                                lane_enable=0x5, **GAINS)
    case = Case("ssc", 1111, registers, first_window=2000)
    span = model.SEGMENTS * 8 * seg_len // 1024
    period = model.SEGMENTS * seg_len // 1024

    # Edges in every other window keep one batch in two cycles, so a split at a
    # segment boundary never builds a backlog at this rx period. Span 0 only
    # empties its pair, so one period of it is enough.
    busy = list(range(0, period)) + list(range(span, 2 * span)) + list(range(2 * span, 2 * span + period)) \
        + list(range(3 * span, 4 * span)) + list(range(4 * span, 4 * span + period // 2))
    for window in busy[::2]:
        phase = (window / period) % 1.0
        wander = round(40 - 160 * abs(phase - 0.5))
        case.add(window, 0, 300 + wander + rng.randint(-3, 3), 1)
        case.add(window, 2, 812 + wander + rng.randint(-3, 3), 0)

    # A CTRL.RESTART in a quiet stretch of span 4, while the profile of span 2 applies and the
    # estimator works on span 3. Traffic resumes at an odd window, off the old segment grid, and
    # runs over three more span ends, so that both banks hold profiles measured after the restart.
    quiet_start = 4 * span + period // 2
    resume = quiet_start + 323
    case.restart_at(quiet_start + 96)
    for window in range(resume, resume + 3 * span + period // 2, 2):
        phase = (window / period) % 1.0
        wander = round(40 - 160 * abs(phase - 0.5))
        case.add(window, 0, 300 + wander + rng.randint(-3, 3), 1)
        case.add(window, 2, 812 + wander + rng.randint(-3, 3), 0)

    # Lane 1 is not enabled, so its edges must be discarded
    for window in range(1, 64, 2):
        case.add(window, 1, 500, 1)

    case.edge_entries = list(range(4)) + list(range(2044, 2048))
    case.tie_entries = list(range(4)) + list(range(1020, 1024))
    case.profile_words = SEGMENT_WORDS_ALL
    return case


def build_sparse_burst(rng, slots):
    registers = model.Registers(freq_init=1 << 26, ssc_cfg=ssc_cfg(8192, 3), window_base=0x155,
                                lane_enable=0xF, **SLOW_GAINS)
    case = Case("sparse_burst", 1666, registers, first_window=3000)

    window = 0
    while window < 320:
        case.add(window, rng.randrange(4), rng.randrange(1024), rng.getrandbits(1))
        window += rng.randint(20, 45)

    # Full rate across 32 segment boundaries
    burst_start = 324
    for window in range(burst_start, burst_start + 256):
        places = sorted(rng.sample(range(1024), 4))
        for lane, place in enumerate(places):
            case.add(window, lane, place, lane & 1)

    pattern = ((64, 128, 192, 352), (400, 496, 560, 640), (656, 752, 832, 912))
    pattern_start = burst_start + 256
    for repeat in range(110):
        for step, places in enumerate(pattern):
            for lane, place in enumerate(places):
                case.add(pattern_start + 3 * repeat + step, lane, place, lane & 1)

    # Every lane skips ahead in one window and returns to the sampler's numbering in the
    # next. The merge then finds every head in a later window and must take the earliest
    # first. Each ordered pair of lanes leads once, one and two windows ahead, and the other
    # two share the third. A lane that skips four windows loses the record after its four
    # late ones in simulation, so no lane skips more than three.
    skip_start = pattern_start + 330 + 16
    for event, (first, second) in enumerate(itertools.permutations(range(model.LANES), 2)):
        for lane in range(model.LANES):
            ahead = 1 if lane == first else 2 if lane == second else 3
            case.add(skip_start + 16 * event, lane, rng.randrange(1024), rng.getrandbits(1), ahead)

    # A plain window after the last skip, so that the case covers every lane's return
    for lane in range(model.LANES):
        case.add(skip_start + 16 * 12, lane, lane * 256 + 32, lane & 1)

    case.edge_entries = list(range(8)) + list(range(2040, 2048))
    case.tie_entries = list(range(8)) + list(range(1016, 1024))
    return case


def build_gap(rng, slots):
    stretch = 256
    registers = model.Registers(freq_init=UI_256, ssc_cfg=ssc_cfg(1 << 20, 0), window_base=(1 << 26) - 1,
                                lane_enable=0xF, **GAINS)

    # Times wrap past 2^48 in window 32 of the first stretch. Four edges a window
    # need the core's full rate, which three slots don't give, so the lanes then
    # run at their own 600 MHz.
    rx_period = 1111 if slots >= 4 else 1666
    case = Case("gap", rx_period, registers, first_window=4096 - LEAD_IN - 32)

    def full_rate(start):
        for window in range(start, start + stretch):
            for lane in range(model.LANES):
                case.add(window, lane, lane * 256 + 100 + rng.randint(-3, 3), rng.getrandbits(1))

    # The burst's first batches read states from eight batches before the gap, whose
    # last edge lies seven windows before the gap, so the offsets stay under 2^24.
    full_rate(0)
    reference = stretch - 8
    near_limit = reference + ((1 << 24) - 3000) // 1024
    full_rate(near_limit)
    lost = near_limit + stretch - 1 + (1 << 24) // 1024 + 16
    full_rate(lost)

    case.edge_entries = list(range(124, 132)) + list(range(2044, 2048))
    case.tie_entries = list(range(124, 132)) + list(range(1020, 1024))
    case.profile_words = [(0, 0), (1, 0)]
    return case


def build_sparse_slow(rng, slots):
    registers = model.Registers(freq_init=UI_256, ssc_cfg=ssc_cfg(1 << 24, 0), window_base=0x3000,
                                lane_enable=0xF, **SLOW_GAINS)
    case = Case("sparse_slow", 1666, registers, first_window=100)

    # About 10 us between edges
    window = 0
    for _ in range(20):
        case.add(window, rng.randrange(4), rng.randrange(1024), rng.getrandbits(1))
        window += rng.randint(5700, 6300)
    for burst in range(4):
        for lane in range(model.LANES):
            case.add(window + burst, lane, lane * 256 + 200, lane & 1)
    return case


BUILDERS = (
    (build_workload, 11),
    (build_capacity, 12),
    (build_ssc, 13),
    (build_sparse_burst, 14),
    (build_gap, 15),
    (build_sparse_slow, 16),
)


# Model run and files

def records_by_line(case):
    lines = {}
    for line, lanes in case.edges.items():
        window = case.first_window + line
        records = [model.idle_record(window)] * model.LANES
        for lane, (polarity, place, ahead) in lanes.items():
            records[lane] = model.make_record(1, polarity, window + ahead, place)
        lines[line] = records
    return lines


# The batch before a restart write has closed once the merge is two windows past its last edge,
# and the write lands within 80 ns, so a quiet stretch around it makes the restart batch exact.
def check_quiet(case, line):
    if any(line - 8 <= edge_line <= line + 192 for edge_line in case.edges):
        raise ValueError(f"{case.name}: CTRL.RESTART in line {line} is not in a quiet stretch")


def run_model(case, lines, slots):
    block = model.Model(case.registers, slots, case.armed)
    for line in range(case.line_count):
        if line in case.restarts:
            check_quiet(case, line)
            block.finish()
            block.restart_requested = True
        records = lines.get(line)
        if records is None:
            records = [model.idle_record(case.first_window + line)] * model.LANES
        block.window(records)
    block.finish()
    return block


def expected_reads(case, result, slots):
    reads = [(ID, 0x5CA0_0000 | slots)]
    counters = result.counters
    for lane in range(model.LANES):
        base = LANE_COUNTERS + 0x20 * lane
        reads.append((base + ACCEPTED, counters.accepted[lane]))
        reads.append((base + REFUSED, counters.refused[lane]))
        reads.append((base + SEQ_ERR, counters.seq_err[lane]))
    reads.append((RESTARTS, counters.restarts))
    reads.append((PROFILES, counters.profiles))
    reads.append((PROFILE_SKIPS, counters.profile_skips))
    reads.append((TIE_COUNT, counters.tie_count))
    reads.append((REC_COUNT, result.rec_count()))

    if result.records_stopped():
        edge_record = result.edge_record()
        for entry in case.edge_entries:
            low, high = model.edge_record_words(edge_record[entry])
            reads.append((EDGE_RECORD + 8 * entry, low))
            reads.append((EDGE_RECORD + 8 * entry + 4, high))
        tie_record = result.tie_record()
        for entry in case.tie_entries:
            reads.append((TIE_RECORD + 4 * entry, tie_record[entry] & model.WORD_MASK))

    for bank, segment in case.profile_words:
        for word in (0, 1):
            address = PROFILE + 0x400 * bank + 8 * segment + 4 * word
            reads.append((address, result.profile_word(bank, segment, word)))
    return reads


def setup_writes(case):
    registers = case.registers
    return [
        (FREQ_INIT, registers.freq_init),
        (KP, registers.kp),
        (KI, registers.ki),
        (KR, registers.kr),
        (SSC_CFG, registers.ssc_cfg),
        (WINDOW_BASE, registers.window_base),
        (CTRL, registers.lane_enable),
    ]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, folder, slots):
    # The first join falls somewhere in the lead-in. Keeping the window number from
    # wrapping there makes every line's window count independent of where it falls.
    if case.first_window + LEAD_IN > 4096:
        raise ValueError(f"{case.name}: window number wraps inside the lead-in")
    lines = records_by_line(case)
    result = run_model(case, lines, slots)

    lanes = [f"{line:08x}" + "".join(f"{records[lane]:06x}" for lane in reversed(range(model.LANES)))
             for line, records in sorted(lines.items())]
    ties = [f"{value & model.WORD_MASK:08x}" for value in result.ties]
    setup = [f"{address:04x}{data:08x}" for address, data in setup_writes(case)]
    reads = [f"{address:04x}{data:08x}" for address, data in expected_reads(case, result, slots)]
    restart = 0x100 | case.registers.lane_enable
    writes = [f"{line:08x}{CTRL:04x}{restart:08x}" for line in case.restarts]
    meta = [case.line_count, len(ties), len(setup), case.period_ps, len(reads), int(case.armed),
            LEAD_IN, case.first_window, len(lanes), len(writes)]

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "meta.hex", [f"{value:08x}" for value in meta])
    write_lines(folder / "setup.hex", setup)
    write_lines(folder / "lanes.hex", lanes)
    write_lines(folder / "tie.hex", ties)
    write_lines(folder / "reads.hex", reads)
    write_lines(folder / "writes.hex", writes)
    return result, meta


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parents[1] / "tests" / "cases")
    parser.add_argument("--slots", type=int, choices=(3, 4, 5), default=3)
    arguments = parser.parse_args()

    for builder, seed in BUILDERS:
        case = builder(random.Random(seed), arguments.slots)
        result, meta = write_case(case, arguments.out / case.name, arguments.slots)
        counters = result.counters
        print(f"{case.name:13s} lines {meta[0]:6d}  listed {meta[8]:6d}  ties {meta[1]:6d}  "
              f"reads {meta[4]:4d}  restarts {counters.restarts}  profiles {counters.profiles}")


if __name__ == "__main__":
    main()
