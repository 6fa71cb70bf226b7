"""Writes the vector cases in tests/cases from the reference model (generated files, do not edit)."""

import argparse
import filecmp
import math
import os
import random
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rmf_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_LIMIT_BYTES = 1_500_000


def block_doppler_refs():
    """The DOPPLER_REFS default of the top module, which the cases are made for."""
    with open(os.path.join(ROOT, "rtl", "rmf.sv")) as handle:
        found = re.search(r"parameter\s+int\s+DOPPLER_REFS\s*=\s*(\d+)", handle.read())
    if found is None:
        raise SystemExit("gen_cases: no DOPPLER_REFS default in rtl/rmf.sv")
    return int(found.group(1))


# Stimulus

class LongRangeStream:
    def __init__(self):
        self.words = []

    @property
    def cycle(self):
        return len(self.words)

    def idle(self, cycles):
        self.words += [0] * cycles

    def cell(self, number, power, last=0, user=0, valid=1):
        self.words.append(valid << 23 | number << 19 | user << 17 | last << 16 | power)

    def send_map(self, number, powers, pause_after=(), last_faults=(), user_faults=(), pause_cycles=1):
        """powers: one list of 256 values a line. pause_after: cell indices (line, cell) followed
        by pause_cycles idle cycles, or a dict of them to their own pause lengths.
        last_faults / user_faults: cells whose marker is flipped."""
        start = self.cycle
        lines = len(powers)
        for line, row in enumerate(powers):
            for cell, power in enumerate(row):
                last = 1 if cell == 255 else 0
                user = 1 if cell == 255 and line == lines - 1 else 0
                if (line, cell) in last_faults:
                    last ^= 1
                if (line, cell) in user_faults:
                    user ^= 1
                self.cell(number, power, last, user)
                if (line, cell) in pause_after:
                    self.idle(pause_after[(line, cell)] if isinstance(pause_after, dict) else pause_cycles)
        return start

    def hold_reset(self, start, cycles):
        while len(self.words) < start + cycles:
            self.words.append(0)
        for edge in range(start, start + cycles):
            self.words[edge] |= 1 << 24


class ShortRangeStream:
    def __init__(self):
        self.beats = []

    def send_map(self, number, lines, earliest, spacing=1, line_gap=0, continued=False):
        """Beats of one short-range map, the first offered at `earliest`, then every `spacing` cycles.
        continued: the lines go on from an earlier call, so no beat carries sr_tuser."""
        time = earliest
        for line, cells in enumerate(lines):
            for beat in range(model.SR_BEATS):
                data = cells[2 * beat] | cells[2 * beat + 1] << 16
                user = 1 if line == 0 and beat == 0 and not continued else 0
                last = 1 if beat == model.SR_BEATS - 1 else 0
                self.beats.append([time, number, user, last, data])
                time += spacing
            time += line_gap
        return time

    def words(self):
        words = []
        previous = 0
        for time, number, user, last, data in self.beats:
            if time < previous:
                raise ValueError("short-range earliest cycles must not decrease")
            previous = time
            words.append(time << 40 | number << 34 | user << 33 | last << 32 | data)
        return words


class Noise:
    """Exponential clutter (power of complex Gaussian noise) with a few point targets."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def exponential(self, mean):
        return -mean * math.log(1.0 - self.random.random())

    def integer(self, low, high):
        return low + int(self.random.random() * (high - low + 1))

    def long_range_map(self, lines, mean=900.0, targets=3, cells=model.CELLS_PER_LINE):
        powers = [[self.exponential(mean * (1.0 + 0.01 * line)) for _ in range(cells)]
                  for line in range(lines)]
        for _ in range(targets):
            line = self.integer(0, lines - 1)
            cell = self.integer(0, cells - 1)
            peak = mean * (8 + 40 * self.random.random())
            for spread, share in ((-1, 0.3), (0, 1.0), (1, 0.3)):
                powers[line][(cell + spread) % cells] += peak * share
        return [[min(65535, int(value)) for value in row] for row in powers]

    def short_range_map(self, lines, mean=1200.0, targets=3):
        return self.long_range_map(lines, mean, targets, model.SR_CELLS)


def cubic_coefficients():
    """Catmull-Rom interpolation with 14 fraction bits, each phase summing to exactly 1.0."""
    coefficients = []
    for phase in range(16):
        x = phase / 16.0
        weights = [(-x ** 3 + 2 * x ** 2 - x) / 2,
                   (3 * x ** 3 - 5 * x ** 2 + 2) / 2,
                   (-3 * x ** 3 + 4 * x ** 2 + x) / 2,
                   (x ** 3 - x ** 2) / 2]
        values = [int(round(weight * 16384)) for weight in weights]
        values[1] += 16384 - sum(values)
        coefficients += values
    return coefficients


def coefficient_writes(coefficients):
    writes = []
    for index in range(32):
        low = coefficients[2 * index] & 0xFFFF
        high = coefficients[2 * index + 1] & 0xFFFF
        writes.append((model.ADDR_COEF + 4 * index, low | high << 16))
    return writes


def gain_writes(lines, long_gain=0x8000, short_gain=0x6000, slope=0):
    writes = []
    for line in range(lines):
        gain_long = min(0xFFFF, long_gain + slope * line)
        gain_short = min(0xFFFF, short_gain + (slope * line) // 2)
        writes.append((model.ADDR_GAIN + 4 * line, gain_short << 16 | gain_long))
    return writes


def preamble(lr, noise, number=0):
    """The start of every run is a core reset, so the first long-range map is dropped through its
    lr_tuser. Each case opens with such a map, which has no output words."""
    lr.send_map(number, noise.long_range_map(5, targets=0))


# Cases

def case_workload():
    noise = Noise(101)
    config = [(model.ADDR_RANGE_START, 0x10), (model.ADDR_RANGE_STEP, 0x18),
              (model.ADDR_SR_LINES, 64)]
    config += coefficient_writes(cubic_coefficients())
    config += gain_writes(48, 0x7000, 0x5000, slope=40)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = 0
    for number, lines in zip((1, 2, 3, 4), (40, 42, 44, 46)):
        time = sr.send_map(number, noise.short_range_map(64), time)
        lr.send_map(number, noise.long_range_map(lines, targets=6))
    return config, lr, sr


def case_maps_short():
    noise = Noise(202)
    config = [(model.ADDR_SR_LINES, 11)] + gain_writes(8, 0x9000, 0x4000, slope=300)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = 0
    plan = [(5, 0), (6, 0), (7, 0), (8, 1100), (5, 30), (6, 500), (7, 0)]
    for number, (lines, gap) in enumerate(plan, start=1):
        time = sr.send_map(number, noise.short_range_map(11), time)
        lr.send_map(number, noise.long_range_map(lines, targets=2))
        lr.idle(gap)
    return config, lr, sr


def short_map_chain(seed, plan, sr_lines=8):
    """Back-to-back or gapped maps, plan = [(lines, gap after), ...], each with its own
    short-range map sent at full rate from cycle 0."""
    noise = Noise(seed)
    config = [(model.ADDR_SR_LINES, sr_lines)] + gain_writes(8, 0x8800, 0x5800, slope=200)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = 0
    for index, (lines, gap) in enumerate(plan):
        number = (index + 1) % 16
        time = sr.send_map(number, noise.short_range_map(sr_lines), time)
        lr.send_map(number, noise.long_range_map(lines, targets=2))
        lr.idle(gap)
    return config, lr, sr


def case_flush_gaps():
    gaps = (1, 14, 255, 600, 1020)
    plan = [(5, gap) for gap in gaps] + [(6, gap) for gap in gaps]

    # At DOPPLER_REFS 3 these gaps make the new map's first writes wait for the flush's reads of the
    # same words. Each follows two 5-line maps in a row and a 6-line map, so both line parities end it.
    for gap in (253, 509, 765):
        plan += [(5, gap), (5, gap), (6, gap)]
    return short_map_chain(303, plan + [(5, 0)])


def window_plan(gaps):
    # Every gap twice in a row, so it follows maps that end on both line parities.
    plan = []
    for gap in gaps:
        plan += [(5, gap), (5, gap)]
    return plan + [(5, 0)]


def case_flush_window_low():
    return short_map_chain(304, window_plan(range(0, 8)))


def case_flush_window_high():
    return short_map_chain(305, window_plan(range(8, 16)))


def straddle_case(seed, doppler_step, lines=(12, 10)):
    noise = Noise(seed)
    config = [(model.ADDR_DOPPLER_START, 0x18), (model.ADDR_DOPPLER_STEP, doppler_step),
              (model.ADDR_RANGE_STEP, 0x10), (model.ADDR_SR_LINES, 14),
              (model.ADDR_CFAR_RANK, 25)]
    config += coefficient_writes(cubic_coefficients()) + gain_writes(12, 0x7800, 0x7800)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = 0
    for number, count in enumerate(lines, start=1):
        time = sr.send_map(number, noise.short_range_map(14), time)
        lr.send_map(number, noise.long_range_map(count, targets=3))
    return config, lr, sr


def case_straddle():
    return straddle_case(404, 0x08)


def case_straddle_step1():
    return straddle_case(405, 0x10)


def just_in_time(sr, number, lines, first_edges, lead=200, stall=None):
    """Short-range line k offered from `lead` cycles before the first cell of long-range line k - 3,
    a beat every two cycles. stall = (line, beat, last_edge): from that beat on, the line's beats
    are delayed so that its last beat comes at last_edge."""
    for line, cells in enumerate(lines):
        start = first_edges[max(0, line - 3)] - lead - 140 * max(0, 3 - line)
        delay = 0
        if stall is not None and stall[0] == line:
            delay = stall[2] - (start + 2 * (model.SR_BEATS - 1))
        for beat in range(model.SR_BEATS):
            data = cells[2 * beat] | cells[2 * beat + 1] << 16
            time = start + 2 * beat
            if stall is not None and stall[0] == line and beat >= stall[1]:
                time += delay
            if sr.beats:
                time = max(time, sr.beats[-1][0])
            user = 1 if line == 0 and beat == 0 else 0
            sr.beats.append([time, number, user, 1 if beat == model.SR_BEATS - 1 else 0, data])


def case_late():
    noise = Noise(505)
    config = [(model.ADDR_SR_LINES, 24), (model.ADDR_CFAR_RANK, 0)] + gain_writes(28, 0x8000, 0x8000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    sr.send_map(1, noise.short_range_map(24), 0)
    lr.send_map(1, noise.long_range_map(28))
    lr.idle(600)
    first = lr.cycle
    edges = [first + 256 * line for line in range(24)]
    stalled = 8
    just_in_time(sr, 2, noise.short_range_map(24), edges,
                 stall=(stalled + 3, 40, edges[stalled] + 40))
    lr.send_map(2, noise.long_range_map(20))
    return config, lr, sr


def case_late_step2():
    noise = Noise(506)
    config = [(model.ADDR_RANGE_STEP, 0x20), (model.ADDR_SR_LINES, 24)] + gain_writes(16, 0x8000, 0x8000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    first = lr.cycle
    short = noise.short_range_map(24)
    time = sr.send_map(1, short[:23], 0)
    # the last line inside the map is held back until after long-range line 10 starts
    last_line = ShortRangeStream()
    last_line.send_map(1, short[23:], first + 10 * 256 + 40 - 63)
    for beat in last_line.beats:
        beat[2] = 0
    sr.beats += last_line.beats
    lr.send_map(1, noise.long_range_map(16))
    sr.send_map(2, noise.short_range_map(24), sr.beats[-1][0] + 1)
    lr.idle(3000)
    lr.send_map(2, noise.long_range_map(12))
    return config, lr, sr


def case_pairing():
    noise = Noise(606)
    config = [(model.ADDR_SR_LINES, 8)] + gain_writes(8, 0x8000, 0x6000, slope=500)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    sr.send_map(1, noise.short_range_map(8), 0)
    lr.send_map(1, noise.long_range_map(6))
    lr.idle(300)
    reset = lr.cycle
    lr.idle(6)
    lr.hold_reset(reset, 16)
    lr.idle(1000)
    # map 2 is lost to the reset rule, so short-range map 2 must be dropped, not fused with map 3
    time = sr.send_map(2, noise.short_range_map(8), reset + 40)
    time = sr.send_map(3, noise.short_range_map(8), time)
    sr.send_map(4, noise.short_range_map(40), time)
    lr.send_map(2, noise.long_range_map(5))
    lr.send_map(3, noise.long_range_map(5))
    # idle gap while short-range map 4 streams in: its first lines must survive
    lr.idle(3000)
    lr.send_map(4, noise.long_range_map(6))
    lr.idle(1100)

    # Core reset, then short-range map 6 comes first. Long-range map 5 has no partner, so its lines
    # are late, and map 6 is fused with the short-range map taken before map 5 started.
    reset = lr.cycle
    lr.idle(6)
    lr.hold_reset(reset, 16)
    lr.idle(50)
    sr.send_map(6, noise.short_range_map(10), max(reset + 40, sr.beats[-1][0] + 1))
    lr.send_map(4, noise.long_range_map(5, targets=0))
    lr.idle(20)
    lr.send_map(5, noise.long_range_map(5))
    lr.idle(14)
    lr.send_map(6, noise.long_range_map(6))
    return config, lr, sr


def case_pause():
    noise = Noise(707)
    config = [(model.ADDR_SR_LINES, 11)] + gain_writes(8, 0x8000, 0x6000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = sr.send_map(1, noise.short_range_map(11), 0)
    sr.send_map(2, noise.short_range_map(11), time)
    # sr_tlast on beat 10 of line 4 of map 2
    sr.beats[11 * 64 + 4 * 64 + 10][3] = 1
    lr.send_map(1, noise.long_range_map(8), pause_after=[(3, 120)])
    lr.idle(2000)
    lr.send_map(2, noise.long_range_map(6), last_faults=[(1, 255), (2, 17)], user_faults=[(3, 100)])
    return config, lr, sr


def case_pause_deep():
    # Pauses after 1,045, 1,380 and 1,540 cells, when the pipeline holds the words of more than
    # 1,043 cells of the same map
    noise = Noise(727)
    config = [(model.ADDR_SR_LINES, 11)] + gain_writes(8, 0x8000, 0x6000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    sr.send_map(1, noise.short_range_map(11), 0)
    lr.send_map(1, noise.long_range_map(8), pause_after=[(4, 20), (5, 99), (6, 3)])
    return config, lr, sr


def case_pause_map_start():
    noise = Noise(717)
    config = [(model.ADDR_SR_LINES, 20)] + gain_writes(8, 0x8000, 0x6000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(300)
    # The first map after each core reset pauses after its second cell, with the pipeline stopped and
    # the map DMA offering short-range lines 16 to 19, which must wait. The numbers 9 and 0 are older
    # than and equal to the fill's number after a reset, so a map start that reached the fill during
    # the pause would drop map 9's short-range lines or let lines 16 to 19 replace map 0's first taps.
    sr.send_map(9, noise.short_range_map(20), 0)
    lr.send_map(9, noise.long_range_map(8), pause_after=[(0, 1)], pause_cycles=400)
    lr.idle(1200)

    reset = lr.cycle
    lr.idle(6)
    lr.hold_reset(reset, 16)
    lr.idle(50)
    sr.send_map(0, noise.short_range_map(20), max(reset + 40, sr.beats[-1][0] + 1))

    # dropped after the reset
    lr.send_map(15, noise.long_range_map(5, targets=0))
    lr.idle(300)
    lr.send_map(0, noise.long_range_map(8), pause_after=[(0, 1)], pause_cycles=400)
    return config, lr, sr


def case_next_map_fill():
    noise = Noise(818)
    # Only the first line of a map taps inside its short-range map (range start 1.9375, step 1/16 and
    # four short-range lines). The short-range maps are 16 lines long, so the ring is full of map 1
    # when long-range map 1 starts. Map 2 must be filled while map 1's later lines tap outside, because
    # long-range map 2 follows without a gap and needs its first four lines at once.
    config = [(model.ADDR_RANGE_START, 0x1F), (model.ADDR_RANGE_STEP, 0x01),
              (model.ADDR_SR_LINES, 4)] + gain_writes(8, 0x8000, 0x7000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(1400)
    time = sr.send_map(1, noise.short_range_map(16), 0)
    sr.send_map(2, noise.short_range_map(16), time)
    lr.send_map(1, noise.long_range_map(5))
    lr.send_map(2, noise.long_range_map(5))
    return config, lr, sr


def case_core_reset():
    noise = Noise(808)
    config = [(model.ADDR_SR_LINES, 10), (model.ADDR_CFAR_SCALE, 0x280),
              (model.ADDR_GAIN_SHIFT, 15)]
    config += coefficient_writes(cubic_coefficients()) + gain_writes(8, 0x4000, 0x3000, slope=100)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = sr.send_map(1, noise.short_range_map(10), 0)
    sr.send_map(2, noise.short_range_map(10), time)
    lr.send_map(1, noise.long_range_map(6))
    second = lr.send_map(2, noise.long_range_map(8))
    reset = second + 2 * 256 + 100
    lr.hold_reset(reset, 16)
    lr.idle(50)
    # the map DMA is restarted after the reset and sends map 3 from its first beat
    sr.send_map(3, noise.short_range_map(10), reset + 60)
    lr.send_map(3, noise.long_range_map(7))
    return config, lr, sr


def case_config_change():
    noise = Noise(909)
    config = [(model.ADDR_RANGE_START, 0x24), (model.ADDR_RANGE_STEP, 0x0E),
              (model.ADDR_DOPPLER_START, 0x2A5), (model.ADDR_DOPPLER_STEP, 0x0C),
              (model.ADDR_SR_LINES, 20), (model.ADDR_CFAR_RANK, 7),
              (model.ADDR_CFAR_SCALE, 0x1A0), (model.ADDR_GAIN_SHIFT, 15)]
    config += coefficient_writes(cubic_coefficients()) + gain_writes(24, 0x7000, 0x5000, slope=150)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = 0
    for number in (1, 2):
        time = sr.send_map(number, noise.short_range_map(20), time)
        lr.send_map(number, noise.long_range_map(24, targets=4))
    return config, lr, sr


def case_flush_pause_lag():
    # Map 0 starts on the edge after map 15's last cell and pauses for 581 cycles in all, every one
    # inside map 15's flush, so it falls further behind the flush with each pause.
    noise = Noise(1201)
    config = [(model.ADDR_RANGE_START, 0x1D), (model.ADDR_RANGE_STEP, 0x00),
              (model.ADDR_DOPPLER_START, 0x72A), (model.ADDR_DOPPLER_STEP, 0x14),
              (model.ADDR_SR_LINES, 4), (model.ADDR_CFAR_RANK, 6), (model.ADDR_CFAR_SCALE, 0x251),
              (model.ADDR_GAIN_SHIFT, 16)]
    config += gain_writes(model.MAX_MAP_LINES, 0x7000, 0x5000, slope=30)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = sr.send_map(15, noise.short_range_map(4), 0)
    sr.send_map(0, noise.short_range_map(4), time)
    lr.send_map(15, noise.long_range_map(10))
    pauses = {(0, 42): 108, (0, 93): 132, (0, 112): 139, (0, 150): 97, (0, 168): 105}
    lr.send_map(0, noise.long_range_map(5), pause_after=pauses)
    return config, lr, sr


def case_short_map_in_flush():
    # Map 8 has one line and ends 340 cycles after map 7's last cell, inside map 7's flush
    noise = Noise(1202)
    config = [(model.ADDR_SR_LINES, 8)] + gain_writes(8, 0x8800, 0x5800, slope=200)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = 0
    for number in (7, 8, 9):
        time = sr.send_map(number, unclipped_short_map(noise, 8), time)
    lr.send_map(7, noise.long_range_map(5))
    lr.idle(84)
    lr.send_map(8, noise.long_range_map(1))
    lr.idle(1500)
    lr.send_map(9, noise.long_range_map(5))
    return config, lr, sr


def case_flush_pause_lags():
    # Five- and six-line maps back to back, each pausing inside the previous map's flush for a lag of
    # 1 to 1,020 cycles in all, so the lag covers every line of the flush at both line parities
    noise = Noise(1204)
    config = [(model.ADDR_RANGE_START, 0x1D), (model.ADDR_RANGE_STEP, 0x00),
              (model.ADDR_DOPPLER_START, 0x72A), (model.ADDR_DOPPLER_STEP, 0x14),
              (model.ADDR_SR_LINES, 4), (model.ADDR_CFAR_RANK, 6), (model.ADDR_CFAR_SCALE, 0x251)]
    config += gain_writes(8, 0x7000, 0x5000, slope=300)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    lags = [(3, 1), (256, 5), (257, 9), (450, 2), (513, 7), (581, 42), (700, 20), (769, 11), (1020, 4)]
    time = 0
    number = 1
    time = sr.send_map(number, noise.short_range_map(4), time)
    lr.send_map(number, noise.long_range_map(5))
    for index, (lag, cell) in enumerate(lags + lags):
        number = (number + 1) % 16
        time = sr.send_map(number, noise.short_range_map(4), time)
        lines = 6 if (index + index // len(lags)) % 2 else 5

        # one pause, or the lag split in two around the end of the first line
        if lag > 300 and index % 3 == 0:
            pauses = {(0, cell): lag // 2, (1, 3): lag - lag // 2}
        else:
            pauses = {(cell // 256, cell % 256): lag}
        lr.send_map(number, noise.long_range_map(lines), pause_after=pauses)
    return config, lr, sr


def case_short_maps_in_flush():
    # Maps of one to four lines that end inside the previous map's flush, some back to back so that
    # three flushes overlap, and normal maps that start inside a short map's flush. A map that starts
    # less than 1,100 cycles after a short map's last cell gets no short-range map, because its own
    # could arrive only at the short map's start, so its lines are late.
    noise = Noise(1205)
    config = [(model.ADDR_SR_LINES, 8)] + gain_writes(8, 0x8800, 0x5800, slope=200)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    plan = [[(6, 0), (1, 0), (1, 1100)],
            [(5, 10), (2, 1100)],
            [(6, 200), (3, 1100)],
            [(5, 0), (4, 1100)],
            [(5, 3), (4, 1100)],
            [(6, 18), (4, 1100)],
            [(5, 0), (1, 0), (5, 0)],
            [(6, 84), (1, 30), (6, 1100)],
            [(5, 500), (2, 0), (5, 0)]]
    number = 0
    time = 0
    previous = (5, 0)
    for group in plan:
        for lines, gap in group:
            number = (number + 1) % 16
            if previous[0] >= 5 or previous[1] >= 1100:
                time = sr.send_map(number, unclipped_short_map(noise, 8), time)
            lr.send_map(number, noise.long_range_map(lines))
            lr.idle(gap)
            previous = (lines, gap)
    return config, lr, sr


def case_range_wrap(short_lines=17, busy=False):
    # Line 1,043 is the first after the range position wraps: p = 38, t = 2, f = 6, taps 1 to 4.
    # Short-range lines 0 to 16 are sent, so lines 1,043 to 1,046 use the term and lines 1,047 to
    # 1,049 are late. Lines up to 1,034 hold one power a line, which keeps the case small.
    noise = Noise(1203)
    config = [(model.ADDR_RANGE_START, 0xFF79), (model.ADDR_RANGE_STEP, 0x3F),
              (model.ADDR_DOPPLER_START, 0x000), (model.ADDR_DOPPLER_STEP, 0x08),
              (model.ADDR_SR_LINES, 2047), (model.ADDR_GAIN_SHIFT, 16)]
    gains = [noise.integer(0x1000, 0xFFFF) << 16 | noise.integer(0x1000, 0xFFFF)
             for _ in range(model.MAX_MAP_LINES)]
    gains[1043 % model.MAX_MAP_LINES] = 0x42708A6F
    config += [(model.ADDR_GAIN + 4 * line, word) for line, word in enumerate(gains)]
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(800)
    lines = 1050
    detailed = 1035
    powers = [[noise.integer(0, 4000)] * model.CELLS_PER_LINE for _ in range(detailed)]
    powers += noise.long_range_map(lines - detailed)
    powers[1043][0] = 0x021C

    # Cell 0 of line 1,043 reads cell 0 of lines 2 and 3 alone (j = 0, w = 0, h = 10240 and 6144)
    short = unclipped_short_map(noise, short_lines)
    short[2][0] = short[3][0] = 29366
    start = lr.cycle
    if busy:
        sr.send_map(1, short[:17], start - 2000)
        sr.send_map(1, short[17:18], start + 1042 * 256 + 40, continued=True)
        sr.send_map(1, short[18:], start + 1044 * 256 + 200, spacing=2, continued=True)
    else:
        sr.send_map(1, short, start - 2000)
    lr.send_map(1, powers)
    return config, lr, sr


def case_range_wrap_late():
    # Short-range lines 16 to 20 replace lines 0 to 4 in the ring long before the wrap, so line 1,043
    # finds its taps gone and is late, lines 1,044 to 1,047 use the term and the last two are late
    return case_range_wrap(21)


def case_range_wrap_busy():
    # Short-range line 17 is offered 40 cycles into line 1,042 and would replace tap line 1 of line
    # 1,043, so the fill must hold it for a line. Lines 18 to 29 come at a beat every two cycles from
    # 200 cycles into line 1,044, in time for line 1,047 and too late for lines 1,048 and 1,049.
    return case_range_wrap(30, busy=True)


# Clip guard revision

def clip(lines, positions, value=model.FULL_SCALE):
    """Writes value into short-range cells [(line, cell), ...] of a map."""
    for line, cell in positions:
        lines[line][cell] = value
    return lines


def unclipped_short_map(noise, lines):
    """A short-range map whose own targets stay below full scale, so only the placed samples clip."""
    return [[min(value, 60000) for value in row] for row in noise.short_range_map(lines)]


def case_eco_taps():
    # Eight clipped samples far apart. Each is tap t - 1, t, t + 1 and t + 2 of four lines and the
    # Doppler cell j or j + 1 of four cells, so every one of the eight tap positions meets a clipped
    # sample alone. The second map is clean, so CLIP goes back to 0.
    noise = Noise(1101)
    config = [(model.ADDR_SR_LINES, 16)]
    config += coefficient_writes(cubic_coefficients()) + gain_writes(12, 0x6000, 0x7000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    positions = [(3, 10), (5, 26), (7, 42), (9, 58), (4, 74), (6, 90), (8, 106), (10, 122)]
    time = sr.send_map(1, clip(unclipped_short_map(noise, 16), positions), 0)
    sr.send_map(2, unclipped_short_map(noise, 16), time)
    lr.send_map(1, noise.long_range_map(12))
    lr.send_map(2, noise.long_range_map(12))
    return config, lr, sr


def case_eco_weight0():
    # Reset coefficients at range phase 0 weight only tap t, and Doppler step 0.5 gives weight 0 to
    # cell j + 1 of every even cell, so most clipped samples here are multiplied by 0.
    noise = Noise(1102)
    config = [(model.ADDR_SR_LINES, 12)] + gain_writes(8, 0x5000, 0x7800)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    positions = [(2, 20), (4, 45), (5, 70), (7, 101), (9, 126)]
    time = sr.send_map(1, clip(unclipped_short_map(noise, 12), positions), 0)
    sr.send_map(2, unclipped_short_map(noise, 12), time)
    lr.send_map(1, noise.long_range_map(8))
    lr.send_map(2, noise.long_range_map(8))
    return config, lr, sr


def case_eco_wrap():
    # Doppler start 1.5 and step 0.5: cells 251 and 252 take j = 127 and j + 1 = 0
    noise = Noise(1103)
    config = [(model.ADDR_DOPPLER_START, 0x18), (model.ADDR_SR_LINES, 12)]
    config += coefficient_writes(cubic_coefficients()) + gain_writes(8, 0x6000, 0x7000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = sr.send_map(1, clip(unclipped_short_map(noise, 12), [(3, 0), (6, 127), (9, 0), (9, 127)]), 0)
    time = sr.send_map(2, clip(unclipped_short_map(noise, 12), [(5, 127)]), time)
    sr.send_map(3, unclipped_short_map(noise, 12), time)
    for number in (1, 2, 3):
        lr.send_map(number, noise.long_range_map(8))
    return config, lr, sr


def case_eco_straddle():
    # Doppler start 1.5 and step 0.5, so pairs with an odd j straddle two words and take both ports of
    # a bank while the fill writes the next lines. Clipped samples sit on both sides of such pairs.
    noise = Noise(1104)
    config = [(model.ADDR_DOPPLER_START, 0x18), (model.ADDR_SR_LINES, 14), (model.ADDR_CFAR_RANK, 25)]
    config += coefficient_writes(cubic_coefficients()) + gain_writes(12, 0x7800, 0x7800)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    first = [(6, 33), (7, 64), (9, 95), (10, 18), (11, 51), (12, 80)]
    second = [(2, 41), (5, 100), (8, 7), (12, 120)]
    time = sr.send_map(1, clip(unclipped_short_map(noise, 14), first), 0)
    time = sr.send_map(2, clip(unclipped_short_map(noise, 14), second), time)
    sr.send_map(3, unclipped_short_map(noise, 14), time)
    for number, lines in ((1, 12), (2, 10), (3, 6)):
        lr.send_map(number, noise.long_range_map(lines))
    return config, lr, sr


def case_eco_outside():
    # Range start 0 and step 2.0: short-range line 0 is a tap only of line 0 (t = 0) and line 15 only
    # of lines 7 and 8 (t + 2 >= 16), all outside, so their clipped samples raise no flag. Map 2 adds
    # two inside clipped samples, one met by the last cell of its last inside line, so clipped samples
    # are the last ones read before the outside lines at the end of map 2 and the start of map 3.
    noise = Noise(1105)
    config = [(model.ADDR_RANGE_START, 0x00), (model.ADDR_RANGE_STEP, 0x20), (model.ADDR_SR_LINES, 16)]
    config += coefficient_writes(cubic_coefficients()) + gain_writes(10, 0x6000, 0x7000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    outside = [(0, 5), (0, 64), (0, 127), (15, 0), (15, 77), (15, 126)]
    time = sr.send_map(1, clip(unclipped_short_map(noise, 16), outside), 0)
    time = sr.send_map(2, clip(unclipped_short_map(noise, 16), outside + [(7, 50), (12, 0)]), time)
    sr.send_map(3, clip(unclipped_short_map(noise, 16), outside), time)
    for number in (1, 2, 3):
        lr.send_map(number, noise.long_range_map(10))
    return config, lr, sr


def case_eco_late():
    # The late_step2 timing: short-range lines 22 and 23 of map 1 are taps only of the late line 10
    # and of line 11, whose taps pass the map's end. Map 2 clips line 23 for its own line 10, on time,
    # and line 21 for the last cell of that line. Map 3 follows at once, and its short-range map comes
    # after it, so all its lines are late and read nothing after map 2's clipped samples.
    noise = Noise(1106)
    config = [(model.ADDR_RANGE_STEP, 0x20), (model.ADDR_SR_LINES, 24)] + gain_writes(16, 0x8000, 0x8000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    first = lr.cycle
    short = clip(unclipped_short_map(noise, 24), [(22, 9), (22, 90), (23, 40), (23, 127)])
    sr.send_map(1, short[:23], 0)
    last_line = ShortRangeStream()
    last_line.send_map(1, short[23:], first + 10 * 256 + 40 - 63)
    for beat in last_line.beats:
        beat[2] = 0
    sr.beats += last_line.beats
    lr.send_map(1, noise.long_range_map(16))
    sr.send_map(2, clip(unclipped_short_map(noise, 24), [(23, 60), (21, 127)]), sr.beats[-1][0] + 1)
    lr.idle(3000)
    lr.send_map(2, noise.long_range_map(12))
    third = lr.send_map(3, noise.long_range_map(12))
    sr.send_map(3, unclipped_short_map(noise, 24), third + 12 * 256 + 200)
    return config, lr, sr


def case_eco_65534():
    # One below full scale at every tap position, and long-range cells at full scale: no guard, no flag
    noise = Noise(1107)
    config = [(model.ADDR_SR_LINES, 12)]
    config += coefficient_writes(cubic_coefficients()) + gain_writes(8, 0x6000, 0x7000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    near = [(line, cell) for line in range(2, 11, 2) for cell in range(line, 128, 9)]
    time = sr.send_map(1, clip(unclipped_short_map(noise, 12), near, model.FULL_SCALE - 1), 0)
    sr.send_map(2, clip(unclipped_short_map(noise, 12), near[::2], model.FULL_SCALE - 1), time)
    for number in (1, 2):
        powers = noise.long_range_map(8)
        for line in range(8):
            for cell in range(line * 7, 256, 41):
                powers[line][cell] = model.FULL_SCALE
        lr.send_map(number, powers)
    return config, lr, sr


def case_eco_back_to_back():
    # Five-line maps back to back. A clipped sample in short-range line 1 is met by the first cells of
    # its map, about 1,040 cells before the previous map's last word leaves.
    noise = Noise(1108)
    config = [(model.ADDR_SR_LINES, 8)] + gain_writes(8, 0x8800, 0x5800, slope=200)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = 0
    for number, clipped in enumerate((0, 1, 0, 1, 1, 0), start=1):
        positions = [(1, 3 + 17 * number)] if clipped else []
        time = sr.send_map(number, clip(unclipped_short_map(noise, 8), positions), time)
        lr.send_map(number, noise.long_range_map(5))
    return config, lr, sr


def case_eco_pause():
    # Map 2's only clipped cells are in lines 0 to 3, and pauses of three cycles follow its first
    # clipped cell in line 1 and the seven cells after it, so some pause holds a clipped cell in the
    # gather. Each map starts after the previous flush and pauses within its first 1,040 cells.
    noise = Noise(1109)
    config = [(model.ADDR_SR_LINES, 11)] + gain_writes(8, 0x8000, 0x6000)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = sr.send_map(1, unclipped_short_map(noise, 11), 0)
    time = sr.send_map(2, clip(unclipped_short_map(noise, 11), [(3, 30)]), time)
    sr.send_map(3, unclipped_short_map(noise, 11), time)
    lr.send_map(1, noise.long_range_map(8), pause_after=[(2, 10)], pause_cycles=3)
    lr.idle(1100)
    lr.send_map(2, noise.long_range_map(8), pause_after=[(1, 58 + k) for k in range(8)], pause_cycles=3)
    lr.idle(1100)
    lr.send_map(3, noise.long_range_map(8), pause_after=[(0, 1)], pause_cycles=20)
    return config, lr, sr


def case_eco_core_reset():
    # Map 1 leaves CLIP set. A core reset in map 2, after its clipped cells and after map 1's last
    # word, clears both flags and CLIP, so map 3 after it reads 0 and map 4 reads 1.
    noise = Noise(1110)
    config = [(model.ADDR_SR_LINES, 10), (model.ADDR_GAIN_SHIFT, 15)] + gain_writes(8, 0x4000, 0x3000, slope=100)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    time = sr.send_map(1, clip(unclipped_short_map(noise, 10), [(2, 70)]), 0)
    sr.send_map(2, clip(unclipped_short_map(noise, 10), [(1, 12), (3, 99)]), time)
    lr.send_map(1, noise.long_range_map(5))
    second = lr.send_map(2, noise.long_range_map(8))
    reset = second + 5 * 256 + 100
    lr.hold_reset(reset, 16)
    lr.idle(50)

    # the map DMA is restarted after the reset; only the gain words survive it
    time = sr.send_map(3, unclipped_short_map(noise, 10), reset + 60)
    sr.send_map(4, clip(unclipped_short_map(noise, 10), [(4, 33)]), time)
    lr.send_map(3, noise.long_range_map(6))
    lr.send_map(4, noise.long_range_map(5))
    return config, lr, sr


def case_eco_short_map_clip():
    # Five-line maps with flags 0, 0, 1, 1 and so on, each followed by a short map with the other flag,
    # so a short map's flag that reaches CLIP at either neighbour's last word is seen. The short maps
    # end 256 to 1,046 cycles after the previous map's last cell, across the end of the line delay's
    # flush (1,024), the end of the flush (1,043) and the previous map's last word (1,046).
    noise = Noise(1111)
    config = [(model.ADDR_SR_LINES, 8)] + gain_writes(8, 0x8800, 0x5800, slope=200)
    lr = LongRangeStream()
    sr = ShortRangeStream()
    preamble(lr, noise)
    lr.idle(4)
    plan = [(1, 84), (1, 0), (2, 10), (3, 200), (4, 0), (4, 1), (4, 6), (4, 14), (4, 15), (4, 16),
            (4, 17), (4, 18), (4, 20), (4, 22)]
    number = 0
    time = 0
    for index, (lines, gap) in enumerate(plan):
        flag = index // 2 % 2
        number = (number + 1) % 16
        positions = [(1, (3 + 17 * index) % 128)] if flag else []
        time = sr.send_map(number, clip(unclipped_short_map(noise, 8), positions), time)
        lr.send_map(number, noise.long_range_map(5))
        lr.idle(gap)

        # Short-range line 1 is a tap of every line of a short map
        number = (number + 1) % 16
        positions = [] if flag else [(1, (9 + 13 * index) % 128)]
        time = sr.send_map(number, clip(unclipped_short_map(noise, 8), positions), time)
        lr.send_map(number, noise.long_range_map(lines))
        lr.idle(1100)
    number = (number + 1) % 16
    sr.send_map(number, unclipped_short_map(noise, 8), time)
    lr.send_map(number, noise.long_range_map(5))
    return config, lr, sr


CASE_BUILDERS = {
    "workload": case_workload,
    "maps_short": case_maps_short,
    "flush_gaps": case_flush_gaps,
    "flush_window_low": case_flush_window_low,
    "flush_window_high": case_flush_window_high,
    "straddle": case_straddle,
    "straddle_step1": case_straddle_step1,
    "late": case_late,
    "late_step2": case_late_step2,
    "pairing": case_pairing,
    "pause": case_pause,
    "pause_map_start": case_pause_map_start,
    "pause_deep": case_pause_deep,
    "next_map_fill": case_next_map_fill,
    "core_reset": case_core_reset,
    "config_change": case_config_change,
    "flush_pause_lag": case_flush_pause_lag,
    "short_map_in_flush": case_short_map_in_flush,
    "flush_pause_lags": case_flush_pause_lags,
    "short_maps_in_flush": case_short_maps_in_flush,
    "range_wrap": case_range_wrap,
    "range_wrap_late": case_range_wrap_late,
    "range_wrap_busy": case_range_wrap_busy,
}

# Cases of the clip guard revision. A base case whose words change with the guard runs in that
# revision as an eco_ copy, and every other base case must come out the same in both.
ECO_CASE_BUILDERS = {
    "eco_taps": case_eco_taps,
    "eco_weight0": case_eco_weight0,
    "eco_wrap": case_eco_wrap,
    "eco_straddle": case_eco_straddle,
    "eco_outside": case_eco_outside,
    "eco_late": case_eco_late,
    "eco_65534": case_eco_65534,
    "eco_back_to_back": case_eco_back_to_back,
    "eco_pause": case_eco_pause,
    "eco_core_reset": case_eco_core_reset,
    "eco_flush_window_low": case_flush_window_low,
    "eco_short_map_clip": case_eco_short_map_clip,
}

ALL_BUILDERS = {**CASE_BUILDERS, **ECO_CASE_BUILDERS}

# Cases written with runs of equal long-range cycles, and of output words on consecutive edges, merged
COMPACT_CASES = {"range_wrap", "range_wrap_late", "range_wrap_busy"}


def case_revision(name):
    return 2 if name in ECO_CASE_BUILDERS else 1


# Files

def build(name):
    config, lr, sr = ALL_BUILDERS[name]()
    instance = model.Model(config, lr.words, sr.words(), block_doppler_refs(), case_revision(name))
    words, status = instance.run()
    last_edge = max([word[0] for word in words], default=lr.cycle)
    lr_words = lr.words + [0] * max(0, last_edge + 1 - lr.cycle)
    return config, lr_words, sr.words(), words, status, instance


def revision_neutral(name):
    """A base case that the clip guard leaves unchanged: the same words and STATUS, CLIP never set."""
    config, lr, sr = CASE_BUILDERS[name]()
    base = model.run_case(config, lr.words, sr.words(), block_doppler_refs(), 1)
    guarded = model.Model(config, lr.words, sr.words(), block_doppler_refs(), 2)
    return guarded.run() == base and not any(guarded.clip_after.values())


def runs(lines, step):
    """Merges each run of lines that differ by `step` from the one before into its first line, with
    the number of lines that follow it in bits 95:64."""
    merged = []
    for line in lines:
        if merged and merged[-1][1] < 0xFFFF and line == merged[-1][0] + step * (merged[-1][1] + 1):
            merged[-1][1] += 1
        else:
            merged.append([line, 0])
    return [repeat << 64 | line for line, repeat in merged]


def write_case(name, folder):
    config, lr_words, sr_words, words, status, instance = build(name)
    clip_after = instance.clip_after
    compact = name in COMPACT_CASES
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "config.hex"), "w") as handle:
        for address, data in config:
            handle.write(f"{address << 32 | data:012x}\n")
    with open(os.path.join(path, "lr.hex"), "w") as handle:
        for word in (runs(lr_words, 0) if compact else lr_words):
            handle.write(f"{word:07x}\n")
    with open(os.path.join(path, "sr.hex"), "w") as handle:
        for word in sr_words:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(path, "out.hex"), "w") as handle:
        # bit 34 of a map's last word: CLIP once that word has left; bit 35: data (and for a map's
        # last word CLIP) not specified
        lines = []
        for edge, user, last, data, _ in words:
            clip_bit = (clip_after.get(edge) or 0) if user else 0
            free = 1 if edge in instance.unspecified else 0
            lines.append((edge - model.LATENCY) << 36 | free << 35 | clip_bit << 34 | user << 33 | last << 32 | data)
        for line in (runs(lines, 1 << 36) if compact else lines):
            handle.write(f"{line:015x}\n")
    with open(os.path.join(path, "status.hex"), "w") as handle:
        handle.write(f"{status:08x}\n")
    size = sum(os.path.getsize(os.path.join(path, file)) for file in os.listdir(path))
    if size > CASE_LIMIT_BYTES:
        raise model.CaseError(f"case {name} takes {size} bytes")
    return len(lr_words), len(sr_words), len(words), status, size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--out", default=CASES, help="folder to write the cases into")
    parser.add_argument("--revision", type=int, choices=model.REVISIONS,
                        help="only the cases of this revision (1 base, 2 clip guard; default both)")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    names = arguments.names or [name for name in ALL_BUILDERS
                                if arguments.revision in (None, case_revision(name))]
    unknown = [name for name in names if name not in ALL_BUILDERS]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")

    if arguments.check:
        scratch = tempfile.mkdtemp(prefix="rmf_cases_")
        try:
            for name in names:
                write_case(name, scratch)
            failed = compare(scratch, names)
            if not arguments.names and arguments.revision is None and os.path.isdir(CASES):
                for stale in sorted(set(os.listdir(CASES)) - set(names)):
                    print(f"{stale}: in {CASES} but not written by the generator")
                    failed += 1
            for name in names:
                copied = "eco_" + name in ECO_CASE_BUILDERS
                if case_revision(name) == 1 and not copied and not revision_neutral(name):
                    print(f"{name}: changes with the clip guard but has no eco_{name} copy")
                    failed += 1
        finally:
            shutil.rmtree(scratch)
        print(f"{len(names) - failed} passed, {failed} failed")
        return 1 if failed else 0

    for name in names:
        cycles, beats, count, status, size = write_case(name, arguments.out)
        print(f"{name}: revision {case_revision(name)}, {cycles} cycles, {beats} beats, {count} words, "
              f"STATUS {status:x}, {size} bytes")
    return 0


def compare(scratch, names):
    failed = 0
    files = ("config.hex", "lr.hex", "sr.hex", "out.hex", "status.hex")
    for name in names:
        expected = os.path.join(CASES, name)
        if not os.path.isdir(expected):
            print(f"{name}: missing from {CASES}")
            failed += 1
            continue
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(scratch, name), expected, files,
                                                   shallow=False)
        if mismatch or errors:
            print(f"{name}: differs in {' '.join(mismatch + errors)}")
            failed += 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
