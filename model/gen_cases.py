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
        by pause_cycles idle cycles. last_faults / user_faults: cells whose marker is flipped."""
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
                    self.idle(pause_cycles)
        return start

    def hold_reset(self, start, cycles):
        while len(self.words) < start + cycles:
            self.words.append(0)
        for edge in range(start, start + cycles):
            self.words[edge] |= 1 << 24


class ShortRangeStream:
    def __init__(self):
        self.beats = []

    def send_map(self, number, lines, earliest, spacing=1, line_gap=0):
        """Beats of one short-range map, the first offered at `earliest`, then every `spacing` cycles."""
        time = earliest
        for line, cells in enumerate(lines):
            for beat in range(model.SR_BEATS):
                data = cells[2 * beat] | cells[2 * beat + 1] << 16
                user = 1 if line == 0 and beat == 0 else 0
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
    "next_map_fill": case_next_map_fill,
    "core_reset": case_core_reset,
    "config_change": case_config_change,
}


# Files

def build(name):
    config, lr, sr = CASE_BUILDERS[name]()
    words, status = model.run_case(config, lr.words, sr.words(), block_doppler_refs())
    last_edge = max([word[0] for word in words], default=lr.cycle)
    lr_words = lr.words + [0] * max(0, last_edge + 1 - lr.cycle)
    return config, lr_words, sr.words(), words, status


def write_case(name, folder):
    config, lr_words, sr_words, words, status = build(name)
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "config.hex"), "w") as handle:
        for address, data in config:
            handle.write(f"{address << 32 | data:012x}\n")
    with open(os.path.join(path, "lr.hex"), "w") as handle:
        for word in lr_words:
            handle.write(f"{word:07x}\n")
    with open(os.path.join(path, "sr.hex"), "w") as handle:
        for word in sr_words:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(path, "out.hex"), "w") as handle:
        for edge, user, last, data, _ in words:
            handle.write(f"{(edge - model.LATENCY) << 36 | user << 33 | last << 32 | data:015x}\n")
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
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASE_BUILDERS)

    if arguments.check:
        scratch = tempfile.mkdtemp(prefix="rmf_cases_")
        try:
            for name in names:
                write_case(name, scratch)
            failed = compare(scratch, names)
            if not arguments.names and os.path.isdir(CASES):
                for stale in sorted(set(os.listdir(CASES)) - set(names)):
                    print(f"{stale}: in {CASES} but not written by the generator")
                    failed += 1
        finally:
            shutil.rmtree(scratch)
        print(f"{len(names) - failed} passed, {failed} failed")
        return 1 if failed else 0

    for name in names:
        cycles, beats, count, status, size = write_case(name, arguments.out)
        print(f"{name}: {cycles} cycles, {beats} beats, {count} words, STATUS {status:x}, {size} bytes")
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
