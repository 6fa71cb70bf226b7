#!/usr/bin/env python3
"""Self-tests of the reference model (pytest style, also runnable as a plain script)."""

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import rmf_model as model  # noqa: E402


def flat_map(lines, value, cells=model.CELLS_PER_LINE):
    return [[value] * cells for _ in range(lines)]


def single_gain(config_lines=8, word=0x4000_8000):
    return [(model.ADDR_GAIN + 4 * line, word) for line in range(config_lines)]


# Registers

def test_register_reset_values():
    registers = model.Registers(6)
    assert registers.read(model.ADDR_ID) == 0x524D4601
    assert registers.read(model.ADDR_PARAMS) == 6
    assert registers.read(model.ADDR_RANGE_START) == 0x10
    assert registers.read(model.ADDR_RANGE_STEP) == 0x10
    assert registers.read(model.ADDR_DOPPLER_STEP) == 0x08
    assert registers.read(model.ADDR_SR_LINES) == 512
    assert registers.read(model.ADDR_CFAR_RANK) == 13
    assert registers.read(model.ADDR_CFAR_SCALE) == 0x300
    assert registers.read(model.ADDR_GAIN_SHIFT) == 16
    assert registers.read(model.ADDR_COEF + 4 * 2) == 0x3C00_0000
    assert registers.read(model.ADDR_COEF + 4 * 3) == 0x0000_0400
    assert model.Registers(3).read(model.ADDR_CFAR_RANK) == 9
    assert model.Registers(8).read(model.ADDR_CFAR_RANK) == 16


def test_register_masks_and_status():
    registers = model.Registers(6)
    registers.write(model.ADDR_RANGE_STEP, 0xFFFF_FFFF)
    registers.write(model.ADDR_DOPPLER_START, 0xFFFF_FFFF)
    registers.write(0x0050, 0x1234)
    assert registers.read(model.ADDR_RANGE_STEP) == 0x3F
    assert registers.read(model.ADDR_DOPPLER_START) == 0x7FF
    assert registers.read(0x0050) == 0
    registers.status = 0xF
    registers.write(model.ADDR_STATUS, 0x5)
    assert registers.read(model.ADDR_STATUS) == 0xA


# Positions and arithmetic

def test_positions():
    config = model.Registers(6).map_config()
    config.range_start, config.range_step = 0x24, 0x14
    assert model.range_position(config, 3) == (6, 0)
    assert model.range_position(config, 1) == (3, 8)
    config.doppler_start, config.doppler_step = 0x18, 0x08
    assert model.doppler_position(config, 0) == (1, 8)
    assert model.doppler_position(config, 252) == (127, 8)
    assert model.doppler_position(config, 253) == (0, 0)
    assert model.doppler_position(config, 255) == (1, 0)


def test_resampler_hand_values():
    linear = model.reset_coefficients()
    samples = [[0, 1000, 2000, 0], [0, 3000, 1000, 0]]
    assert model.resample(linear, 4, 4, samples) == 1563
    assert model.resample(linear, 0, 0, samples) == 1000
    negative = list(linear)
    negative[4 * 4 + 1] = -16384
    assert model.resample(negative, 4, 0, samples) == 0
    assert model.resample(linear, 0, 8, [[0, 65535, 0, 0], [0, 65535, 0, 0]]) == 65535
    cubic = gen_cases.cubic_coefficients()
    for phase in range(16):
        assert sum(cubic[4 * phase:4 * phase + 4]) == 16384
    assert model.resample(cubic, 8, 0, [[0, 1600, 1600, 0], [0, 0, 0, 0]]) == 1800


def test_combiner_hand_values():
    assert model.combine(1000, 0x4000_8000, 16, 1563) == 891
    assert model.combine(1000, 0x4000_8000, 16) == 500
    assert model.combine(3, 0x0000_0001, 1) == 2
    assert model.combine(65535, 0xFFFF_FFFF, 0, 65535) == 65535


# CFAR

def test_cfar_hand_values():
    fused = flat_map(9, 60000)
    for line, value in zip((0, 1, 2, 6, 7, 8), (10, 20, 30, 40, 50, 60)):
        fused[line][10] = value
    for cell, value in zip((8, 12, 7, 13, 6, 14), (70, 80, 90, 100, 110, 120)):
        fused[4][cell] = value
    fused[4][10] = 500
    assert model.cfar_word(fused, 4, 10, 9, 3, 6, 0x300) == 1 << 31 | 320 << 16 | 500
    fused[4][10] = 10
    assert model.cfar_word(fused, 4, 10, 9, 3, 6, 0x300) == (-170 & 0x7FFF) << 16 | 10
    fused[4][10] = 60000
    assert model.cfar_word(fused, 4, 10, 9, 3, 1, 0x100) == 1 << 31 | 16383 << 16 | 60000
    fused[4][10] = 500
    assert model.cfar_word(fused, 4, 10, 9, 3, 0, 0x100) == 1 << 31 | 490 << 16 | 500
    assert model.cfar_word(fused, 4, 10, 9, 3, 31, 0x100) == 1 << 31 | 380 << 16 | 500


def test_cfar_doppler_wrap():
    # D = 3: the CUT at cell 0 ranks cells 252 to 254 and 2 to 4, never its guards 255 and 1
    fused = flat_map(9, 100)
    for cell in (254, 255, 1, 2):
        fused[4][cell] = 60000
    fused[4][0] = 400
    assert model.cfar_word(fused, 4, 0, 9, 3, 10, 0x100) == 1 << 31 | 300 << 16 | 400
    assert model.cfar_word(fused, 4, 0, 9, 3, 11, 0x100) == (-16384 & 0x7FFF) << 16 | 400

    fused = flat_map(9, 100)
    for cell in (253, 254, 0, 1):
        fused[4][cell] = 60000
    fused[4][255] = 500
    assert model.cfar_word(fused, 4, 255, 9, 3, 10, 0x100) == 1 << 31 | 400 << 16 | 500
    assert model.cfar_word(fused, 4, 255, 9, 3, 12, 0x100) == (-16384 & 0x7FFF) << 16 | 500


def test_resampler_doppler_wrap():
    config = model.Registers(6).map_config()
    config.doppler_start, config.doppler_step = 0x18, 0x08
    config.gain[0] = 0x0001_0000
    config.gain_shift = 0
    short = [[0] * model.SR_CELLS for _ in range(4)]
    short[1][127] = 1000
    short[1][0] = 3000
    short[1][1] = 5000
    fused, _ = model.fuse_line(config, 0, [0] * 256, short)
    assert fused[252] == 2000
    assert fused[253] == 3000
    assert fused[255] == 5000


EDGE_TABLES = {
    (5, 0): [4, 3, 2, 2, 3, 4],
    (5, 1): [3, 4, 3, 3, 4, 4],
    (5, 2): [0, 0, 0, 4, 4, 4],
    (5, 3): [0, 0, 1, 1, 0, 1],
    (5, 4): [0, 1, 2, 2, 1, 0],
    (6, 2): [0, 5, 0, 4, 5, 5],
    (7, 3): [0, 0, 1, 5, 6, 6],
    (8, 3): [7, 0, 1, 5, 6, 7],
    (8, 4): [0, 1, 2, 6, 7, 0],
}


def test_range_edge_rule_short_maps():
    for (lines, cut), expected in EDGE_TABLES.items():
        assert model.range_reference_lines(cut, lines) == expected, (lines, cut)
    for lines in range(5, 9):
        for cut in range(lines):
            chosen = model.range_reference_lines(cut, lines)
            assert all(0 <= line < lines for line in chosen)
            assert all(abs(line - cut) >= 2 for line in chosen), (lines, cut, chosen)
    assert model.range_reference_lines(0, 1) == [0] * 6
    assert model.range_reference_lines(20, 40) == [16, 17, 18, 22, 23, 24]


def test_range_edge_rule_in_cfar():
    fused = flat_map(5, 200)
    for line, value in enumerate((11, 0, 200, 0, 14)):
        fused[line][7] = value
    # CUT line 2 of a five-line map ranks lines 0, 0, 0, 4, 4, 4 and its Doppler cells
    assert model.cfar_word(fused, 2, 7, 5, 3, 1, 0x100) == 1 << 31 | 189 << 16 | 200
    assert model.cfar_word(fused, 2, 7, 5, 3, 4, 0x100) == 1 << 31 | 186 << 16 | 200


# Stream behaviour

def small_run(maps, sr_maps, config=(), pauses=(), reset=None, first_gap=4):
    noise = gen_cases.Noise(7)
    lr = gen_cases.LongRangeStream()
    sr = gen_cases.ShortRangeStream()
    gen_cases.preamble(lr, noise)
    lr.idle(first_gap)
    for number, lines, gap in maps:
        lr.send_map(number, noise.long_range_map(lines), pause_after=pauses)
        lr.idle(gap)
    time = 0
    short = {}
    for number, lines in sr_maps:
        short[number] = noise.short_range_map(lines)
        time = sr.send_map(number, short[number], time)
    if reset is not None:
        lr.hold_reset(*reset)
    config = list(config) + single_gain(16)
    instance = model.Model(config, lr.words, sr.words())
    words, status = instance.run()
    return instance, words, status, short


def test_latency_and_markers():
    instance, words, status, _ = small_run([(1, 5, 0), (2, 6, 300)], [(1, 8), (2, 8)],
                                           [(model.ADDR_SR_LINES, 8)])
    assert status == 0
    assert len(words) == 11 * 256
    assert {edge - sample for edge, _, _, _, sample in words} == {1046}
    assert sum(last for _, _, last, _, _ in words) == 11
    users = [index for index, word in enumerate(words) if word[1]]
    assert users == [5 * 256 - 1, 11 * 256 - 1]
    assert instance.maps[1].first_edge == instance.maps[0].last_edge + 1
    assert all(line.use_short for line in instance.maps[0].lines)
    assert [line.use_short for line in instance.maps[1].lines] == [True] * 5 + [False]


def test_pause_delays_words_in_flight():
    instance, words, status, _ = small_run([(1, 8, 0)], [(1, 11)], [(model.ADDR_SR_LINES, 11)],
                                           pauses=[(5, 99)])
    assert status == model.STATUS_PAUSE
    assert len(words) == 8 * 256
    latencies = [edge - sample for edge, _, _, _, sample in words]
    assert latencies.count(1047) == 1043
    assert latencies.count(1046) == 8 * 256 - 1043
    pause = instance.maps[0].lines[5].edges[99] + 1
    assert all(latency == 1047 for (_, _, _, _, sample), latency in zip(words, latencies)
               if pause - 1043 <= sample < pause)


def test_core_reset_drops_and_restores_reset_values():
    config = [(model.ADDR_SR_LINES, 8), (model.ADDR_CFAR_SCALE, 0x100)]
    reset_start = 1284 + 5 * 256 + 2 * 256 + 40
    instance, words, status, _ = small_run([(1, 5, 0), (2, 6, 40), (3, 5, 0)],
                                           [(1, 8), (2, 8), (3, 8)], config,
                                           reset=(reset_start, 6))
    assert [lr_map.number for lr_map in instance.maps] == [1, 2, 3]
    assert instance.maps[1].complete is False
    assert instance.maps[2].config.cfar_scale == 0x300
    assert instance.maps[2].config.sr_lines == 512
    assert all(edge < reset_start or sample > reset_start for edge, _, _, _, sample in words)
    assert sum(1 for word in words if word[4] > reset_start) == 5 * 256
    assert sum(1 for word in words if word[4] < reset_start) == reset_start - 1046 - 1284
    assert status == model.STATUS_LATE


def test_pairing_by_map_number():
    # short-range map 1 arrives first, then 2; the first long-range map is 2
    instance, words, status, short = small_run([(2, 5, 0)], [(1, 8), (2, 8)],
                                               [(model.ADDR_SR_LINES, 8)], first_gap=1200)
    line = instance.maps[0].lines[2]
    assert line.use_short and line.partner["number"] == 2
    tap_line, _ = model.range_position(instance.maps[0].config, 2)
    assert line.partner["data"][tap_line] == short[2][tap_line]
    assert status == 0


def test_missing_partner_is_late():
    instance, words, status, _ = small_run([(3, 6, 0)], [(1, 8)], [(model.ADDR_SR_LINES, 8)])
    lines = instance.maps[0].lines
    assert [line.late for line in lines] == [True] * 5 + [False]
    assert not any(line.use_short for line in lines)
    assert status == model.STATUS_LATE


def test_map_number_wrap():
    # 10 is 8 after 2, so it counts as before and is dropped; 3 is next and waits for nothing
    instance, words, status, _ = small_run([(2, 5, 0)], [(2, 8), (10, 8), (3, 8)],
                                           [(model.ADDR_SR_LINES, 8)], first_gap=1200)
    assert all(line.use_short for line in instance.maps[0].lines)
    assert [sr_map["number"] for sr_map in instance.fill_maps] == [2, 10, 3]
    assert instance.fill_maps[1]["data"] == {}


def test_borderline_fill_is_refused():
    noise = gen_cases.Noise(9)
    lr = gen_cases.LongRangeStream()
    sr = gen_cases.ShortRangeStream()
    gen_cases.preamble(lr, noise)
    lr.idle(4)
    lr.send_map(1, noise.long_range_map(5))
    sr.send_map(1, noise.short_range_map(8), 1284 - 256)
    config = [(model.ADDR_SR_LINES, 8)] + single_gain(8)
    try:
        model.run_case(config, lr.words, sr.words())
    except model.CaseError:
        return
    assert False, "a tap line done at the line's first cell was accepted"


def latencies_by_map(instance, words):
    result = []
    for lr_map in instance.maps:
        edges = [edge for line in lr_map.lines for edge in line.edges]
        found = {sample: edge - sample for edge, _, _, _, sample in words if sample in set(edges)}
        result.append([found.get(edge) for edge in edges])
    return result


def map_after_flush_start(pause):
    """A six-line map on the edge after a five-line map's last cell, pausing two cycles after one cell."""
    noise = gen_cases.Noise(11)
    lr = gen_cases.LongRangeStream()
    sr = gen_cases.ShortRangeStream()
    gen_cases.preamble(lr, noise)
    lr.idle(4)
    lr.send_map(1, noise.long_range_map(5))
    lr.send_map(2, noise.long_range_map(6), pause_after={pause: 2})
    time = sr.send_map(1, noise.short_range_map(8), 0)
    sr.send_map(2, noise.short_range_map(8), time)
    config = [(model.ADDR_SR_LINES, 8)] + single_gain(8)
    instance = model.Model(config, lr.words, sr.words())
    words, status = instance.run()
    return instance, words, status


def test_pause_in_flush_is_an_empty_slot():
    # The pause follows cell 1,030 at flush cycle 1,031. Cells 0 to 6 have their cell four lines
    # below taken before it.
    instance, words, status = map_after_flush_start((4, 6))
    assert status == model.STATUS_PAUSE
    assert instance.maps[1].first_edge == instance.maps[0].last_edge + 1
    assert instance.maps[1].lines[4].edges[6] == instance.maps[0].last_edge + 1031
    first, second = latencies_by_map(instance, words)
    assert first == [1046] * (5 * 256)
    assert second == [1046] * 7 + [1048] * 1024 + [1046] * (6 * 256 - 1031)


def test_pause_after_flush_stops_pipeline():
    # A pause after cell 1,043 or 1,042 comes after the flush's last step and holds the words of the
    # 1,043 cells before it. After cell 1,041 its first cycle is the flush's last step, an empty slot
    # that delays cells 18 to 1,041, and its second cycle stops the pipeline.
    instance, words, status = map_after_flush_start((4, 19))
    first, second = latencies_by_map(instance, words)
    assert first == [1046] * (5 * 256)
    assert second == [1046] + [1048] * 1043 + [1046] * (6 * 256 - 1044)
    instance, words, status = map_after_flush_start((4, 18))
    first, second = latencies_by_map(instance, words)
    assert first == [1046] * (5 * 256)
    assert second == [1048] * 1043 + [1046] * (6 * 256 - 1043)
    instance, words, status = map_after_flush_start((4, 17))
    first, second = latencies_by_map(instance, words)
    assert first == [1046] * (5 * 256)
    assert second == [1047] * 18 + [1048] * 1024 + [1046] * (6 * 256 - 1042)


def test_flush_pause_lag_keeps_flush_rate():
    config, lr, sr = gen_cases.case_flush_pause_lag()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs())
    words, status = instance.run()
    first, second = latencies_by_map(instance, words)
    assert first == [1046] * (10 * 256)
    assert second[:43] == [1046 + 581] * 43
    assert second[169:] == [1046] * (5 * 256 - 169)
    assert status == model.STATUS_PAUSE


def test_short_map_in_flush():
    config, lr, sr = gen_cases.case_short_map_in_flush()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs())
    words, status = instance.run()
    assert status == model.STATUS_LR_FORMAT
    seventh, eighth, ninth = instance.maps
    assert eighth.last_edge == seventh.last_edge + 340
    assert all(latencies == [1046] * len(latencies) for latencies in latencies_by_map(instance, words))
    free = [word for word in words if word[0] in instance.unspecified]
    assert [word[4] for word in free] == eighth.lines[0].edges
    assert all(word[3] == 0 for word in free)
    assert [word[1:3] for word in free] == [(0, 0)] * 255 + [(1, 1)]


def test_flush_words_keep_their_rate():
    # Every map pauses before its cell 300 and only inside the previous flush, so its later words,
    # which leave in its own flush while the next map pauses, come at the constant latency
    config, lr, sr = gen_cases.case_flush_pause_lags()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs())
    words, status = instance.run()
    latencies = latencies_by_map(instance, words)
    assert len(latencies) == 19
    assert all(map_latencies[300:] == [1046] * (len(map_latencies) - 300) for map_latencies in latencies)
    assert sum(1 for map_latencies in latencies if max(map_latencies) > 1046) == 18


def test_short_maps_free_only_their_own_words():
    config, lr, sr = gen_cases.case_short_maps_in_flush()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs())
    words, status = instance.run()
    short = [lr_map for lr_map in instance.maps if len(lr_map.lines) < 5]
    assert len(short) == 10
    free = {word[4] for word in words if word[0] in instance.unspecified}
    assert free == {edge for lr_map in short for line in lr_map.lines for edge in line.edges}
    assert {edge - sample for edge, _, _, _, sample in words} == {1046}
    assert status == model.STATUS_LATE | model.STATUS_LR_FORMAT


def test_range_position_wraps():
    config = model.Registers(3).map_config()
    config.range_start, config.range_step = 0xFF79, 0x3F
    assert model.range_position(config, 1042) == (8190, 7)
    assert model.range_position(config, 1043) == (2, 6)
    assert model.range_position(config, 1049) == (26, 0)


def test_range_wrap_taps():
    # Lines 0 to 16 sent: line 16 replaces line 0, which no line after the wrap needs
    config, lr, sr = gen_cases.case_range_wrap()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs())
    words, status = instance.run()
    lines = instance.maps[0].lines
    assert [line.use_short for line in lines[1043:]] == [True] * 4 + [False] * 3
    assert [line.late for line in lines[1043:]] == [False] * 4 + [True] * 3
    assert not any(line.use_short or line.late for line in lines[:1043])
    assert status == model.STATUS_LATE | model.STATUS_LR_FORMAT
    cell = [word for word in words if word[4] == lines[1043].edges[0]][0]
    assert cell[3] & 0xFFFF == 0x1EE9

    # Lines 0 to 20 sent: lines 16 to 20 replace lines 0 to 4, so line 1,043 is late
    config, lr, sr = gen_cases.case_range_wrap_late()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs())
    words, status = instance.run()
    lines = instance.maps[0].lines
    assert [line.late for line in lines[1043:]] == [True] + [False] * 4 + [True] * 2
    cell = [word for word in words if word[4] == lines[1043].edges[0]][0]
    assert cell[3] & 0xFFFF == (0x021C * 0x8A6F + 0x8000) >> 16



def test_range_wrap_holds_next_taps():
    # Line 1,042 holds the taps of line 1,043 after the wrap, so short-range line 17, offered during
    # line 1,042, waits for line 1,044 instead of replacing tap line 1
    config, lr, sr = gen_cases.case_range_wrap_busy()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs())
    words, status = instance.run()
    lines = instance.maps[0].lines
    offered = sr.beats[17 * model.SR_BEATS][0]
    assert lines[1042].edges[0] < offered < lines[1042].edges[-1]
    assert [line.use_short for line in lines[1043:]] == [True] * 5 + [False] * 2
    assert [line.late for line in lines[1043:]] == [False] * 5 + [True] * 2
    assert status == model.STATUS_LATE | model.STATUS_LR_FORMAT
    for slow in (False, True):
        replaced = instance.simulate_fill(slow)["maps"][0]["lost_at"][1]
        assert lines[1044].edges[0] <= replaced <= lines[1044].edges[0] + model.FILL_PIPELINE + 1
    cell = [word for word in words if word[4] == lines[1043].edges[0]][0]
    assert cell[3] & 0xFFFF == 0x1EE9

    # Without a wrap at the next line, a line outside the map protects nothing
    state = {"number": 1, "lr_active": True, "by_number": {}, "line": None}
    sr_map = {"number": 1}
    state["by_number"][1] = sr_map
    config = instance.maps[0].config
    state["line"] = {"tap": 8190, "late": False, "inside": False, "config": config, "partner": None,
                     "ahead": None}
    assert not instance.protected(state, (sr_map, 1), False, config)
    state["line"]["ahead"] = 2
    assert instance.protected(state, (sr_map, 1), False, config)
    assert not instance.protected(state, (sr_map, 0), True, config)


# Clip guard revision

def guard_config():
    config = model.Registers(6, 2).map_config()
    config.doppler_start, config.doppler_step = 0x00, 0x08
    config.gain[0] = 0x4000_8000
    return config


def tap_lines_with(value, line, cell):
    short = [[1000 + 10 * k + c % 7 for c in range(model.SR_CELLS)] for k in range(4)]
    short[line][cell] = value
    return short


def test_revision_registers():
    assert model.Registers(6, 1).read(model.ADDR_ID) == 0x524D4601
    assert model.Registers(6, 2).read(model.ADDR_ID) == 0x524D4602
    registers = model.Registers(6, 2)
    registers.status = 0xF
    registers.clip = 1
    registers.write(model.ADDR_STATUS, 0xFFFF_FFFF)
    assert registers.read(model.ADDR_STATUS) == model.STATUS_CLIP
    base = model.Registers(6, 1)
    base.clip = 1
    assert base.read(model.ADDR_STATUS) == 0
    try:
        model.Registers(6, 3)
    except ValueError:
        return
    assert False, "revision 3 was accepted"


def test_guard_every_tap_position():
    # Cell 20 at Doppler step 0.5 takes j = 10, so its samples are cells 10 and 11 of the four taps
    config = guard_config()
    power = [700] * 256
    plain, _ = model.fuse_line(config, 0, power, tap_lines_with(1000, 0, 0), revision=2)
    for k in range(4):
        for column, cell in enumerate((10, 11)):
            short = tap_lines_with(model.FULL_SCALE, k, cell)
            fused, guarded = model.fuse_line(config, 0, power, short, revision=2)
            assert guarded[20] and fused[20] == model.combine(700, 0x4000_8000, 16), (k, column)
            base, unguarded = model.fuse_line(config, 0, power, short, revision=1)
            assert not any(unguarded) and base[20] != fused[20], (k, column)
            assert fused[100] == plain[100]


def test_guard_ignores_weights_and_coefficients():
    # Phase 0 of the reset coefficients weights only tap t, and cell 20 has Doppler weight 0, so
    # tap t + 2 at cell 11 enters with coefficient 0 and weight 0 and still drops the term.
    config = guard_config()
    short = tap_lines_with(model.FULL_SCALE, 3, 11)
    fused, guarded = model.fuse_line(config, 0, [700] * 256, short, revision=2)
    assert guarded[20] and guarded[21] and guarded[22] and guarded[23]
    assert fused[20] == model.combine(700, 0x4000_8000, 16)
    base, _ = model.fuse_line(config, 0, [700] * 256, short, revision=1)
    assert base[20] == model.combine(700, 0x4000_8000, 16, short[1][10])


def test_guard_doppler_wrap_and_near_full_scale():
    config = guard_config()
    short = tap_lines_with(model.FULL_SCALE, 1, 0)
    _, guarded = model.fuse_line(config, 0, [700] * 256, short, revision=2)
    assert [cell for cell, flag in enumerate(guarded) if flag] == [0, 1, 254, 255]
    short = tap_lines_with(model.FULL_SCALE - 1, 1, 0)
    fused, guarded = model.fuse_line(config, 0, [700] * 256, short, revision=2)
    assert not any(guarded)
    assert fused == model.fuse_line(config, 0, [700] * 256, short, revision=1)[0]


def test_clip_flags_follow_their_maps():
    # Back to back, map 2's clipped cells come out of the gather before map 1's last word leaves
    noise = gen_cases.Noise(11)
    lr = gen_cases.LongRangeStream()
    sr = gen_cases.ShortRangeStream()
    gen_cases.preamble(lr, noise)
    lr.idle(4)
    time = 0
    for number, positions in ((1, []), (2, [(1, 40)]), (3, [])):
        time = sr.send_map(number, gen_cases.clip(gen_cases.unclipped_short_map(noise, 8), positions), time)
        lr.send_map(number, noise.long_range_map(5))
    config = [(model.ADDR_SR_LINES, 8)] + single_gain(8)
    instance = model.Model(config, lr.words, sr.words(), revision=2)
    words, status = instance.run()
    assert [instance.clip_after[edge] for edge in sorted(instance.clip_after)] == [0, 1, 0]
    assert status == 0
    base_words, base_status = model.run_case(config, lr.words, sr.words(), revision=1)
    assert base_status == 0
    changed = [a[4] for a, b in zip(words, base_words) if a[3] != b[3]]
    assert changed and all(instance.maps[1].first_edge <= edge < instance.maps[2].first_edge for edge in changed)


def test_clip_not_flagged_outside_or_late():
    for name in ("eco_outside", "eco_late"):
        config, lr, sr = gen_cases.ECO_CASE_BUILDERS[name]()
        instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs(), 2)
        instance.run()
        first = instance.maps[0]
        assert not first.__dict__.get("clipped", False), name
        assert all(not any(getattr(line, "guarded", [])) for line in first.lines), name


def test_clip_cleared_by_core_reset():
    config, lr, sr = gen_cases.ECO_CASE_BUILDERS["eco_core_reset"]()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs(), 2)
    _, status = instance.run()
    assert instance.maps[1].complete is False and getattr(instance.maps[1], "clipped", False)
    assert [instance.clip_after[edge] for edge in sorted(instance.clip_after)] == [1, 0, 1]
    assert status == model.STATUS_CLIP


def test_eco_taps_meets_every_tap_position_alone():
    config, lr, sr = gen_cases.ECO_CASE_BUILDERS["eco_taps"]()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs(), 2)
    instance.run()
    lr_map = instance.maps[0]
    seen = set()
    for line in lr_map.lines:
        tap_line, _ = model.range_position(lr_map.config, line.line)
        short = [line.partner["data"][tap] for tap in model.tap_lines(tap_line)]
        for cell in range(model.CELLS_PER_LINE):
            samples = model.cell_samples(lr_map.config, cell, short)
            hits = [(k, column) for column in range(2) for k in range(4)
                    if samples[column][k] == model.FULL_SCALE]
            if len(hits) == 1:
                seen.add(hits[0])
    assert seen == {(k, column) for k in range(4) for column in range(2)}


def test_short_map_clip_flags():
    # Each five-line map's own flag reaches CLIP, whatever the short map in or after its flush held
    config, lr, sr = gen_cases.ECO_CASE_BUILDERS["eco_short_map_clip"]()
    instance = model.Model(config, lr.words, sr.words(), gen_cases.block_doppler_refs(), 2)
    words, status = instance.run()
    flags = []
    for lr_map in instance.maps:
        assert not any(line.late for line in lr_map.lines)
        seen = False
        for line in lr_map.lines:
            tap_line, _ = model.range_position(lr_map.config, line.line)
            if line.use_short:
                short = [line.partner["data"][tap] for tap in model.tap_lines(tap_line)]
                seen |= any(model.clipped(model.cell_samples(lr_map.config, cell, short))
                            for cell in range(model.CELLS_PER_LINE))
        assert seen == getattr(lr_map, "clipped", False)
        flags.append((len(lr_map.lines), seen, lr_map.last_edge))
    full = [flag for lines, flag, _ in flags if lines == 5]
    assert full == [False, False, True, True] * 3 + [False, False, False]
    for (_, before, end_before), (lines, flag, end) in zip(flags, flags[1:]):
        if lines < 5:
            assert flag != before
            assert 256 <= end - end_before <= 1046
    ends = [word[0] for word in words if word[1]]
    assert [instance.clip_after[edge] for edge in ends] == \
        [None if lines < 5 else int(flag) for lines, flag, _ in flags]
    assert status == model.STATUS_LR_FORMAT


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
