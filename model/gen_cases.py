#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py
# Writes the testbench cases into tests/cases
# ===========================================================================

import argparse
import math
import os
import random
import sys

from scanrx_model import (
    TAPS, FACETS, BINS, TABLE_WORDS, LINE_PIXELS, PHASES, SAMPLE_MAX, PERIOD_MIN, PERIOD_RESET,
    ELAPSED_MAX,
    HALO, FL1, FL2,
    ADDR_ID, ADDR_CONTROL, ADDR_THRESHOLD, ADDR_FACET, ADDR_STATUS, ADDR_LINE_COUNT,
    OP_WRITE, OP_READ, OP_READ_ERROR, OP_WRITE_ERROR,
    ScanRxModel, ModelError, decode, pack_stim, run_case,
    period_addr, increment_addr, table_lo_addr, table_hi_addr,
)

REPO      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO, "tests", "cases")

BIN_PIXELS    = LINE_PIXELS // BINS
LEAD_IDLE     = 16
STIM_LIMIT    = 62000

# The block applies an APB access about 30 cycles after the testbench starts
# it, and INCREMENT follows PERIOD within 64 cycles. Each access therefore
# keeps this many cycles (before, after) clear of what it could change.
ACCESS_SPACE  = 50
PAUSE_LEAD    = 140
PAUSE_STEP    = 60
PAUSE_SETTLE  = 420
WRITE_QUIET   = (25, 400)
READ_QUIET    = (10, 100)
INC_QUIET     = (130, 100)
TABLE_QUIET   = (16, 400)
INC_LAG       = 100

# Accesses before traffic run back to back, each at least eight clk_apb
# cycles long.
SERIAL_CYCLES = 18


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def table_word(gains, offset):
    word = offset & 0xFFFF
    for gain in reversed(gains):
        word = word << 12 | gain
    return word


def period_value(samples):
    return int(round(samples * 256))


# ---------------------------------------------------------------------------
# Case under construction
# ---------------------------------------------------------------------------

class Case:

    def __init__(self, name, taps, seed):
        self.name = name
        self.taps = taps
        self.rng = random.Random(seed)
        self.model = ScanRxModel(taps)
        self.stim = []
        self.accesses = []
        self.pixels = []
        self.strobed = False
        self.gap_after_strobe = []

    @property
    def now(self):
        return len(self.stim)

    # APB
    def record(self, op, addr, data):
        self.accesses.append((self.now, op, addr, data))

    def write(self, addr, data):
        require(not self.model.apb_write(addr, data), f"write 0x{addr:03x} failed in the model")
        self.record(OP_WRITE, addr, data)

    def write_error(self, addr, data):
        require(self.model.apb_write(addr, data), f"write 0x{addr:03x} was accepted")
        self.record(OP_WRITE_ERROR, addr, data)

    def read(self, addr):
        value, error = self.model.apb_read(addr)
        require(not error, f"read 0x{addr:03x} failed in the model")
        self.record(OP_READ, addr, value)
        return value

    def read_error(self, addr):
        value, error = self.model.apb_read(addr)
        require(error, f"read 0x{addr:03x} was accepted")
        self.record(OP_READ_ERROR, addr, 0)

    def write_word(self, index, word):
        self.write(table_lo_addr(index), word & 0xFFFFFFFF)
        self.write(table_hi_addr(index), word >> 32)

    def load_table(self, words):
        for index, word in enumerate(words):
            self.write_word(index, word)

    # cycles
    def push(self, word):
        valid = word >> 53 & 1
        if not valid and self.strobed:
            self.gap_after_strobe[-1] += 1
        self.stim.append(word)
        pixel = self.model.cycle(word)
        if valid:
            self.strobed = pixel is not None
            if self.strobed:
                self.gap_after_strobe.append(0)
        if pixel is not None:
            self.pixels.append(pixel)
        return pixel

    def idle(self, count):
        for _ in range(count):
            self.push(0)

    def pause(self, *accesses):
        self.idle(PAUSE_LEAD)
        for access in accesses:
            access()
            self.idle(PAUSE_STEP)
        self.idle(PAUSE_SETTLE)

    def tail(self, *accesses):
        self.idle(200)
        for access in accesses:
            access()
            self.idle(PAUSE_STEP)
        self.idle(100)

    def status_reads(self):
        return (lambda: self.read(ADDR_STATUS),
                lambda: self.read(ADDR_LINE_COUNT),
                lambda: self.read(ADDR_FACET))

    def period_reads(self):
        reads = [lambda f=f: self.read(period_addr(f)) for f in range(FACETS)]
        reads += [lambda f=f: self.read(increment_addr(f)) for f in range(FACETS)]
        return tuple(reads)


# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------

def edge_weight(pos, low, high, ramp=2.0):
    if low <= pos <= high:
        return 1.0
    distance = low - pos if pos < low else pos - high
    if distance >= ramp:
        return 0.0
    return 0.5 + 0.5 * math.cos(math.pi * distance / ramp)


class ObjectScene:
    """Objects on a belt seen by successive lines against a dark background."""

    def __init__(self, background, noise):
        self.background = background
        self.noise = noise
        self.spans = {}

    def add(self, line, low, high, levels):
        self.spans.setdefault(line, []).append((low, high, levels))

    def add_object(self, first, last, center, width, levels):
        middle = (first + last) / 2
        reach = (last - first) / 2 + 0.75
        for line in range(first, last + 1):
            half = width / 2 * math.sqrt(max(0.0, 1 - ((line - middle) / reach) ** 2))
            self.add(line, center - half, center + half, levels)

    def levels(self, line, pos):
        levels = list(self.background)
        if pos is None or not 0 <= pos < LINE_PIXELS:
            return levels
        for low, high, target in self.spans.get(line, ()):
            weight = edge_weight(pos, low, high)
            if weight > 0:
                levels = [a + weight * (b - a) for a, b in zip(levels, target)]
        return levels

    def values(self, line, pos, rng):
        levels = self.levels(line, pos)
        return [max(0, min(SAMPLE_MAX, int(round(level + rng.uniform(-self.noise, self.noise)))))
                for level in levels]


class NoiseScene(ObjectScene):
    """Full-range noise on every channel, objects on the halo channel."""

    def values(self, line, pos, rng):
        halo = self.levels(line, pos)[HALO]
        values = [rng.randrange(SAMPLE_MAX + 1) for _ in range(4)]
        values[HALO] = max(0, min(SAMPLE_MAX, int(halo + rng.uniform(-600, 600))))
        return values


RATIO_PAIRS = ((0, 0), (1, 0), (4095, 0), (4095, 4095), (1, 4095))


class ValuesScene:
    """Extreme values laid out by bin."""

    def __init__(self, seed):
        self.seed = seed
        self.steps = {}

    def step_levels(self, line, pos):
        if line not in self.steps:
            rng = random.Random(self.seed * 1000 + line)
            edges = []
            at = 16 * BIN_PIXELS
            while at < LINE_PIXELS:
                at += rng.randint(2, 20)
                levels = [rng.choice((0, SAMPLE_MAX, rng.randrange(SAMPLE_MAX + 1)))
                          for _ in range(4)]
                edges.append((at, levels))
            self.steps[line] = edges
        for end, levels in self.steps[line]:
            if pos < end:
                return levels
        return self.steps[line][-1][1]

    def values(self, line, pos, rng):
        if pos is None or not 0 <= pos < LINE_PIXELS:
            return [2000, 2000, 1000, 1000]
        bin_index = int(pos) // BIN_PIXELS
        if bin_index == 0:
            return [2048, 1024, 700, 2100]
        if bin_index <= len(RATIO_PAIRS):
            f1, f2 = RATIO_PAIRS[bin_index - 1]
            extreme = SAMPLE_MAX if bin_index % 2 else 0
            return [extreme, SAMPLE_MAX - extreme, f1, f2]
        if bin_index <= 7:
            high = int(pos) // 5 % 2
            return [SAMPLE_MAX * high, SAMPLE_MAX * (1 - high),
                    rng.randrange(SAMPLE_MAX + 1), rng.randrange(SAMPLE_MAX + 1)]
        if bin_index <= 11:
            return [rng.randrange(SAMPLE_MAX + 1) for _ in range(4)]
        if bin_index <= 15:
            ramp = int((pos - 12 * BIN_PIXELS) / (4 * BIN_PIXELS) * SAMPLE_MAX)
            return [ramp, ramp, SAMPLE_MAX - ramp, ramp]
        return self.step_levels(line, pos)


def random_objects(scene, rng, lines, count, halo=(2300, 3900), width=(3, 70)):
    for _ in range(count):
        first = rng.randint(-2, lines - 1)
        last = first + rng.randint(0, 3)
        strength = rng.uniform(500, 2000)
        share = rng.uniform(0.15, 0.85)
        levels = [rng.uniform(1200, 3200), rng.uniform(*halo),
                  strength * share, strength * (1 - share)]
        scene.add_object(first, last, rng.uniform(20, 1000), rng.uniform(*width), levels)


DARK = (380, 150, 60, 75)


# ---------------------------------------------------------------------------
# Scanning
# ---------------------------------------------------------------------------

class Scanner:
    """Drives facets onto the ADC port. Time counts valid samples."""

    def __init__(self, case, scene, start):
        self.case = case
        self.scene = scene
        self.tau = start
        self.line_index = -1
        case.idle(LEAD_IDLE)
        while case.model.samples < math.ceil(start):
            self.emit(0, 0, None)

    def emit(self, sos, sos_time, pos):
        values = self.scene.values(self.line_index, pos, self.case.rng)
        return self.case.push(pack_stim(1, sos, sos_time, *values))

    def line(self, duration, flag=True, double=None, end_pixel=None, gaps=None,
             actions=None, pause=None):
        """Run one facet from its start to the next start.

        end_pixel ends the facet on the sample after that pixel's strobe
        instead of after duration samples.
        """
        case = self.case
        model = case.model
        rng = case.rng
        self.line_index += 1
        tau = self.tau
        start = model.samples
        require(start == math.ceil(tau), "scanner lost its start sample")
        require(flag or end_pixel is None, "end_pixel needs a flagged start")
        sos_time = min(15, int((start - tau) * 16))
        actions = dict(actions or {})
        model_line = None
        sample = start

        while True:
            if sample > start and gaps is not None:
                case.idle(gaps(case))
            sos, flag_time = 0, 0
            if sample == start and flag:
                sos, flag_time = 1, sos_time
            if double is not None and sample == start + double:
                sos, flag_time = 1, rng.randrange(16)
            pixel = self.emit(sos, flag_time, (sample - tau) * LINE_PIXELS / duration)
            if sample == start and flag:
                require(pixel is not None and pixel.first, f"start of line {self.line_index} not accepted")
                model_line = pixel.line
            sample += 1

            if pixel is not None and pixel.line == model_line:
                if pixel.x_raw in actions:
                    actions.pop(pixel.x_raw)()
                if pixel.x_raw == end_pixel:
                    break
            if end_pixel is None and sample >= math.ceil(tau + duration):
                break

        require(not actions, f"line {self.line_index} ended before pixels {sorted(actions)}")
        if pause:
            case.pause(*pause)
        if end_pixel is None:
            self.tau = tau + duration
        else:
            self.tau = sample - (rng.randrange(16) + 0.5) / 16
        return model_line

    def last_line(self, duration, **options):
        return self.line(duration, end_pixel=LINE_PIXELS - 1, **options)


def jittered(rng, base, count):
    """Durations whose starts sit at base-spaced times plus a random fraction."""
    phases = [rng.random() for _ in range(count + 1)]
    return [base + phases[k + 1] - phases[k] for k in range(count)]


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def near_unity_table(rng, offsets=(0, 1, -1, 2, -2), spread=0x20):
    words = []
    for _ in range(TABLE_WORDS):
        gains = [0x400 + rng.randint(-spread, spread) for _ in range(4)]
        words.append(table_word(gains, rng.choice(offsets)))
    return words


def distinct_table(rng):
    words = set()
    ordered = []
    while len(ordered) < TABLE_WORDS:
        gains = [rng.randint(0x300, 0x4FF) for _ in range(4)]
        word = table_word(gains, rng.randint(-4, 4))
        if word not in words:
            words.add(word)
            ordered.append(word)
    return ordered


def revisit_offset(facet, bin_index, rng):
    if facet == 0:
        return -((bin_index // 2) % 8 + 1) if bin_index % 2 else 0
    if facet == 1:
        return -100 if bin_index == 0 else -((bin_index - 1) % 8)
    if facet == 2:
        return {0: -5, 30: 20, 31: 100}.get(bin_index, 0)
    if facet == 3:
        return -8 if bin_index == 0 else rng.randint(-8, 8)
    if bin_index == 0:
        return -(facet - 3)
    if bin_index == 16 and facet != 6:
        return 4
    return 0


def revisit_table(rng):
    words = []
    for facet in range(FACETS):
        for bin_index in range(BINS):
            gains = [0x400 + rng.randint(-0x18, 0x18) for _ in range(4)]
            words.append(table_word(gains, revisit_offset(facet, bin_index, rng)))
    return words


def values_table(rng):
    words = []
    for _facet in range(FACETS):
        for bin_index in range(BINS):
            if bin_index <= 7:
                gains, offset = [0x400] * 4, 0
            elif bin_index <= 11:
                gains, offset = [0] * 4, 0
            elif bin_index <= 15:
                gains, offset = [0xFFF] * 4, 0
            else:
                gains = [rng.choice((0, 0xFFF, 0x400, rng.randint(0x200, 0x7FF))) for _ in range(4)]
                offset = rng.randint(-2, 2)
            words.append(table_word(gains, offset))
    return words


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload(case):
    rng = case.rng
    case.write(ADDR_THRESHOLD, 0x900)
    case.load_table(near_unity_table(rng))

    # The first start of scan falls on the first sample, so that every valid
    # cycle of the case counts towards the measured pixel rate.
    scene = ObjectScene(DARK, 25)
    random_objects(scene, rng, 11, 40)
    scan = Scanner(case, scene, -rng.uniform(0.1, 0.9))
    durations = jittered(rng, 2048, 11)
    for duration in durations[:-1]:
        scan.line(duration)
    scan.last_line(durations[-1])
    case.tail(*case.status_reads())

    lines = line_lengths(case)
    require(10 <= len(lines) <= 12, f"{len(lines)} lines")
    require(all(length == LINE_PIXELS for length in lines.values()), "a line is short")
    require(len({p.facet for p in case.pixels}) == FACETS, "not every facet scanned")
    require(sum(1 for p in case.pixels if p.width) > 500, "too few pixels above threshold")
    require(len({p.ratio for p in case.pixels}) > 100, "too few distinct ratios")
    valid = sum(word >> 53 & 1 for word in case.stim)
    require(valid <= 2 * len(case.pixels), f"{valid} valid cycles for {len(case.pixels)} pixels")


def case_lines(case):
    rng = case.rng
    durations = [2040.2 + 359.6 * facet / 7 + rng.uniform(-0.2, 0.2) for facet in range(FACETS)]
    rng.shuffle(durations)
    for facet, duration in enumerate(durations):
        case.write(period_addr(facet), period_value(duration - rng.uniform(0.5, 3)))
    case.load_table(near_unity_table(rng))

    scene = ObjectScene(DARK, 25)
    random_objects(scene, rng, 12, 30)
    scan = Scanner(case, scene, 150 + rng.random())
    late = {1: 1, 2: 2, 5: 100}
    early = {6: -1}
    ends = {}
    for index in range(11):
        duration = durations[index % FACETS] + late.get(index, 0) + early.get(index, 0)
        if index == 8:
            duration = 0.88 * durations[index % FACETS]
        ends[index] = scan.line(duration, flag=index != 4, double=5 if index == 7 else None)
    ends[11] = scan.last_line(durations[11 % FACETS])
    case.tail(*case.status_reads(), *case.period_reads())

    lines = line_lengths(case)
    model = case.model
    require(model.missed == 1 and model.rejected == 1, "missed or rejected count")
    require(len(lines) == 11, f"{len(lines)} lines")
    short = [line for line, length in lines.items() if length < LINE_PIXELS]
    require(short == [ends[8]], f"short lines {short}")
    require(880 <= lines[ends[8]] <= 920, f"early line holds {lines[ends[8]]} pixels")
    for index in (1, 2, 5, 6):
        require(lines[ends[index]] == LINE_PIXELS, f"line {index} is not complete")
    facets = {p.line: p.facet for p in case.pixels}
    for index, line in ends.items():
        if line is not None:
            require(facets[line] == index % FACETS, f"line {index} has facet {facets[line]}")


# Case unlocked: no line starts for longer than the elapsed count can hold.
# A missed start is only taken once a line has started, so STATUS and FACET,
# read past the timeout limit of the reset period and again after elapsed
# has saturated, show no missed start and the written facet_next, and the
# first line takes that facet.
UNLOCKED_FACET = 6
UNLOCKED_READS = (3200, 8000, ELAPSED_MAX + 200)


def case_unlocked(case):
    rng = case.rng
    model = case.model
    case.load_table(distinct_table(rng))
    case.write(ADDR_FACET, UNLOCKED_FACET)

    scene = ObjectScene(DARK, 25)
    random_objects(scene, rng, 3, 10)
    case.idle(LEAD_IDLE)
    for until in UNLOCKED_READS:
        while model.samples < until:
            if rng.random() < 0.02:
                case.idle(rng.randint(1, 6))
            case.push(pack_stim(1, 0, 0, *scene.values(-1, None, rng)))
        case.pause(*case.status_reads())
    require(model.elapsed == ELAPSED_MAX, f"elapsed count {model.elapsed} before the first start")

    scan = Scanner(case, scene, model.samples + 40 + rng.random())
    durations = jittered(rng, 2048, 3)
    lines = [scan.line(duration) for duration in durations[:-1]]
    lines.append(scan.last_line(durations[-1]))
    case.tail(*case.status_reads())

    require(model.missed == 0 and model.rejected == 0, "missed or rejected count")
    facets = {p.line: p.facet for p in case.pixels}
    for index, line in enumerate(lines):
        require(facets[line] == (UNLOCKED_FACET + index) % FACETS, f"line {index} has facet {facets[line]}")
    require(all(length == LINE_PIXELS for length in line_lengths(case).values()), "a line is short")


# Case reference: the facets alternate between short and long periods, so
# that the half period and the timeout limit of the facet whose line runs
# (the reference facet) and those of the facet after it lie far apart. Each
# of the four decisions below falls one way by the reference facet's period
# and the other way by the next facet's, at least DECISION_MARGIN samples
# from both limits.
REFERENCE_PERIODS = (1430, 2330)
DECISION_MARGIN   = 64


def case_reference(case):
    rng = case.rng
    model = case.model
    for facet in range(FACETS):
        case.write(period_addr(facet), period_value(REFERENCE_PERIODS[facet % 2] + 40 * rng.random()))
    case.load_table(near_unity_table(rng))

    def samples(facet):
        return model.period[facet % FACETS] / 256

    def apart(offset, by_reference, by_next, what):
        require((offset - by_reference) * (offset - by_next) < 0 and
                min(abs(offset - by_reference), abs(offset - by_next)) >= DECISION_MARGIN,
                f"{what}: {offset:.1f} samples against {by_reference:.1f} and {by_next:.1f}")

    scene = ObjectScene(DARK, 25)
    random_objects(scene, rng, 11, 30)
    scan = Scanner(case, scene, 120 + rng.random())
    lines = [scan.line(samples(model.facet_next)) for _ in range(2)]

    # Facet 2 (short) ends 0.65 of its period after its start: past its
    # half period, short of the half period of facet 3.
    facet = model.facet_next
    duration = 0.65 * samples(facet)
    apart(duration, samples(facet) / 2, samples(facet + 1) / 2, "early start")
    lines.append(scan.line(duration))

    # Facet 3 (long) has a doubled start 0.4 of its period after its start:
    # short of its half period, past the half period of facet 4.
    facet = model.facet_next
    double = round(0.4 * samples(facet))
    apart(double, samples(facet) / 2, samples(facet + 1) / 2, "doubled start")
    lines.append(scan.line(samples(facet), double=double))

    # The start of facet 5 is missing, and the next comes 2,800 samples
    # after that of facet 4 (short): past the timeout limit of facet 4,
    # short of that of facet 5. The timeout skips facet 5.
    facet = model.facet_next
    apart(2800, 1.5 * samples(facet), 1.5 * samples(facet + 1), "missing start after a short facet")
    lines.append(scan.line(samples(facet)))
    scan.line(2800 - samples(facet), flag=False)
    require(model.missed == 1 and model.facet_next == (facet + 2) % FACETS, "no timeout after facet 4")

    # Facet 6, then the start of facet 0 is missing, and the next comes
    # 3,000 samples after that of facet 7 (long): short of the timeout limit
    # of facet 7, past that of facet 0. No timeout, and facet 0 follows.
    lines.append(scan.line(samples(model.facet_next)))
    facet = model.facet_next
    apart(3000, 1.5 * samples(facet), 1.5 * samples(facet + 1), "missing start after a long facet")
    lines.append(scan.line(samples(facet)))
    scan.line(3000 - samples(facet), flag=False)

    for _ in range(3):
        lines.append(scan.line(samples(model.facet_next)))
    lines.append(scan.last_line(samples(model.facet_next)))
    case.tail(*case.status_reads(), *case.period_reads())

    require(model.missed == 1 and model.rejected == 1, "missed or rejected count")
    facets = {p.line: p.facet for p in case.pixels}
    seen = [facets[line] for line in lines]
    require(seen == [0, 1, 2, 3, 4, 6, 7, 0, 1, 2, 3], f"line facets {seen}")
    short = [line for line, length in line_lengths(case).items() if length < LINE_PIXELS]
    require(short == [lines[2]], f"short lines {short}")


def case_phase(case):
    rng = case.rng
    durations = [1862 + (2276 - 1862) * facet / 7 + rng.random() for facet in range(FACETS)]
    rng.shuffle(durations)
    for facet, duration in enumerate(durations):
        case.write(period_addr(facet), period_value(duration - 1))
    case.load_table(near_unity_table(rng))

    scene = ObjectScene(DARK, 25)
    random_objects(scene, rng, 9, 25)
    scan = Scanner(case, scene, 110 + rng.random())
    for index in range(8):
        scan.line(durations[index % FACETS])
    scan.last_line(durations[0])
    case.tail(*case.status_reads(), *case.period_reads())

    phases = {p.phase for p in case.pixels}
    require(phases == set(range(PHASES)), f"phases missing: {sorted(set(range(PHASES)) - phases)}")
    increments = [start[3] / 2 ** 22 for start in case.model.line_starts]
    require(min(increments) < 0.451 and max(increments) > 0.549, "increment range")
    require(all(length == LINE_PIXELS for length in line_lengths(case).values()), "a line is short")


def random_gaps(case):
    rng = case.rng
    return rng.randint(1, 6) if rng.random() < 0.08 else 0


def case_revisit(case):
    rng = case.rng
    for facet in range(FACETS):
        case.write(period_addr(facet), period_value(1799))
    case.load_table(revisit_table(rng))

    scene = ObjectScene(DARK, 20)
    random_objects(scene, rng, 14, 20)
    for line in range(14):
        bright = (1000, 3600, 900, 600)
        scene.add(line, 495, 495 + rng.randint(0, 40), bright)
        scene.add(line, 0, rng.randint(0, 40), bright)
        scene.add(line, 1023 - rng.randint(0, 40), 1023, bright)
    scan = Scanner(case, scene, 100 + rng.random())
    durations = jittered(rng, 1800, 14)
    for index, duration in enumerate(durations[:-1]):
        scan.line(duration, gaps=random_gaps if index >= 7 else None)
    scan.last_line(durations[-1], gaps=random_gaps)
    case.tail(*case.status_reads())

    depths = set()
    previous = None
    for pixel in case.pixels:
        if previous is not None and pixel.line == previous.line and pixel.x_raw % BIN_PIXELS == 0:
            if pixel.x_c <= previous.x_c:
                depths.add(previous.x_c - pixel.x_c + 1)
        previous = pixel
    require(set(range(1, 9)) <= depths, f"revisit depths at bin starts {sorted(depths)}")
    require(any(p.clamped and p.x_c == 0 for p in case.pixels), "no clamp at 0")
    require(any(p.clamped and p.x_c == LINE_PIXELS - 1 for p in case.pixels), "no clamp at 1023")
    gap_lines = {p.line for p in case.pixels if p.revisit and p.line >= 7}
    plain_lines = {p.line for p in case.pixels if p.revisit and p.line < 7}
    require(gap_lines and plain_lines, "revisits with and without gaps")
    stale = [p for p in case.pixels
             if any(stored is not None and not present for stored, _, present in p.reads)]
    require(len(stale) > 100, "too few reads of skipped positions")
    require(all(length == LINE_PIXELS for length in line_lengths(case).values()), "a line is short")


def case_bins(case):
    rng = case.rng
    case.write(ADDR_THRESHOLD, 0x700)
    case.load_table(distinct_table(rng))

    scene = ObjectScene(DARK, 25)
    random_objects(scene, rng, 10, 30)
    scan = Scanner(case, scene, 130 + rng.random())
    durations = jittered(rng, 2048, 10)
    ends = {2: LINE_PIXELS - 1, 4: 924, 6: 898}
    lines = []
    for index, duration in enumerate(durations[:-1]):
        lines.append(scan.line(duration, end_pixel=ends.get(index)))
    lines.append(scan.last_line(durations[-1]))
    case.tail(*case.status_reads())

    lengths = line_lengths(case)
    require(lengths[lines[2]] == LINE_PIXELS, "line ended by the start after its last pixel")
    require(lengths[lines[4]] == 925 and lengths[lines[6]] == 899, "early lines")
    for index, expected in ((2, 2), (4, 2), (6, 3)):
        around = [p.index for p in case.pixels if p.line == lines[index] and p.x_raw >= ends[index] - 3]
        around += [p.index for p in case.pixels if p.line == lines[index] + 1 and p.x_raw < 4]
        require(len(set(around)) >= expected, f"table words around the end of line {index}")
    start = case.model.line_starts[lines[2] + 1]
    last = [p for p in case.pixels if p.line == lines[2]][-1]
    require(start[2] == last.cycle + 1, "start of scan is not on the sample after pixel 1023")
    for line in lines:
        seen = {p.x_raw for p in case.pixels if p.line == line}
        require(set(range(29, 35)) <= seen, f"line {line} lacks x_raw 29 to 34")


def window_gaps(case):
    rng = case.rng
    draw = rng.random()
    if case.strobed:
        if draw < 0.35:
            return 1
        if draw < 0.6:
            return 2
    if draw > 0.992:
        return rng.randint(3, 40)
    return 0


def case_window(case):
    rng = case.rng
    for facet in range(FACETS):
        case.write(period_addr(facet), period_value(1719))
    case.load_table(near_unity_table(rng))

    scene = NoiseScene(DARK, 0)
    random_objects(scene, rng, 7, 25, halo=(3000, 3900))
    scan = Scanner(case, scene, 100 + rng.random())
    durations = jittered(rng, 1720, 7)
    for index, duration in enumerate(durations[:-1]):
        scan.line(duration, gaps=None if index == 3 else window_gaps)
    scan.last_line(durations[-1], gaps=window_gaps)
    case.tail(*case.status_reads())

    gaps = case.gap_after_strobe
    require(sum(1 for gap in gaps if gap == 1) > 500, "too few single gaps after strobes")
    require(sum(1 for gap in gaps if gap == 2) > 500, "too few double gaps after strobes")
    require(sum(1 for gap in gaps if gap == 0) > 1000, "too few strobes without gap")
    require(all(length == LINE_PIXELS for length in line_lengths(case).values()), "a line is short")


def case_values(case):
    rng = case.rng
    durations = [1400 + 57 * facet + rng.random() for facet in range(FACETS)]
    for facet, duration in enumerate(durations):
        case.write(period_addr(facet), period_value(duration - 1))
    case.load_table(values_table(rng))

    # The first start of scan falls on sample 2, so its window reaches
    # back into the zeros before the first sample.
    scan = Scanner(case, ValuesScene(7), 2 - 0.4)
    for index in range(7):
        scan.line(durations[index])
    scan.last_line(durations[7])
    case.tail(*case.status_reads())

    pairs = {(p.corrected[FL1], p.corrected[FL2]) for p in case.pixels}
    require(set(RATIO_PAIRS) <= pairs, f"ratio pairs missing: {set(RATIO_PAIRS) - pairs}")
    require(any(value > SAMPLE_MAX for p in case.pixels for value in p.rounded), "no filter overflow")
    require(any(value < 0 for p in case.pixels for value in p.rounded), "no filter underflow")
    saturated = [p for p in case.pixels for channel in range(4)
                 if p.word >> (12 * channel) & 0xFFF == 0xFFF and p.filtered[channel] * 0xFFF + 512 >> 10 > SAMPLE_MAX]
    require(saturated, "no gain saturation")
    cycles = [p.cycle for p in case.pixels]
    require(sum(1 for a, b in zip(cycles, cycles[1:]) if b == a + 1) > 1000, "too few pixel bursts")
    first = case.pixels[0]
    require(first.sample == 2, "first pixel is not on sample 2")
    require(all(length == LINE_PIXELS for length in line_lengths(case).values()), "a line is short")


def case_tags(case):
    rng = case.rng
    for facet in range(FACETS):
        case.write(period_addr(facet), period_value(1899))
    words = near_unity_table(rng, offsets=(0, 1, -1))
    for index in range(TABLE_WORDS):
        if index % BINS >= 27 or index % BINS == 0:
            words[index] &= (1 << 48) - 1
    case.load_table(words)

    scene = ObjectScene(DARK, 20)
    for line in range(30):
        for _ in range(3):
            low = rng.uniform(20, 850)
            scene.add(line, low, low + rng.uniform(3, 40), (2500, 3500, 900, 700))
    for line in range(3):
        scene.add(line, 930, 1010, (2500, 3800, 800, 800))
    scan = Scanner(case, scene, 100 + rng.random())
    lines = []
    for index in range(29):
        lines.append(scan.line(1900 + rng.random(), end_pixel=899 if 3 <= index <= 26 else None))
    lines.append(scan.last_line(1900))
    case.tail(*case.status_reads())

    lengths = line_lengths(case)
    require(len(lengths) == 30, f"{len(lengths)} lines")
    for index, line in enumerate(lines):
        expected = 900 if 3 <= index <= 26 else LINE_PIXELS
        require(lengths[line] == expected, f"line {index} holds {lengths[line]} pixels")
    short = set(lines[3:27])
    aliases = 0
    for pixel in case.pixels:
        if pixel.line < lines[27] or pixel.x_c < 905:
            continue
        require(not any(present for stored, expected, present in pixel.reads if expected in short),
                f"stale word read as present at line {pixel.line}, x_c {pixel.x_c}")
        for stored, expected, present in pixel.reads:
            if stored is not None and stored[1] != expected and stored[1] % 8 == expected % 8 and stored[0]:
                aliases += 1
    require(aliases > 100, f"only {aliases} reads that a 3-bit tag would take as present")


def case_table_live(case):
    rng = case.rng
    words = near_unity_table(rng)
    changed = 0 * BINS + 12
    staged = 1 * BINS + 20
    old = table_word([0x3F0, 0x402, 0x3FF, 0x404], 0)
    new = table_word([0x3F0, 0x410, 0x400, 0x404], 1)
    words[changed] = old
    second = words[staged] ^ (0x155 << 12) ^ (3 << 48)
    case.write(ADDR_THRESHOLD, 0x880)
    case.load_table(words)

    scene = ObjectScene(DARK, 25)
    random_objects(scene, rng, 10, 30)
    scan = Scanner(case, scene, 140 + rng.random())
    durations = jittered(rng, 2048, 10)
    actions = {
        3: {200: lambda: case.read(table_lo_addr(changed)),
            230: lambda: case.read(table_hi_addr(changed)),
            300: lambda: case.write(table_lo_addr(changed), new & 0xFFFFFFFF),
            500: lambda: case.read(table_lo_addr(changed)),
            530: lambda: case.read(table_hi_addr(changed)),
            800: lambda: case.write(table_hi_addr(changed), new >> 32),
            850: lambda: case.read(table_lo_addr(changed)),
            880: lambda: case.read(table_hi_addr(changed))},
        5: {100: lambda: case.write(table_lo_addr(staged), 0xDEADBEEF),
            150: lambda: case.write(table_lo_addr(staged), second & 0xFFFFFFFF),
            400: lambda: case.write(table_hi_addr(staged), second >> 32),
            450: lambda: case.read(table_lo_addr(staged)),
            480: lambda: case.read(table_hi_addr(staged))},
        6: {100: lambda: case.read_error(0x018),
            150: lambda: case.read_error(0x060),
            200: lambda: case.read_error(0x7FC),
            300: lambda: case.write_error(ADDR_ID, 0x12345678),
            350: lambda: case.write_error(increment_addr(2), 0x00100000),
            400: lambda: case.write_error(ADDR_LINE_COUNT, 0),
            450: lambda: case.read(ADDR_ID),
            500: lambda: case.read(ADDR_THRESHOLD)},
    }
    for index, duration in enumerate(durations[:-1]):
        scan.line(duration, actions=actions.get(index))
    scan.last_line(durations[-1])
    case.tail(*case.status_reads(),
              lambda: case.read(table_lo_addr(changed)),
              lambda: case.read(table_hi_addr(changed)))

    used = {(p.line, p.word) for p in case.pixels if p.index == changed}
    require({line for line, word in used if word == old} == {0}, "old word not used in line 0 only")
    require({line for line, word in used if word == new} == {8}, "new word not used in line 8")
    used = {(p.line, p.word) for p in case.pixels if p.index == staged}
    require({line for line, word in used if word == second} == {9}, "second word not used in line 9")
    require(all(length == LINE_PIXELS for length in line_lengths(case).values()), "a line is short")


def case_apb_regs(case):
    rng = case.rng

    # reset values and decode
    for addr in (ADDR_ID, ADDR_CONTROL, ADDR_THRESHOLD, ADDR_FACET, ADDR_LINE_COUNT):
        case.read(addr)
    for facet in range(FACETS):
        require(case.read(period_addr(facet)) == PERIOD_RESET, "PERIOD reset")
        require(case.read(increment_addr(facet)) == 0x200000, "INCREMENT reset")
    for addr in (0x018, 0x01C, 0x060, 0x0FC, 0x7FC):
        case.read_error(addr)
    for addr in (ADDR_ID, ADDR_LINE_COUNT, increment_addr(0), increment_addr(7)):
        case.write_error(addr, 0x5A5A5A5A)

    # write and read back
    for addr, data in ((ADDR_CONTROL, 0xABCDEF02), (ADDR_CONTROL, 3),
                       (ADDR_THRESHOLD, 0xFFFFF9C4), (ADDR_THRESHOLD, 0x900),
                       (ADDR_FACET, 0xFFFFFFF3), (ADDR_FACET, 5)):
        case.write(addr, data)
        case.read(addr)
    for facet, data in ((0, 0x10000), (1, 0xFFFFF), (2, 0x4FFFF), (3, 0x50000),
                        (4, 0x00100000), (5, 0x80000000), (6, 0x001ABCDE)):
        case.write(period_addr(facet), data)
        case.read(period_addr(facet))
    durations = [rng.uniform(1980, 2120) for _ in range(FACETS)]
    for facet, duration in enumerate(durations):
        case.write(period_addr(facet), period_value(duration - 2))
        case.read(period_addr(facet))
    case.write(ADDR_STATUS, 0)

    case.load_table(near_unity_table(rng))
    case.write(table_lo_addr(7), 0x01234567)
    case.write(table_lo_addr(7), 0x89ABCDEF)
    case.write(table_hi_addr(7), 0x00020400)
    case.write(table_lo_addr(9), 0x0F0F0F0F)
    case.read(table_lo_addr(9))
    case.read(table_hi_addr(9))
    case.write(table_hi_addr(9), 0xFFFF0401)
    for index in (0, 7, 9, 100, 255):
        case.read(table_lo_addr(index))
        case.read(table_hi_addr(index))
    for facet in range(FACETS):
        case.read(increment_addr(facet))

    # traffic
    scene = ObjectScene(DARK, 25)
    random_objects(scene, rng, 8, 25)
    scan = Scanner(case, scene, 120 + rng.random())
    physical = [(5 + index) % FACETS for index in range(8)]
    reads = (lambda: case.read(ADDR_FACET),
             lambda: case.read(period_addr(2)),
             lambda: case.read(increment_addr(2)),
             lambda: case.read(ADDR_LINE_COUNT),
             lambda: case.write(ADDR_CONTROL, 6),
             lambda: case.read(ADDR_CONTROL))
    realign = (lambda: case.write(ADDR_FACET, 2),
               lambda: case.read(ADDR_FACET),
               lambda: case.read(ADDR_STATUS),
               lambda: case.write(ADDR_THRESHOLD, 0x780),
               lambda: case.read(ADDR_THRESHOLD))
    lines = []
    for index in range(7):
        lines.append(scan.line(durations[physical[index]], flag=index != 4,
                               double=4 if index == 1 else None,
                               pause={2: reads, 5: realign}.get(index)))
    lines.append(scan.last_line(durations[physical[7]]))
    case.tail(*case.status_reads(), *case.period_reads(),
              lambda: case.read(ADDR_CONTROL),
              lambda: case.read(ADDR_THRESHOLD),
              lambda: case.write(ADDR_STATUS, 0xFFFFFFFF),
              lambda: case.read(ADDR_STATUS),
              lambda: case.read(ADDR_ID))

    facets = {p.line: p.facet for p in case.pixels}
    require(facets[lines[0]] == 5, "first line does not take the written facet")
    require(facets[lines[6]] == 2, "re-aligned line does not take facet 2")
    status = [data for cycle, op, addr, data in case.accesses if op == OP_READ and addr == ADDR_STATUS]
    require(status[-2] == (1 << 8 | 1 << 16), f"STATUS after traffic 0x{status[-2]:08x}")
    require(status[-1] == 0, "STATUS not cleared")


# Case queues: bank queues holding two different words, so that an entry
# loaded out of turn changes the result.
# PERIOD is at its minimum, so pixels come in runs of four cycles, and the
# offset rises by one at every bin, so the last pixel of a bin and the first
# of the next fall in one bank. With the start time chosen below, each such
# pair opens a run of four, and its first word waits in the queue while the
# second enters. The rewind bins 8, 16 and 24 start at x_c 0 twice, so they
# give the even queue 17 words and the odd one 15, and the waiting word sits
# in each of the four entries of both queues in turn. Lines 0, 4 and 8 are
# above the threshold over their whole length, which gives every word its own
# run, and the three dark lines after each read those runs back from its slot
# as their width.
QUEUE_REWINDS    = (8, 16, 24)
QUEUE_START_TIME = 10


def queue_offset(bin_index):
    if bin_index in QUEUE_REWINDS:
        return -(BIN_PIXELS * bin_index + 1)
    return bin_index


def queue_table(rng):
    words = []
    for _facet in range(FACETS):
        for bin_index in range(BINS):
            gains = [0x400 + rng.randint(-0x10, 0x10) for _ in range(4)]
            words.append(table_word(gains, queue_offset(bin_index)))
    return words


def case_queues(case):
    rng = case.rng
    for facet in range(FACETS):
        case.write(period_addr(facet), PERIOD_MIN)
    case.load_table(queue_table(rng))

    scene = ObjectScene(DARK, 25)
    bright = (0, 4, 8)
    for line in bright:
        scene.add(line, -8, LINE_PIXELS + 8, (1500, 3000, 700, 600))
    scan = Scanner(case, scene, 100 + rng.random())
    lines = []
    for index in range(12):
        if index in bright:
            scan.tau = math.ceil(scan.tau) - (QUEUE_START_TIME + 0.5) / 16
        lines.append(scan.last_line(1280))
    case.tail(*case.status_reads())

    lengths = line_lengths(case)
    require(len(lengths) == 12, f"{len(lengths)} lines")
    require(all(length == LINE_PIXELS for length in lengths.values()), "a line is short")
    for index in bright:
        pixels = [p for p in case.pixels if p.line == lines[index]]
        # The filter window of the first two pixels still holds dark samples.
        runs = [p.run for p in pixels]
        require(runs[2:] == list(range(1, LINE_PIXELS - 1)), f"line {index} is not above threshold throughout")
        heads = [b for b in range(1, BINS)
                 if b not in QUEUE_REWINDS and b - 1 not in QUEUE_REWINDS
                 and pixels[BIN_PIXELS * b].x_c == pixels[BIN_PIXELS * b - 1].x_c + 2
                 and all(pixels[BIN_PIXELS * b - 1 + k].cycle == pixels[BIN_PIXELS * b - 1].cycle + k
                         for k in range(4))]
        require(len(heads) == BINS - 1 - 2 * len(QUEUE_REWINDS),
                f"line {index}: same-bank pairs at the head of a run of four at bins {heads} only")
        for later in (1, 2, 3):
            read_back = sum(1 for p in case.pixels if p.line == lines[index + later] and p.run == 0
                            and p.width > 0)
            require(read_back > 850, f"line {index + later} reads back only {read_back} runs of line {index}")


CASES = {
    "workload":   case_workload,
    "lines":      case_lines,
    "phase":      case_phase,
    "revisit":    case_revisit,
    "bins":       case_bins,
    "window":     case_window,
    "values":     case_values,
    "tags":       case_tags,
    "table_live": case_table_live,
    "apb_regs":   case_apb_regs,
    "queues":     case_queues,
    "unlocked":   case_unlocked,
    "reference":  case_reference,
}


# ---------------------------------------------------------------------------
# Checks common to every case
# ---------------------------------------------------------------------------

def line_lengths(case):
    """Pixels per line. Every line runs 0, 1, 2 and so on and holds 1,024
    pixels unless the next start of scan ended it early."""
    lengths = {}
    for pixel in case.pixels:
        expected = lengths.get(pixel.line, 0)
        require(pixel.x_raw == expected, f"line {pixel.line} has x_raw {pixel.x_raw} after {expected}")
        require(pixel.first == (expected == 0), f"first bit wrong at line {pixel.line}")
        lengths[pixel.line] = expected + 1
    ended_early = {kind[1] for _, _, kind in case.model.events
                   if isinstance(kind, tuple) and kind[0] == "ended_early"}
    for line, length in lengths.items():
        require(length == LINE_PIXELS or line in ended_early,
                f"line {line} holds {length} pixels without an early start of scan")
    return lengths


def quiet(valid_prefix, low, high):
    low = max(0, low)
    high = min(len(valid_prefix) - 1, high)
    return low > high or valid_prefix[high] == valid_prefix[low]


def check_schedule(case):
    """Keep every APB access where its timing in the block cannot change the outcome."""
    stim = case.stim
    accesses = case.accesses
    valid_prefix = [0]
    for word in stim:
        valid_prefix.append(valid_prefix[-1] + (word >> 53 & 1))

    def quiet_around(cycle, before, after):
        return quiet(valid_prefix, cycle - before, cycle + after + 1)

    before_traffic = sum(1 for access in accesses if access[0] == 0)
    period_changes = []
    for position, (cycle, op, addr, data) in enumerate(accesses):
        if cycle == 0:
            cycle = -SERIAL_CYCLES * (before_traffic - position)
        target = decode(addr)
        if op == OP_WRITE and target[0] == "period":
            period_changes.append((cycle, target[1]))
    for cycle, _, kind in case.model.events:
        if isinstance(kind, tuple) and kind[0] == "period":
            period_changes.append((cycle, kind[1]))

    previous = None
    for position, (cycle, op, addr, data) in enumerate(accesses):
        where = f"access {position} (cycle {cycle}, op {op}, 0x{addr:03x})"
        target = decode(addr)
        name = target[0] if target else None
        if cycle == 0:
            require(not (op == OP_READ and name == "status"), f"{where}: STATUS before the sweep ends")
            effective = -SERIAL_CYCLES * (before_traffic - position)
        else:
            effective = cycle
            require(previous is None or cycle >= previous + ACCESS_SPACE, f"{where}: too close")
            require(cycle <= len(stim) - 100, f"{where}: too late in the stimulus")
            previous = cycle
            if op == OP_WRITE and name == "table_hi":
                index = target[1]
                for pixel in case.pixels:
                    if pixel.index == index:
                        require(not cycle - TABLE_QUIET[0] <= pixel.cycle <= cycle + TABLE_QUIET[1],
                                f"{where}: word read by a pixel at cycle {pixel.cycle}")
            elif op == OP_WRITE and name != "table_lo":
                require(quiet_around(cycle, *WRITE_QUIET), f"{where}: samples near a register write")
            elif op == OP_READ and name in ("facet", "status", "line_count", "period"):
                require(quiet_around(cycle, *READ_QUIET), f"{where}: samples near a read")
            elif op == OP_READ and name == "increment":
                require(quiet_around(cycle, *INC_QUIET), f"{where}: samples near an INCREMENT read")
        if op == OP_READ and name == "increment":
            for changed, facet in period_changes:
                require(not (facet == target[1] and effective - INC_QUIET[0] < changed < effective),
                        f"{where}: INCREMENT read too soon after a change of its period")

    for line, facet, cycle, _, _, _ in case.model.line_starts:
        for changed, changed_facet in period_changes:
            require(not (changed_facet == facet and cycle - INC_LAG < changed < cycle),
                    f"line {line} starts too soon after a change of P[{facet}]")


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_case(directory, name, stim, accesses, pixels):
    files = {
        "stim": [format(word, "014x") for word in stim],
        "apb":  [format(cycle << 56 | op << 52 | addr << 40 | data, "020x")
                 for cycle, op, addr, data in accesses],
        "exp":  [format(pixel.cycle << 64 | pixel.data, "022x") for pixel in pixels],
    }
    files["len"] = [format(len(files[kind]), "08x") for kind in ("stim", "exp", "apb")]
    for kind, lines in files.items():
        with open(os.path.join(directory, f"{name}.{kind}.hex"), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            good = len(text) == digits and all(char in "0123456789abcdef" for char in text)
            require(good, f"{path}:{number}: expected {digits} hex digits")
            values.append(int(text, 16))
    return values


def read_case(directory, name):
    path = os.path.join(directory, name)
    counts = read_hex(path + ".len.hex", 8)
    require(len(counts) == 3, f"{path}.len.hex: expected three lines")
    stim = read_hex(path + ".stim.hex", 14)
    expected = read_hex(path + ".exp.hex", 22)
    accesses = [(value >> 56, value >> 52 & 0xF, value >> 40 & 0xFFF, value & 0xFFFFFFFF)
                for value in read_hex(path + ".apb.hex", 20)]
    require(counts == [len(stim), len(expected), len(accesses)], f"{path}.len.hex: counts differ")
    return stim, accesses, expected


def verify_files(directory, name, taps):
    """Run a fresh model on the files as written and compare."""
    stim, accesses, expected = read_case(directory, name)
    pixels, results, _ = run_case(stim, accesses, taps)
    actual = [pixel.cycle << 64 | pixel.data for pixel in pixels]
    require(actual == expected, f"{name}: files and model disagree")
    for (cycle, op, addr, data), value, error in results:
        where = f"{name}: access at cycle {cycle} to 0x{addr:03x}"
        require(error == (op in (OP_READ_ERROR, OP_WRITE_ERROR)), f"{where}: error flag")
        if op == OP_READ:
            require(value == data, f"{where}: read 0x{value:08x}, file has 0x{data:08x}")
    return len(stim), len(expected), len(accesses)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def build(name, taps, seed):
    case = Case(name, taps, seed)
    CASES[name](case)
    require(case.now <= STIM_LIMIT, f"{case.now} stim cycles")
    check_schedule(case)
    return case


def summary(case):
    starts = case.model.line_starts
    periods = [start[4] / 16 for start in starts]
    phases = len({p.phase for p in case.pixels})
    return (f"{case.name:<11} {case.now:>7} {len(case.pixels):>7} {len(case.accesses):>5} "
            f"{len(starts):>5} {phases:>6}   {min(periods):8.2f} {max(periods):8.2f}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--taps", type=int, default=TAPS)
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    unknown = set(args.cases) - set(CASES)
    if unknown:
        sys.exit(f"gen_cases: unknown cases {sorted(unknown)}")

    os.makedirs(args.out, exist_ok=True)
    print(f"{'case':<11} {'stim':>7} {'pixels':>7} {'apb':>5} {'lines':>5} {'phases':>6}"
          f"   {'P min':>8} {'P max':>8}")
    for seed, name in enumerate(CASES):
        if name not in args.cases:
            continue
        try:
            case = build(name, args.taps, 1000 + seed)
            write_case(args.out, name, case.stim, case.accesses, case.pixels)
            verify_files(args.out, name, args.taps)
        except (CaseError, ModelError) as error:
            sys.exit(f"gen_cases: {name}: {error}")
        print(summary(case))


if __name__ == "__main__":
    main()
