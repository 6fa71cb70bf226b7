"""Reference model of the range-Doppler map fuser, bit-exact at the ports."""

import copy
import math

LATENCY = 1046
CELLS_PER_LINE = 256
# A word takes this many pipeline steps, each on an advance, and then runs through the last
# stages of the output path on its own, so a pause does not hold the oldest words
STEPPED_STAGES = 1043
# The flush after a map's last cell, whose last step moves that cell's word out
FLUSH_STEPS = STEPPED_STAGES
# A CUT leaves the line delay when the cell four lines below it has entered, and the steps
# after that are the same for every word
LOOK_AHEAD = 4 * CELLS_PER_LINE
RANGE_WRAP = 1 << 17
SR_CELLS = 128
SR_BEATS = 64
RING_LINES = 16
MAX_MAP_LINES = 512

# Fill timing bounds and the margins a case must keep from them
FILL_PIPELINE = 8
LATE_MARGIN = 32
RESET_MARGIN = 8

# Base revision and the clip guard revision
REVISIONS = (1, 2)
ID_VALUES = {1: 0x524D4601, 2: 0x524D4602}
ID_VALUE = ID_VALUES[1]
FULL_SCALE = 0xFFFF

ADDR_ID = 0x0000
ADDR_STATUS = 0x0004
ADDR_PARAMS = 0x0008
ADDR_RANGE_START = 0x0010
ADDR_RANGE_STEP = 0x0014
ADDR_DOPPLER_START = 0x0018
ADDR_DOPPLER_STEP = 0x001C
ADDR_SR_LINES = 0x0020
ADDR_CFAR_RANK = 0x0024
ADDR_CFAR_SCALE = 0x0028
ADDR_GAIN_SHIFT = 0x002C
ADDR_COEF = 0x0100
ADDR_GAIN = 0x1000

STATUS_LATE = 1
STATUS_PAUSE = 2
STATUS_LR_FORMAT = 4
STATUS_SR_FORMAT = 8
STATUS_CLIP = 16

# A map end that software reads CLIP after stays this far from the next map end and from a core reset
CLIP_READ_MARGIN = 100

PER_MAP_FIELDS = {
    ADDR_RANGE_START: ("range_start", 0xFFFF),
    ADDR_RANGE_STEP: ("range_step", 0x3F),
    ADDR_DOPPLER_START: ("doppler_start", 0x7FF),
    ADDR_DOPPLER_STEP: ("doppler_step", 0x1F),
    ADDR_SR_LINES: ("sr_lines", 0x7FF),
    ADDR_CFAR_RANK: ("cfar_rank", 0x1F),
    ADDR_CFAR_SCALE: ("cfar_scale", 0xFFF),
    ADDR_GAIN_SHIFT: ("gain_shift", 0x1F),
}


class CaseError(Exception):
    """The stimulus lies too close to a timing boundary the model cannot decide."""


def reference_count(doppler_refs):
    return 6 + 2 * doppler_refs


def reset_coefficients():
    coefficients = [0] * 64
    for phase in range(16):
        coefficients[4 * phase + 1] = (16 - phase) * 1024
        coefficients[4 * phase + 2] = phase * 1024
    return coefficients


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {REVISIONS}")
    return revision


class Registers:
    def __init__(self, doppler_refs=6, revision=1):
        if not 3 <= doppler_refs <= 8:
            raise ValueError("DOPPLER_REFS must be 3 to 8")
        self.doppler_refs = doppler_refs
        self.revision = check_revision(revision)
        self.gain = [None] * MAX_MAP_LINES
        self.core_reset()

    def core_reset(self):
        # the gain table is a memory and keeps its contents
        self.range_start = 0x0010
        self.range_step = 0x10
        self.doppler_start = 0x000
        self.doppler_step = 0x08
        self.sr_lines = 512
        self.cfar_rank = (3 * reference_count(self.doppler_refs)) // 4
        self.cfar_scale = 0x300
        self.gain_shift = 16
        self.coefficients = reset_coefficients()
        self.status = 0
        self.clip = 0

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address in PER_MAP_FIELDS:
            name, mask = PER_MAP_FIELDS[address]
            setattr(self, name, data & mask)
        elif address == ADDR_STATUS:
            self.status &= ~data & 0xF
        elif ADDR_COEF <= address < ADDR_COEF + 32 * 4:
            index = (address - ADDR_COEF) // 4
            self.coefficients[2 * index] = signed16(data)
            self.coefficients[2 * index + 1] = signed16(data >> 16)
        elif ADDR_GAIN <= address < ADDR_GAIN + MAX_MAP_LINES * 4:
            self.gain[(address - ADDR_GAIN) // 4] = data

    def read(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return ID_VALUES[self.revision]
        if address == ADDR_STATUS:
            # CLIP is read-only, so a write of ones leaves it alone
            return self.status | (self.clip << 4 if self.revision == 2 else 0)
        if address == ADDR_PARAMS:
            return self.doppler_refs
        if address in PER_MAP_FIELDS:
            return getattr(self, PER_MAP_FIELDS[address][0])
        if ADDR_COEF <= address < ADDR_COEF + 32 * 4:
            index = (address - ADDR_COEF) // 4
            low = self.coefficients[2 * index] & 0xFFFF
            high = self.coefficients[2 * index + 1] & 0xFFFF
            return low | high << 16
        if ADDR_GAIN <= address < ADDR_GAIN + MAX_MAP_LINES * 4:
            word = self.gain[(address - ADDR_GAIN) // 4]
            return 0 if word is None else word
        return 0

    def map_config(self):
        return MapConfig(self)


class MapConfig:
    """Per-map registers as sampled at a map's first cell, with the line-rate tables."""

    def __init__(self, registers):
        for name, _ in PER_MAP_FIELDS.values():
            setattr(self, name, getattr(registers, name))
        self.doppler_refs = registers.doppler_refs
        self.coefficients = list(registers.coefficients)
        self.gain = list(registers.gain)


# Positions and taps

def range_position(config, line):
    position = (config.range_start + line * config.range_step) % RANGE_WRAP
    return position >> 4, position & 15


def doppler_position(config, cell):
    position = (config.doppler_start + cell * config.doppler_step) % 2048
    return position >> 4, position & 15


def taps_inside(config, tap_line):
    return tap_line >= 1 and tap_line + 2 < config.sr_lines


def tap_lines(tap_line):
    return [tap_line - 1 + k for k in range(4)]


# Resampler, combiner

def resample(coefficients, phase, weight, samples):
    """samples[c][k]: c = 0 for cell j, 1 for cell j + 1; k = 0..3 for lines t - 1..t + 2."""
    sums = []
    for column in samples:
        sums.append(sum(coefficients[4 * phase + k] * column[k] for k in range(4)))
    y = sums[0] * (16 - weight) + sums[1] * weight
    return clamp((y + (1 << 17)) >> 18, 0, 65535)


def combine(power, gain_word, shift, short=None):
    gain_long = gain_word & 0xFFFF
    gain_short = gain_word >> 16 & 0xFFFF
    acc = power * gain_long
    if short is not None:
        acc += short * gain_short
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return min((acc + rounding) >> shift, 65535)


def cell_samples(config, cell, short_lines):
    """The eight short-range samples of a cell: [column j, column j + 1], each taps t - 1 to t + 2."""
    j, _ = doppler_position(config, cell)
    j1 = (j + 1) % SR_CELLS
    return [[short_lines[k][j] for k in range(4)],
            [short_lines[k][j1] for k in range(4)]]


def clipped(samples):
    return any(value == FULL_SCALE for column in samples for value in column)


def fuse_line(config, line, powers, short_lines, revision=1):
    """Fuse one long-range line. short_lines is None or the four tap lines (128 cells each).
    Returns the fused powers and, for each cell, whether the clip guard dropped its short-range term."""
    gain_word = config.gain[line % MAX_MAP_LINES]
    if gain_word is None:
        raise CaseError(f"gain word {line % MAX_MAP_LINES} is used but never written")
    _, phase = range_position(config, line)
    fused = []
    guarded = []
    for cell, power in enumerate(powers):
        if power is None:
            fused.append(None)
            guarded.append(False)
            continue
        short = None
        dropped = False
        if short_lines is not None:
            _, weight = doppler_position(config, cell)
            samples = cell_samples(config, cell, short_lines)
            dropped = revision == 2 and clipped(samples)
            if not dropped:
                short = resample(config.coefficients, phase, weight, samples)
        fused.append(combine(power, gain_word, config.gain_shift, short))
        guarded.append(dropped)
    return fused, guarded


# CFAR

def range_reference_lines(cut_line, lines):
    """Lines that stand in for the six range references of CUT line cut_line in a map of `lines` lines."""
    offsets = (-4, -3, -2, 2, 3, 4)
    inside = [cut_line + o for o in offsets if 0 <= cut_line + o < lines]
    chosen = []
    for offset in offsets:
        reference = cut_line + offset
        mirror = cut_line - offset
        if 0 <= reference < lines:
            chosen.append(reference)
        elif 0 <= mirror < lines:
            chosen.append(mirror)
        elif not inside:
            chosen.append(cut_line)
        elif reference < 0:
            chosen.append(min(inside))
        else:
            chosen.append(max(inside))
    return chosen


def cfar_word(fused, cut_line, cell, lines, doppler_refs, rank, scale):
    cut = fused[cut_line][cell]
    references = [fused[x][cell] for x in range_reference_lines(cut_line, lines)]
    for m in range(2, doppler_refs + 2):
        references.append(fused[cut_line][(cell - m) % CELLS_PER_LINE])
        references.append(fused[cut_line][(cell + m) % CELLS_PER_LINE])
    if any(value is None for value in references) or cut is None:
        raise CaseError(f"CFAR of line {cut_line} cell {cell} needs a cell that never arrived")
    references.sort()
    k = clamp(rank, 1, len(references))
    threshold = (references[k - 1] * scale + 128) >> 8
    margin = clamp(cut - threshold, -16384, 16383)
    detect = 1 if cut > threshold else 0
    return detect << 31 | (margin & 0x7FFF) << 16 | cut


# Stream records

class LongRangeLine:
    def __init__(self, line):
        self.line = line
        self.edges = []
        self.powers = []
        self.late = False
        self.use_short = False
        self.partner = None


class LongRangeMap:
    def __init__(self, number, first_edge, config, serial):
        self.number = number
        self.first_edge = first_edge
        self.config = config
        self.serial = serial
        self.lines = []
        self.complete = False
        self.last_edge = None
        # advance index of each cell, then of each step of the map's own flush
        self.positions = []
        self.cells = None


def decode_lr(word):
    return {
        "reset": word >> 24 & 1,
        "valid": word >> 23 & 1,
        "tid": word >> 19 & 15,
        "user": word >> 17 & 1,
        "last": word >> 16 & 1,
        "data": word & 0xFFFF,
    }


def decode_sr(word):
    return {
        "earliest": word >> 40 & 0xFFFFFF,
        "tid": word >> 34 & 15,
        "user": word >> 33 & 1,
        "last": word >> 32 & 1,
        "data": word & 0xFFFFFFFF,
    }


def reset_intervals(lr_words):
    """(first low cycle, first cycle after the logic surely runs again) for every core reset."""
    intervals = []
    start = None
    for edge, word in enumerate(lr_words):
        low = word >> 24 & 1
        if low and start is None:
            start = edge
        if not low and start is not None:
            # The port rises before this edge and the synchronizer releases two edges later.
            intervals.append((start, edge + 2))
            start = None
    if start is not None:
        raise CaseError("the case ends inside a core reset")
    return intervals


class Model:
    """Runs one vector case: register writes, long-range cycles and short-range beats."""

    def __init__(self, config_writes, lr_words, sr_words, doppler_refs=6, revision=1):
        self.doppler_refs = doppler_refs
        self.revision = check_revision(revision)
        self.registers = Registers(doppler_refs, revision)
        for address, data in config_writes:
            self.registers.write(address, data)
        self.configured = copy.deepcopy(self.registers)
        self.reset_registers = Registers(doppler_refs, revision)
        self.lr_words = list(lr_words)
        self.sr_beats = [decode_sr(word) for word in sr_words]
        self.resets = reset_intervals(self.lr_words)
        self.events = []
        self.maps = []
        self.advances = []
        self.unspecified = set()
        self.clip_after = {}

    # Long-range side

    def in_reset(self, edge):
        return any(start <= edge < end for start, end in self.resets)

    def check_reset_margin(self, edge, what):
        for start, end in self.resets:
            if start - RESET_MARGIN <= edge < end + RESET_MARGIN:
                raise CaseError(f"{what} at edge {edge} is too close to the core reset at {start}")

    def parse_long_range(self):
        registers = self.registers
        dropping = True
        current = None
        cell = 0
        serial = 0
        edge = 0
        total = len(self.lr_words)
        reset_starts = {start for start, _ in self.resets}

        # A flush steps the pipeline at every edge up to flush_end, whether or not a cell is taken,
        # so a paused cycle of a map that started during it enters as an empty slot
        flush_end = -1
        flushing = []
        while edge < total or edge <= flush_end:
            word = decode_lr(self.lr_words[edge]) if edge < total else decode_lr(0)
            if edge in reset_starts:
                # configuration, status and pipeline are cleared
                registers.core_reset()
                dropping = True
                current = None
                flush_end = -1
                flushing = []
                self.events.append((edge, "reset", None))
            if self.in_reset(edge):
                edge += 1
                continue

            taken = word["valid"] and not dropping
            if taken or edge <= flush_end:
                for lr_map in flushing:
                    lr_map.positions.append(len(self.advances))
                flushing = [lr_map for lr_map in flushing
                            if len(lr_map.positions) < lr_map.cells + FLUSH_STEPS]
                self.advances.append(edge)

            if not word["valid"]:
                if current is not None:
                    self.events.append((edge, STATUS_PAUSE, None))
                edge += 1
                continue

            if dropping:
                if word["user"]:
                    self.check_reset_margin(edge, "lr_tuser after a core reset")
                    dropping = False
                edge += 1
                continue

            if current is None:
                current = LongRangeMap(word["tid"], edge, registers.map_config(), serial)
                serial += 1
                self.maps.append(current)
                self.events.append((edge, "map_start", current))
                cell = 0
            if cell == 0:
                line = LongRangeLine(len(current.lines))
                current.lines.append(line)
                self.events.append((edge, "line_start", (current, line)))
                if line.line == MAX_MAP_LINES:
                    self.events.append((edge, STATUS_LR_FORMAT, None))
            line = current.lines[-1]
            line.edges.append(edge)
            line.powers.append(word["data"])
            current.positions.append(len(self.advances) - 1)

            last_cell = cell == CELLS_PER_LINE - 1
            if word["last"] != last_cell:
                self.events.append((edge, STATUS_LR_FORMAT, None))
            if word["user"] and not last_cell:
                self.events.append((edge, STATUS_LR_FORMAT, None))
            if word["user"] and last_cell:
                if len(current.lines) < 5:
                    self.events.append((edge, STATUS_LR_FORMAT, None))
                current.complete = True
                current.last_edge = edge
                current.cells = len(current.positions)
                self.events.append((edge, "map_end", current))
                flushing.append(current)
                flush_end = max(flush_end, edge + FLUSH_STEPS)
                current = None
            cell = (cell + 1) % CELLS_PER_LINE
            edge += 1
        self.end_edge = edge

    def output_edge(self, lr_map, cell_index):
        """Edge of a cell's word: the cell four lines below it (or the flush step in its place) has
        entered, then the remaining steps and the last stages of the output path."""
        position = cell_index + LOOK_AHEAD
        if position >= len(lr_map.positions):
            return None
        index = lr_map.positions[position] + STEPPED_STAGES - LOOK_AHEAD
        if index >= len(self.advances):
            return None
        return self.advances[index] + LATENCY - STEPPED_STAGES

    # Short-range side

    def simulate_fill(self, slow):
        """One bound of the fill timing: slow=False takes a beat a cycle as soon as it may and sees
        long-range events at once, slow=True takes one beat every two cycles and sees events and
        completes lines FILL_PIPELINE cycles late."""
        delay = FILL_PIPELINE if slow else 0
        schedule = {}
        for edge, kind, payload in self.events:
            if kind in ("map_start", "map_end", "line_start"):
                schedule.setdefault(edge + delay, []).append((kind, payload, edge))
        reset_at = {}
        for start, end in self.resets:
            reset_at[start] = end

        result = {"line_done": {}, "overwritten": {}, "decisions": {}, "events": [],
                  "maps": [], "taken": []}
        state = self.fill_reset_state()
        beats = self.sr_beats
        index = 0
        previous_take = -1
        ready = 0
        reset_end = -1
        last_edge = self.end_edge + 2 * len(beats) + 4096
        for edge in range(last_edge):
            if edge in reset_at:
                reset_end = reset_at[edge]
                state = self.fill_reset_state()
                ready = 0
            for kind, payload, real_edge in schedule.get(edge, []):
                if edge < reset_end:
                    continue
                self.fill_lr_event(state, kind, payload, real_edge, slow, result)
            if edge < reset_end or index >= len(beats):
                continue
            beat = beats[index]
            if edge < beat["earliest"] or edge <= previous_take:
                continue
            action = self.fill_action(state, beat, self.live_registers(edge), slow)
            if action == "wait":
                ready = 0
                continue
            ready += 1
            if ready < (2 if slow else 1):
                continue
            ready = 0
            self.fill_take(state, beat, edge, delay, self.live_registers(edge), result)
            result["taken"].append(edge)
            previous_take = edge
            index += 1
        result["untaken"] = len(beats) - index
        return result

    def fill_reset_state(self):
        return {"dropping": True, "number": None, "lr_active": False, "lr_map": None,
                "line": None, "sr_map": None, "sr_beat": 0, "sr_line": 0, "positions": {},
                "next_position": 0, "by_number": {}, "serial": 0, "seen_lr": False,
                "line_position": None}

    def fill_lr_event(self, state, kind, payload, real_edge, slow, result):
        if kind == "map_start":
            state["lr_active"] = True
            state["lr_map"] = payload
            state["number"] = payload.number
            state["seen_lr"] = True
            state["line"] = None
        elif kind == "map_end":
            state["lr_active"] = False
            state["number"] = (payload.number + 1) % 16
            state["line"] = None
        elif kind == "line_start":
            lr_map, line = payload
            config = lr_map.config
            tap_line, _ = range_position(config, line.line)
            inside = taps_inside(config, tap_line)
            late = False
            done = None
            partner = state["by_number"].get(lr_map.number)
            if inside:
                # After the range position wraps, a tap line may already have left the ring
                done = 0
                lost = False
                for tap in tap_lines(tap_line):
                    finished = None if partner is None else partner["done"].get(tap)
                    done = math.inf if finished is None else max(done, finished)
                    if finished is not None and partner["position"][tap] in partner["lost"]:
                        lost = True
                late = done > real_edge or lost
            result["decisions"][(lr_map.serial, line.line)] = (inside, late, partner, len(result["maps"]))

            # The taps move back at a range wrap, so the line before it also holds the next line's taps
            ahead = None
            position = (config.range_start + line.line * config.range_step) % RANGE_WRAP
            if position + config.range_step >= RANGE_WRAP:
                ahead, _ = range_position(config, line.line + 1)
            state["line"] = {"tap": tap_line, "late": late, "inside": inside, "config": config,
                             "partner": partner, "ahead": ahead}
            if late:
                result["events"].append((real_edge, STATUS_LATE))

    def fill_action(self, state, beat, live, slow):
        """'drop', 'fill' or 'wait' for the beat at the head of the stream."""
        if beat["user"]:
            number = beat["tid"]
        elif state["dropping"] or state["sr_map"] is None:
            return "drop"
        else:
            number = state["sr_map"]["number"]
        reference = state["number"]
        if reference is None:
            return "fill"
        relation = (number - reference) % 16
        if relation >= 8:
            return "drop"
        if relation >= 2:
            return "wait"
        line = 0 if beat["user"] else state["sr_line"]
        if line >= live.sr_lines:
            return "drop"
        position = None if beat["user"] or state["sr_beat"] == 0 else state["line_position"]
        if not self.fill_may_write(state, slow, live, position):
            return "wait"
        return "fill"

    def fill_may_write(self, state, slow, live, position=None):
        if position is None:
            position = state["next_position"]
        victim = state["positions"].get(position - RING_LINES)
        if victim is not None and self.protected(state, victim, slow, live):
            return False
        line = state["line"]
        if slow and state["lr_active"] and line is not None and not line["late"]:
            partner = line["partner"]
            if partner is not None and 0 in partner["position"]:
                base = partner["position"][0]
                for tap in tap_lines(line["tap"]):
                    if (base + tap) % RING_LINES == position % RING_LINES:
                        return False
        return True

    def protected(self, state, victim, slow, live):
        sr_map, index = victim
        reference = state["number"]
        if reference is None:
            return True
        if state["by_number"].get(sr_map["number"]) is not sr_map:
            return False
        relation = (sr_map["number"] - reference) % 16
        if relation >= 2:
            return False
        line = state["line"]
        if relation == 0 and state["lr_active"]:
            if line is None:
                return True
            if line["ahead"] is not None and index >= line["ahead"] - 1:
                return True
            if line["late"]:
                return False
            if not slow and line["tap"] + 2 >= line["config"].sr_lines:
                return False
            return index >= line["tap"] - 1
        first = 0 if slow else max(0, (live.range_start >> 4) - 1)
        return index >= first

    def fill_take(self, state, beat, edge, delay, live, result):
        if beat["user"]:
            if state["sr_map"] is not None and state["sr_beat"] != 0:
                result["events"].append((edge, STATUS_SR_FORMAT))
            self.check_reset_margin(edge, "sr_tuser")
            sr_map = {"number": beat["tid"], "serial": state["serial"], "done": {}, "position": {},
                      "lost": set(), "lost_at": {}, "data": {}}
            state["serial"] += 1
            state["sr_map"] = sr_map
            state["sr_beat"] = 0
            state["sr_line"] = 0
            state["dropping"] = False
            if state["number"] is None and not state["seen_lr"]:
                state["number"] = beat["tid"]
            result["maps"].append(sr_map)
        elif state["dropping"] or state["sr_map"] is None:
            return
        sr_map = state["sr_map"]
        if beat["last"] != (state["sr_beat"] == SR_BEATS - 1):
            result["events"].append((edge, STATUS_SR_FORMAT))
        relation = 0 if state["number"] is None else (sr_map["number"] - state["number"]) % 16
        line = state["sr_line"]
        keep = relation < 2 and line < live.sr_lines
        if keep:
            if state["sr_beat"] == 0:
                if state["by_number"].get(sr_map["number"]) is not sr_map:
                    state["by_number"][sr_map["number"]] = sr_map
                position = state["next_position"]
                state["next_position"] += 1
                victim = state["positions"].get(position - RING_LINES)
                if victim is not None:
                    victim[0]["lost"].add(position - RING_LINES)
                    victim[0]["lost_at"][victim[1]] = edge
                    result["overwritten"][(victim[0]["serial"], victim[1])] = edge
                state["positions"][position] = (sr_map, line)
                state["line_position"] = position
                sr_map["position"][line] = position
                sr_map["data"][line] = [None] * SR_CELLS
            if line in sr_map["data"]:
                cells = sr_map["data"][line]
                cells[2 * state["sr_beat"]] = beat["data"] & 0xFFFF
                cells[2 * state["sr_beat"] + 1] = beat["data"] >> 16
                if state["sr_beat"] == SR_BEATS - 1:
                    sr_map["done"][line] = edge + delay
                    result["line_done"][(sr_map["serial"], line)] = edge + delay
        state["sr_beat"] += 1
        if state["sr_beat"] == SR_BEATS:
            state["sr_beat"] = 0
            state["sr_line"] += 1

    def live_registers(self, edge):
        registers = self.configured
        for start, end in self.resets:
            if edge >= start:
                registers = self.reset_registers
        return registers

    # Whole run

    def run(self):
        self.parse_long_range()

        fast = self.simulate_fill(False)
        slow = self.simulate_fill(True)
        self.fill_maps = slow["maps"]
        self.decide_lateness(fast, slow)

        words = self.fuse_and_test()
        status = self.final_status(fast, slow)
        if self.revision == 2:
            status |= self.clip_timeline(words) << 4
        return words, status

    def decide_lateness(self, fast, slow):
        for lr_map in self.maps:
            for line in lr_map.lines:
                key = (lr_map.serial, line.line)
                if key not in fast["decisions"] or key not in slow["decisions"]:
                    # started just before a core reset, so none of its words can leave
                    line.unknown = True
                    continue
                inside, late_fast, partner_fast, _ = fast["decisions"][key]
                _, late_slow, partner_slow, _ = slow["decisions"][key]
                edge = line.edges[0]
                if not inside:
                    line.late = False
                    line.use_short = False
                    continue
                done_fast, lost_fast = self.taps_done(fast, lr_map, line)
                done_slow, lost_slow = self.taps_done(slow, lr_map, line)
                kept = min(lost_fast, lost_slow) >= edge + LATE_MARGIN
                lost = max(lost_fast, lost_slow) + LATE_MARGIN <= edge
                if done_slow + LATE_MARGIN <= edge and kept:
                    late = False
                elif done_fast >= edge + LATE_MARGIN or lost:
                    late = True
                else:
                    raise CaseError(f"long-range map {lr_map.number} line {line.line} at edge {edge}: "
                                    f"tap lines done between {done_fast} and {done_slow}, "
                                    f"first overwritten between {lost_fast} and {lost_slow}")
                if late_fast != late or late_slow != late:
                    raise CaseError(f"fill bounds disagree on long-range line {line.line}")
                if not late and partner_fast["serial"] != partner_slow["serial"]:
                    raise CaseError("fill bounds pair different short-range maps")
                line.late = late
                line.use_short = not late
                line.done_bounds = (done_fast, done_slow)
                line.partner = partner_slow

    def taps_done(self, bound, lr_map, line):
        """When the line's tap lines were complete in one fill bound, however late that was, and when
        the first of them was overwritten in the ring."""
        _, _, partner, known = bound["decisions"][(lr_map.serial, line.line)]
        if partner is None:
            # the partner may still start after this line's first cell
            later = [sr_map for sr_map in bound["maps"][known:] if sr_map["number"] == lr_map.number]
            partner = later[0] if later else None
        if partner is None:
            return math.inf, math.inf
        tap_line, _ = range_position(lr_map.config, line.line)
        taps = tap_lines(tap_line)
        done = max(partner["done"].get(tap, math.inf) for tap in taps)
        lost = min(partner["lost_at"].get(tap, math.inf) for tap in taps)
        return done, lost

    def fuse_and_test(self):
        words = []
        reset_starts = [start for start, _ in self.resets]
        for lr_map in self.maps:
            config = lr_map.config
            fused = []
            for line in lr_map.lines:
                if getattr(line, "unknown", False):
                    fused.append([None] * CELLS_PER_LINE)
                    continue
                powers = line.powers + [None] * (CELLS_PER_LINE - len(line.powers))
                short_lines = None
                if line.use_short:
                    tap_line, _ = range_position(config, line.line)
                    short_lines = [line.partner["data"][tap] for tap in tap_lines(tap_line)]
                line_fused, guarded = fuse_line(config, line.line, powers, short_lines, self.revision)
                fused.append(line_fused)
                line.guarded = guarded
                if any(guarded):
                    lr_map.clipped = True
            count = len(lr_map.lines) if lr_map.complete else len(lr_map.lines) + 64
            fused += [[None] * CELLS_PER_LINE] * (count - len(fused))
            # A map shorter than five lines may lose its words, and their data is not specified
            short = lr_map.complete and len(lr_map.lines) < 5
            for line in lr_map.lines:
                for cell, edge in enumerate(line.edges):
                    out_edge = self.output_edge(lr_map, CELLS_PER_LINE * line.line + cell)
                    if out_edge is None:
                        continue
                    if any(edge < start <= out_edge for start in reset_starts):
                        continue
                    if short:
                        data = 0
                        self.unspecified.add(out_edge)
                    else:
                        data = cfar_word(fused, line.line, cell, count, self.doppler_refs,
                                         config.cfar_rank, config.cfar_scale)
                    last = 1 if cell == CELLS_PER_LINE - 1 else 0
                    user = 1 if lr_map.complete and last and line.line == len(lr_map.lines) - 1 else 0
                    words.append((out_edge, user, last, data, edge))
                    if user:
                        # CLIP after a map shorter than five lines is not specified
                        clipped = 1 if getattr(lr_map, "clipped", False) else 0
                        self.clip_after[out_edge] = None if short else clipped
        words.sort()
        return words

    def final_status(self, fast, slow):
        last_reset = max([start for start, _ in self.resets], default=-1)
        status = 0
        events = [(edge, kind) for edge, kind, _ in self.events if isinstance(kind, int)]
        for bound in (fast, slow):
            for edge, kind in bound["events"]:
                self.check_status_margin(edge)
        for edge, kind in events + slow["events"]:
            if edge > last_reset:
                status |= kind
        fast_status = 0
        for edge, kind in events + fast["events"]:
            if edge > last_reset:
                fast_status |= kind
        if fast_status != status:
            raise CaseError("fill bounds disagree on STATUS")
        return status

    def clip_timeline(self, words):
        """CLIP after the run. A map's last word copies its flag into CLIP and a core reset clears it,
        and every map end keeps CLIP_READ_MARGIN clear for the read that follows it. After a map shorter
        than five lines CLIP is not specified (None), so no read may reach past that map's end."""
        events = [(edge, "map_end") for edge, user, _, _, _ in words if user]
        events += [(start, "reset") for start, _ in self.resets]
        events.sort()
        values = [self.clip_after[edge] if kind == "map_end" else 0 for edge, kind in events]
        for index in range(len(events) - 1):
            (edge, kind), (next_edge, _) = events[index], events[index + 1]
            close = next_edge < edge + CLIP_READ_MARGIN
            known = values[index] is not None
            if kind == "map_end" and known and close and values[index] != values[index + 1]:
                raise CaseError(f"map end at edge {edge} leaves no time to read CLIP before edge {next_edge}")
        if values and values[-1] is None:
            raise CaseError("the case ends on a map shorter than five lines, after which CLIP is not specified")
        return values[-1] if values else 0

    def check_status_margin(self, edge):
        for start, end in self.resets:
            if start - RESET_MARGIN <= edge < end + RESET_MARGIN:
                raise CaseError(f"status event at edge {edge} is too close to the core reset at {start}")


def run_case(config_writes, lr_words, sr_words, doppler_refs=6, revision=1):
    """Expected output words (edge, out_tuser, out_tlast, out_tdata, sampling edge) and STATUS."""
    return Model(config_writes, lr_words, sr_words, doppler_refs, revision).run()
