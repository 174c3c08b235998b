import math

import numpy as np
import pytest

from model import (
    COLUMNS,
    LINES,
    Config,
    HistoryFields,
    PixelModel,
    blend,
    blend_array,
    column_sums,
    column_word_pack,
    column_word_unpack,
    cordic_array,
    cordic_phase,
    filter_array,
    flying,
    front_end,
    guided_filter,
    history_address,
    history_pack,
    history_pair_pack,
    history_pair_unpack,
    history_read,
    history_unpack,
    measurement_confidence,
    output_word,
    row_word_pack,
    row_word_unpack,
    temporal,
    unwrap,
)
from model import scene

DEFAULT = Config()


def run(stream, config=DEFAULT, **options):
    model = PixelModel(config, **options)
    model.run(stream)
    return model


def lines_of(model, subframe):
    result = {}
    for word in model.outputs:
        if word.subframe_index == subframe:
            result.setdefault(word.row, []).append(word)
    return result


def flagged_rows(model, subframe):
    return sorted(row for row, words in lines_of(model, subframe).items() if all(word.flagged for word in words))


# front end

def test_front_end_values():
    result = front_end(3000, 2000, 1000, 1500)
    assert result == (2000, 500, 1250, 500, False, False)
    assert front_end(0, 4095, 4095, 0).I == -4095
    assert front_end(0, 4095, 4095, 0).A == 4095
    assert front_end(1, 0, 0, 2).A == 1


def test_front_end_thresholds():
    assert not front_end(1024, 0, 0, 0, motion_limit=1024).motion
    assert front_end(1025, 0, 0, 0, motion_limit=1024).motion
    assert front_end(0, 0, 0, 1025, motion_limit=1024).motion
    assert not front_end(4094, 0, 0, 0, sat_level=4095).saturated
    assert front_end(0, 0, 4095, 0, sat_level=4095).saturated
    assert front_end(0, 100, 0, 0, sat_level=100).saturated


def test_row_word_round_trip():
    for i, q, motion, saturated in ((-4095, 4095, True, False), (0, -1, False, True), (123, -456, True, True)):
        word = row_word_pack(i, q, motion, saturated)
        assert word >> 28 == 0
        assert row_word_unpack(word) == (i, q, motion, saturated)


# guided filter

def test_column_word_widths():
    full = column_sums([4095] * 7, [4095] * 7)
    low = column_sums([-4095] * 7, [-4095] * 7)
    for sums in (full, low):
        word = column_word_pack(sums)
        assert word >> 124 == 0
        assert column_word_unpack(word) == sums


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_filter_array_matches_scalar(window_size):
    rng = np.random.default_rng(window_size)
    h = (window_size - 1) // 2
    for trial in range(60):
        scale = int(rng.choice([4, 200, 4095]))
        rows_i = rng.integers(-scale, scale + 1, (window_size, 24))
        rows_q = rng.integers(-scale, scale + 1, (window_size, 24))
        if trial % 4 == 0:
            rows_i[:] = rows_i[0, 0]
            rows_q[:] = rows_q[0, 0]
        eps = int(rng.choice([0, 16, 64, 65535]))
        gain = int(rng.integers(0, 256))
        fi, fq, fly = filter_array(rows_i, rows_q, (rows_i[h], rows_q[h]), eps, gain, window_size)
        for c in range(h, 24 - h):
            window_i = rows_i[:, c - h:c + h + 1].tolist()
            window_q = rows_q[:, c - h:c + h + 1].tolist()
            result = guided_filter(window_i, window_q, int(rows_i[h, c]), int(rows_q[h, c]), eps, window_size)
            assert (result["I_filtered"], result["Q_filtered"]) == (fi[c - h], fq[c - h])
            assert flying(int(rows_i[h, c]), int(rows_q[h, c]), result["mI"], result["mQ"], result["mA"], gain) == fly[c - h]


def test_guided_filter_intermediates():
    window_i = [[100 + 10 * r + c for c in range(5)] for r in range(5)]
    window_q = [[-50 + 3 * r - 2 * c for c in range(5)] for r in range(5)]
    result = guided_filter(window_i, window_q, window_i[2][2], window_q[2][2], 64, 5)
    amplitudes = [[(abs(i) + abs(q)) >> 1 for i, q in zip(ri, rq)] for ri, rq in zip(window_i, window_q)]
    assert result["SA"] == sum(map(sum, amplitudes))
    assert result["SAA"] == sum((a * a) >> 2 for row in amplitudes for a in row)
    assert result["mA"] == (result["SA"] * 41943) >> 16
    assert result["den"] == max(result["var"], 0) + 64
    assert 1024 <= result["m"] <= 2047
    assert result["rec"] == (1 << 22) // result["m"]
    assert result["den"] >> (24 - result["z"]) == 1


def test_flat_field_odd_amplitude_7x7():
    # A = 209 everywhere drives var negative at 7x7, so den sits at the floor
    result = guided_filter([[209] * 7] * 7, [[209] * 7] * 7, 209, 209, 16, 7)
    assert result["var"] == -1
    assert result["den"] == 16
    assert result["mI"] == result["mQ"] == 209 << 4
    assert result["I_filtered"] == result["mI"]
    assert result["Q_filtered"] == result["mQ"]


def test_flat_field_clamp_7x7():
    # every flat field at 7x7 and eps 16: where var comes out negative, den sits
    # at the floor, and the filtered value stays within 8/16 of the window mean
    # because cov is not clamped with var and dA can be -1
    clamped = 0
    for a in range(4096):
        for i, q in ((a, a), (-a, -a), (a, -a)):
            result = guided_filter([[i] * 7] * 7, [[q] * 7] * 7, i, q, 16, 7)
            assert result["den"] >= 16
            if result["var"] < 0:
                clamped += 1
                assert result["den"] == 16
            assert abs(result["I_filtered"] - result["mI"]) <= 8
            assert abs(result["Q_filtered"] - result["mQ"]) <= 8
            assert abs(result["I_filtered"] - (i << 4)) <= 10
    assert clamped > 0


# phase

def test_cordic_against_atan2():
    worst = 0.0
    for radius in (3000, 20000, 131071):
        for step in range(4096):
            angle = 2 * math.pi * (step + 0.37) / 4096
            i = max(-131072, min(131071, round(radius * math.cos(angle))))
            q = max(-131072, min(131071, round(radius * math.sin(angle))))
            expected = math.atan2(q, i) / (2 * math.pi) * 4096
            error = (cordic_phase(i, q) - expected + 2048) % 4096 - 2048
            worst = max(worst, abs(error))
    assert worst <= 1.1


def test_cordic_table_and_array():
    phase, steps = cordic_phase(-5000, 3000, trace=True)
    assert len(steps) == 12
    assert phase == ((2048 << 4) + steps[-1][2] + 8) >> 4 & 0xFFF
    rng = np.random.default_rng(7)
    i = rng.integers(-131072, 131072, 5000)
    q = rng.integers(-131072, 131072, 5000)
    vector = cordic_array(i, q)
    assert all(int(vector[n]) == cordic_phase(int(i[n]), int(q[n])) for n in range(5000))


# temporal stage

def test_unwrap_recovers_depth():
    worst = 0
    for code in range(16384):
        x = code / 16384
        phase0 = round(4096 * (4 * x % 1)) % 4096
        phase1 = round(4096 * (3 * x % 1)) % 4096
        depth, k, u = unwrap(phase0, phase1)
        assert -4 <= k <= 3
        assert abs(u) <= 4
        worst = max(worst, abs((depth - code + 8192) % 16384 - 8192))
    assert worst <= 1


def test_unwrap_exact_cases():
    assert unwrap(0, 0) == (0, 0, 0)
    depth, k, u = unwrap(2048, 1536)
    assert (depth, k, u) == (2048, 0, 0)
    assert unwrap(1024, 1792) == (3 * 4096 + 1024, -1, 0)


def test_blend_step1_wrap():
    _, info = blend(10, HistoryFields(4090, 0, 2, 0, 5), 0, False, False, 5, DEFAULT, trace=True)
    assert info["d"] == 16
    _, info = blend(4090, HistoryFields(10, 0, 2, 0, 5), 0, False, False, 5, DEFAULT, trace=True)
    assert info["d"] == -16


def test_blend_step2_flying():
    fields = HistoryFields(100, 200, 2, 3, 9)
    assert blend(3000, fields, 0, True, True, 1, DEFAULT) == fields


def test_blend_step3_restart_one():
    config = Config(residual_limit=4095)
    fields = HistoryFields(100, 200, 0, 2, 9)
    assert blend(700, fields, 0, False, False, 4, config) == HistoryFields(700, 200, 1, 2, 4)
    fields = HistoryFields(100, 200, 3, 2, 9)
    assert blend(110, fields, 1, True, False, 4, config) == HistoryFields(100, 110, 3, 1, 4)
    result, info = blend(700, HistoryFields(100, 200, 0, 2, 9), 0, False, False, 4, DEFAULT, trace=True)
    assert info["step"] == 6 and result.age1 == 0


def test_blend_step4_restart_both():
    config = Config(jump_limit=256, residual_limit=4095)
    fields = HistoryFields(100, 200, 2, 2, 9)
    assert blend(357, fields, 0, False, False, 4, config) == HistoryFields(357, 200, 1, 0, 4)
    assert blend(356, fields, 0, False, False, 4, config).age1 == 2


def test_blend_step5_weights():
    config = Config(blend_shift=2, residual_limit=4095)
    fields = HistoryFields(1000, 0, 3, 0, 8)
    assert blend(1100, fields, 0, False, False, 8, config) == HistoryFields(1025, 0, 3, 0, 8)
    assert blend(1100, fields, 0, False, False, 12, config) == HistoryFields(1050, 0, 3, 0, 10)
    fields = HistoryFields(1000, 0, 1, 0, 8)
    assert blend(1100, fields, 0, False, False, 8, config) == HistoryFields(1050, 0, 2, 0, 8)
    assert blend(1100, fields, 0, False, False, 9, config) == HistoryFields(1100, 0, 2, 0, 9)
    assert blend(900, fields, 0, False, False, 0, config) == HistoryFields(950, 0, 2, 0, 4)
    zero = Config(blend_shift=0, residual_limit=4095)
    assert blend(1100, HistoryFields(1000, 0, 3, 0, 8), 0, False, False, 8, zero).phase0 == 1050
    wrap = blend(50, HistoryFields(4050, 0, 2, 0, 8), 0, False, False, 8, config)
    assert wrap.phase0 == 4074


def test_blend_step6_residual():
    config = Config(jump_limit=4095, residual_limit=256)
    consistent = HistoryFields(2048, 1536, 1, 2, 8)
    assert blend(2048, consistent, 0, False, False, 8, config).age1 == 2
    result, info = blend(2048 + 800, consistent, 0, False, False, 8, config, trace=True)
    assert info["step"] == 6 and info["u"] == 1200
    assert result == HistoryFields(2848, 1536, 1, 0, 8)
    result, info = blend(2048 + 80, consistent, 0, False, False, 8, config, trace=True)
    assert info["step"] == 5 and info["u"] == 120
    assert result == HistoryFields(2088, 1536, 2, 2, 8)


def test_blend_array_matches_scalar():
    rng = np.random.default_rng(11)
    count = 20000
    for frequency in (0, 1):
        config = Config(blend_shift=int(rng.integers(0, 4)), jump_limit=int(rng.integers(0, 600)),
                        residual_limit=int(rng.integers(0, 600)))
        p = rng.integers(0, 4096, count)
        phase0 = rng.integers(0, 4096, count)
        phase1 = rng.integers(0, 4096, count)
        near = rng.random(count) < 0.5
        if frequency == 0:
            phase0 = np.where(near, (p + rng.integers(-300, 300, count)) % 4096, phase0)
        else:
            phase1 = np.where(near, (p + rng.integers(-300, 300, count)) % 4096, phase1)
        age0 = rng.integers(0, 4, count)
        age1 = rng.integers(0, 4, count)
        conf = rng.integers(0, 16, count)
        motion = rng.random(count) < 0.1
        fly = rng.random(count) < 0.1
        cm = rng.integers(0, 16, count)
        vector = blend_array(p, phase0, phase1, age0, age1, conf, frequency, motion, fly, cm, config)
        for n in range(count):
            fields = HistoryFields(int(phase0[n]), int(phase1[n]), int(age0[n]), int(age1[n]), int(conf[n]))
            scalar = blend(int(p[n]), fields, frequency, bool(motion[n]), bool(fly[n]), int(cm[n]), config)
            assert scalar == tuple(int(values[n]) for values in vector)


def test_history_packing():
    fields = HistoryFields(0xABC, 0x123, 2, 3, 0xE)
    word = history_pack(fields)
    assert word == (0xE << 28) | (3 << 26) | (2 << 24) | (0x123 << 12) | 0xABC
    assert history_unpack(word) == fields
    other = HistoryFields(1, 2, 1, 0, 3)
    pair = history_pair_pack(fields, other)
    assert pair & 0xFFFFFFFF == word
    assert history_pair_unpack(pair) == (fields, other)
    assert history_address(0, 0) == (0, 0, 0)
    assert history_address(18, 63) == (2047, 0, 2047)
    assert history_address(18, 64) == (2048, 1, 0)
    assert history_address(171, 223) == (19263, 9, 831)


def test_history_read_masking():
    fields = HistoryFields(5, 6, 2, 3, 9)
    assert history_read(fields, (True, True)) == fields
    assert history_read(fields, (False, True)) == HistoryFields(5, 6, 0, 3, 9)
    assert history_read(fields, (True, False)) == HistoryFields(5, 6, 2, 0, 9)
    assert history_read(fields, (False, False)) == HistoryFields(5, 6, 0, 0, 0)


def test_output_word_fields():
    fields = HistoryFields(1024, 1792, 2, 3, 0xA)
    word = output_word(fields, 0x7F3, True, False, True)
    assert word >> 18 == 3 * 4096 + 1024
    assert (word >> 10) & 0xFF == 0x7F
    assert (word >> 6) & 0xF == 0xA
    assert (word >> 4) & 3 == 2
    assert word & 0xF == 0b1010
    invalid = output_word(HistoryFields(1024, 1792, 2, 0, 0xA), 0x7F3, False, True, False)
    assert invalid >> 18 == 0 and invalid & 1 and (invalid >> 2) & 1
    assert output_word(fields, 0x7F3, False, False, False, flagged=True) >> 18 == 0
    word, written = temporal(100, history_pack(fields), (False, False), 0, 1000, False, False, False, DEFAULT)
    assert written == HistoryFields(100, 1792, 1, 0, measurement_confidence(1000, 7))
    assert word & 1


# timed model

FLAT = [scene.subframe_taps(scene.flat_field(3.0), 1000.0, frequency) for frequency in (0, 1)]


def flat_stream(subframes=4, **faults):
    return scene.build_stream([FLAT[index % 2] for index in range(subframes)], **faults)


def until_subframe(stream, index):
    end = int(np.flatnonzero(stream.subframe_start)[index]) + 1
    return scene.Stream(stream.valid[:end], stream.frame_start[:end], stream.subframe_start[:end],
                        stream.line_start[:end], stream.taps[:end])


def test_output_structure():
    model = run(flat_stream(2))
    assert len(model.outputs) == 2 * LINES * COLUMNS
    assert model.status.hist_valid == [True, True]
    assert not model.status.format_error
    assert model.status.subframe_count == 2
    for index in (0, 1):
        lines = lines_of(model, index)
        assert sorted(lines) == list(range(LINES))
        for row, words in lines.items():
            assert [word.column for word in words] == list(range(COLUMNS))
            assert words[0].line_start and not any(word.line_start for word in words[1:])
            assert words[0].subframe_start == (row == 0)
            assert words[0].frame_start == (row == 0 and index == 0)
            assert all(word.frequency == index for word in words)
    assert all(word.invalid for word in model.outputs if word.subframe_index == 0)
    assert not any(word.invalid for word in model.outputs if word.subframe_index == 1)
    centre = [word for word in model.outputs if word.subframe_index == 1 and word.row == 60][0]
    assert centre.input_cycle is not None


def test_output_order_and_input_cycles():
    stream = flat_stream(1)
    model = run(stream)
    cycles = np.flatnonzero(stream.valid)
    words = model.outputs
    assert [word.input_cycle for word in words] == cycles.tolist()


def test_short_hblank():
    j = 40
    model = run(flat_stream(2, hblank_at={(1, j): 7}))
    assert model.status.format_error
    assert flagged_rows(model, 1) == list(range(j - 2, LINES))
    assert flagged_rows(model, 0) == []
    assert model.status.hist_valid == [True, False]
    assert all(word.data & 0xFFFC0001 == 1 for word in model.outputs if word.flagged)

    clean = run(flat_stream(2, hblank_at={(1, j): 8}))
    assert not clean.status.format_error


def test_short_vblank():
    model = run(flat_stream(3, vblank_at={2: 0}))
    assert model.status.format_error
    assert flagged_rows(model, 2) == list(range(LINES))
    assert flagged_rows(model, 1) == []
    assert model.status.hist_valid == [False, True]
    assert run(until_subframe(flat_stream(2, vblank_at={1: 2}), 1)).status.format_error
    assert not run(until_subframe(flat_stream(2, vblank_at={1: 3}), 1)).status.format_error


def test_cut_subframe():
    n = 100
    model = run(flat_stream(3, cut={1: n}, vblank_at={2: 3}))
    assert model.status.format_error
    lines = lines_of(model, 1)
    assert sorted(lines) == list(range(n))
    assert flagged_rows(model, 1) == [n - 2, n - 1]
    assert flagged_rows(model, 2) == []
    assert len(lines_of(model, 2)) == LINES
    assert lines_of(model, 2)[0][0].subframe_start
    assert model.status.hist_valid == [True, False]


def test_cut_subframe_without_blanking():
    # the next subframe starts one line period after the cut, which is also
    # short vertical blanking
    model = run(flat_stream(3, cut={1: 10}))
    assert sorted(lines_of(model, 1)) == list(range(10))
    assert flagged_rows(model, 1) == [8, 9]
    assert flagged_rows(model, 2) == list(range(LINES))


def test_long_line():
    j = 60
    model = run(flat_stream(2, line_length={(1, j): COLUMNS + 5}))
    assert model.status.format_error
    assert flagged_rows(model, 1) == list(range(j + 1 - 2, LINES))
    assert all(len(words) == COLUMNS for words in lines_of(model, 1).values())


def test_short_line():
    j = 60
    model = run(flat_stream(2, line_length={(1, j): 150}))
    assert model.status.format_error
    assert flagged_rows(model, 1) == list(range(j + 1 - 2, LINES))
    unspecified = lines_of(model, 1)[j - 2]
    assert len(unspecified) == 150 - 2
    assert all(word.mask == 0 and not word.exact_length for word in unspecified)


def test_missing_subframe_mark():
    model = run(flat_stream(4, missing_mark={1}))
    assert model.status.format_error
    indices = sorted({word.subframe_index for word in model.outputs})
    assert indices == [0, 1, 2]
    assert len(lines_of(model, 1)) == LINES
    assert lines_of(model, 1)[0][0].frame_start
    assert all(word.frequency == 1 for word in model.outputs if word.subframe_index == 2)
    assert model.status.subframe_count == 3


def test_status_clear_holds_error_clear():
    config = Config(status_clear=True)
    model = run(flat_stream(2, hblank_at={(1, 40): 3}), config)
    assert not model.status.format_error
    assert flagged_rows(model, 1) == list(range(38, LINES))


def test_config_applies_at_frame_mark():
    stream = flat_stream(4)
    model = PixelModel(Config())
    half = int(np.flatnonzero(stream.line_start)[100])
    for cycle in range(half):
        model.clock(*next_cycle(stream, cycle))
    model.set_config(Config(eps=0x00FF))
    assert model.status.applied_eps == 0x40
    frame2 = int(np.flatnonzero(stream.frame_start)[1])
    for cycle in range(half, frame2 + 1):
        model.clock(*next_cycle(stream, cycle))
    assert model.status.applied_eps == 0x00FF


def next_cycle(stream, cycle):
    return (bool(stream.valid[cycle]), bool(stream.frame_start[cycle]), bool(stream.subframe_start[cycle]),
            bool(stream.line_start[cycle]), tuple(int(t) for t in stream.taps[cycle]))


def noisy_sequence(count, seed=3, noise=25.0):
    base = scene.planar_ramp(1.0, 6.0)
    frames = scene.motion_patches(base, count, patches=5, size=30, speed=8, seed=seed)
    return scene.sequence_taps(frames, amplitude=900, noise=noise, seed=seed)


def test_outputs_do_not_depend_on_memory():
    # a reset in mid-subframe, then a first subframe cut at line 100, a short
    # vertical blanking and ordinary subframes, with a low flying threshold so
    # that flying pixels pass history through
    taps = noisy_sequence(5)
    config = Config(fly_gain=6, motion_limit=200)
    stream = scene.build_stream(taps, cut={1: 100}, vblank_at={3: 1})
    reset_at = int(np.flatnonzero(stream.line_start)[250]) + 77
    results = []
    for options in ({"memory_seed": 1}, {"memory_fill": 0xFFFFFFFF}):
        model = PixelModel(config, **options)
        model.run(scene.Stream(*(array[:reset_at] for array in
                                 (stream.valid, stream.frame_start, stream.subframe_start, stream.line_start, stream.taps))))
        model.reset()
        model.run(stream)
        results.append([(word.data, word.row, word.column, word.subframe_index) for word in model.outputs])
        flying_words = sum(1 for word in model.outputs if word.data >> 2 & 1)
    assert flying_words > 1000
    assert all(result == results[0] for result in results[1:])


def test_first_subframe_after_reset_is_invalid():
    stream = flat_stream(2)
    model = PixelModel(Config(), memory_fill=0x0F00_0000)
    model.run(stream)
    model.reset()
    model.run(stream)
    after = [word for word in model.outputs if word.subframe_index == 2]
    assert len(after) == LINES * COLUMNS
    assert all(word.invalid and word.depth == 0 for word in after)
    assert not any(word.invalid for word in model.outputs if word.subframe_index == 3)


def test_clean_flat_field_depth():
    for depth in (7.0,):
        taps = scene.sequence_taps([scene.flat_field(depth)] * 4, amplitude=1000)
        model = run(scene.build_stream(taps))
        expected = int(scene.depth_code(depth))
        words = [word for word in model.outputs if word.subframe_index == 3]
        assert len(words) == LINES * COLUMNS
        errors = [abs((word.depth - expected + 8192) % 16384 - 8192) for word in words]
        assert not any(word.invalid for word in words)
        assert max(errors) <= 2


def test_clean_boxes_depth():
    rng = np.random.default_rng(5)
    items = []
    for row in range(0, LINES, 43):
        for column in range(0, COLUMNS, 28):
            items.append((row, row + 43, column, column + 28, float(rng.uniform(0.05, 7.45))))
    depth = scene.boxes(3.0, items)
    model = run(scene.build_stream(scene.sequence_taps([depth] * 4, amplitude=1000)))
    expected = scene.depth_code(depth)
    h = 2
    for word in model.outputs:
        if word.subframe_index < 3:
            continue
        if word.invalid:
            assert word.depth == 0
            continue
        r, c = word.row, word.column
        window = depth[max(r - h, 0):r + h + 1, max(c - h, 0):c + h + 1]
        if (window == depth[r, c]).all():
            assert abs((word.depth - expected[r, c] + 8192) % 16384 - 8192) <= 2


def test_timed_model_matches_scalar_functions():
    # every word of rows 0 to 7 and 164 to 171 of both subframes, by the
    # scalar functions with a history kept here
    taps = noisy_sequence(2, seed=9, noise=40.0)
    config = Config(fly_gain=10, motion_limit=150, eps=200)
    model = run(scene.build_stream(taps), config, memory_seed=4)
    h = config.half
    memory = {}
    valid = [False, False]
    rows = list(range(0, 8)) + list(range(164, LINES))
    initial = np.random.default_rng(4).integers(0, 1 << 32, LINES * COLUMNS, dtype=np.int64).reshape(LINES, COLUMNS)
    for index in (0, 1):
        words = {(word.row, word.column): word for word in model.outputs if word.subframe_index == index}
        front = {}
        for r in range(LINES):
            if any(abs(r - row) <= h for row in rows):
                front[r] = [front_end(*map(int, taps[index][r, c]), config.motion_limit, config.sat_level)
                            for c in range(COLUMNS)]
        for r in rows:
            for c in range(COLUMNS):
                centre = front[r][c]
                interior = h <= r < LINES - h and h <= c < COLUMNS - h
                if interior:
                    window_i = [[front[y][x].I for x in range(c - h, c + h + 1)] for y in range(r - h, r + h + 1)]
                    window_q = [[front[y][x].Q for x in range(c - h, c + h + 1)] for y in range(r - h, r + h + 1)]
                    result = guided_filter(window_i, window_q, centre.I, centre.Q, config.eps, config.window_size)
                    i_f, q_f = result["I_filtered"], result["Q_filtered"]
                    fly = flying(centre.I, centre.Q, result["mI"], result["mQ"], result["mA"], config.fly_gain)
                else:
                    i_f, q_f, fly = centre.I << 4, centre.Q << 4, False
                stored = memory.get((r, c), int(initial[r, c]))
                word, written = temporal(cordic_phase(i_f, q_f), stored, valid, index, centre.A, centre.motion,
                                         centre.saturated, fly, config)
                memory[(r, c)] = history_pack(written)
                assert words[(r, c)].data == word, (index, r, c)
        valid[index] = True
    assert model.history_word(5, 100) == memory[(5, 100)]
    assert model.history_word(170, 223) == memory[(170, 223)]


def test_full_stream_time():
    import time

    taps = noisy_sequence(4, seed=1)
    stream = scene.build_stream(taps)
    assert 160_000 < len(stream) < 165_000
    start = time.perf_counter()
    model = run(stream)
    assert time.perf_counter() - start < 20
    assert len(model.outputs) == 4 * LINES * COLUMNS


@pytest.mark.parametrize("window_size", [3, 7])
def test_other_window_sizes(window_size):
    config = Config(window_size=window_size)
    model = run(flat_stream(2, window_size=window_size), config)
    h = config.half
    assert len(model.outputs) == 2 * LINES * COLUMNS
    assert not model.status.format_error
    expected = int(scene.depth_code(3.0))
    words = [word for word in model.outputs if word.subframe_index == 1]
    assert all(abs((word.depth - expected + 8192) % 16384 - 8192) <= 2 for word in words)
    short = run(until_subframe(flat_stream(2, window_size=window_size, vblank_at={1: h}), 1), config)
    assert short.status.format_error
    with pytest.raises(ValueError):
        PixelModel(config).set_config(Config(window_size=5))


def test_run_matches_clock_by_clock():
    stream = scene.build_stream(noisy_sequence(2, seed=6), hblank_at={(1, 40): 0, (1, 41): 3},
                                line_length={(0, 100): 300, (1, 90): 150, (1, 171): 230})
    fast = run(stream)
    slow = PixelModel(DEFAULT)
    for cycle in stream.cycles():
        slow.clock(*cycle)
    assert [(w.data, w.row, w.column, w.input_cycle, w.flagged) for w in fast.outputs] == \
        [(w.data, w.row, w.column, w.input_cycle, w.flagged) for w in slow.outputs]
    assert fast.status == slow.status
    assert fast.cycle == slow.cycle == len(stream)


# timer lines of a complete subframe followed early by the next

def lines_stream(lines, tail=3000):
    # lines are (start, frame mark, subframe mark, taps of the line's pixels)
    end = max(start + len(taps) for start, _, _, taps in lines) + tail
    valid = np.zeros(end, dtype=bool)
    frame_start = np.zeros(end, dtype=bool)
    subframe_start = np.zeros(end, dtype=bool)
    line_start = np.zeros(end, dtype=bool)
    stream_taps = np.zeros((end, 4), dtype=np.int64)
    for start, frame, subframe, taps in lines:
        valid[start:start + len(taps)] = True
        stream_taps[start:start + len(taps)] = taps
        line_start[start] = True
        frame_start[start] = frame
        subframe_start[start] = subframe or frame
    return scene.Stream(valid, frame_start, subframe_start, line_start, stream_taps)


def subframe_lines(start, frequency, count, spacing=COLUMNS + 8, frame=False, last_period=None, pixels=COLUMNS):
    result = []
    clock = start
    for row in range(count):
        result.append((clock, frame and row == 0, row == 0, FLAT[frequency][row][:pixels]))
        clock += last_period if last_period is not None and row == count - 2 else spacing
    return result


def complete_pair(window_size, last_period):
    # a legal f0 subframe, then A (f1, complete) whose last line period is
    # last_period; returns the lines and the start of A's line 171
    h = (window_size - 1) // 2
    period = COLUMNS + 8
    first = subframe_lines(16, 0, LINES, frame=True)
    a_start = first[-1][0] + (h + 2) * period
    second = subframe_lines(a_start, 1, LINES, last_period=last_period)
    return first + second, second[-1][0]


def stream_until(stream, end):
    return scene.Stream(stream.valid[:end], stream.frame_start[:end], stream.subframe_start[:end],
                        stream.line_start[:end], stream.taps[:end])


def a_reference(lines, config):
    # A followed by nothing gives every word of A
    return run(lines_stream(lines), config)


def words_of(model, subframe):
    return [(w.row, w.column, w.data, w.mask) for w in model.outputs if w.subframe_index == subframe]


def check_a_whole(model, reference):
    assert words_of(model, 1) == words_of(reference, 1)
    last_a = max(n for n, w in enumerate(model.outputs) if w.subframe_index == 1)
    assert all(w.subframe_index <= 1 for w in model.outputs[:last_a])


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_early_subframe_before_timer_line(window_size):
    # B starts 4 clocks after A's last line and its lines follow without
    # blanking, so B's line h comes before A's first timer line is due
    config = Config(window_size=window_size)
    h = config.half
    lines, t = complete_pair(window_size, 1000)
    early = subframe_lines(t + 228, 0, 12, spacing=COLUMNS)
    model = run(lines_stream(lines + early), config)
    check_a_whole(model, a_reference(lines, config))

    b = lines_of(model, 2)
    assert sorted(b) == list(range(h, 11 - h))
    assert all(len(words) == COLUMNS and words[0].line_start for words in b.values())
    assert not any(w.subframe_start for words in b.values() for w in words)
    assert all(w.flagged for words in b.values() for w in words)
    assert model.dropped == [(2, r, COLUMNS) for r in range(h)]

    timer_rows = {w.row: w for w in model.outputs if w.subframe_index == 1 and w.column == 0 and w.row >= LINES - h}
    assert [timer_rows[r].timer_start for r in sorted(timer_rows)] == [t + 228 + COLUMNS * (h + k) for k in range(h)]
    assert all(w.latency_exempt == (w.row >= LINES - h) for w in model.outputs if w.subframe_index == 1)
    assert model.status.format_error
    assert model.status.hist_valid == [False, True]


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_early_line_during_timer_line(window_size):
    # A keeps its regular period, and B's line h starts 8h - 4 clocks before
    # the end of A's last timer line, so B's row 0 is dropped whole
    config = Config(window_size=window_size)
    h = config.half
    period = COLUMNS + 8
    lines, t = complete_pair(window_size, period)
    early = subframe_lines(t + 228, 0, 12, spacing=COLUMNS)
    model = run(lines_stream(lines + early), config)
    check_a_whole(model, a_reference(lines, config))

    b = lines_of(model, 2)
    assert sorted(b) == list(range(1, 11 - h))
    assert all([w.column for w in words] == list(range(COLUMNS)) and words[0].line_start for words in b.values())
    assert not any(w.subframe_start for words in b.values() for w in words)
    assert model.dropped == [(2, 0, COLUMNS)]
    starts = sorted({w.timer_start for w in model.outputs if w.subframe_index == 1 and w.timer_start is not None})
    assert starts == [t + period * (k + 1) for k in range(h)]


CUT_TIMER_STARTS = {3: [452], 5: [452, 916], 7: [452, 976, 1380]}


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_cut_while_timer_lines_outstanding(window_size):
    # B has one line and C's mark cuts it while A's timer lines are out, so
    # B leaves no word, and the cut starts A's next timer line
    config = Config(window_size=window_size)
    h = config.half
    lines, t = complete_pair(window_size, 524)
    single = subframe_lines(t + 228, 0, 1)
    third = subframe_lines(t + 452, 1, 10)
    model = run(lines_stream(lines + single + third), config)
    check_a_whole(model, a_reference(lines, config))

    assert lines_of(model, 2) == {}
    assert model.status.format_error
    assert (2, 0, COLUMNS) in model.dropped
    starts = sorted({w.timer_start for w in model.outputs if w.subframe_index == 1 and w.timer_start is not None})
    assert starts == [t + offset for offset in CUT_TIMER_STARTS[window_size]]
    c = lines_of(model, 3)
    assert min(c) == h - 1
    assert all(len(words) == COLUMNS and not words[0].flagged for words in c.values())


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_early_frame_mark_hist_valid(window_size):
    config = Config(window_size=window_size)
    lines, t = complete_pair(window_size, 524)

    # B leaves flagged words: A's last word sets f1, then B's first clears f0
    early = subframe_lines(t + 228, 0, 12, spacing=COLUMNS, frame=True)
    model = run(lines_stream(lines + early), config)
    assert model.status.hist_valid == [False, True]
    check_a_whole(model, a_reference(lines, config))

    # B leaves no word, so f0 keeps its bit
    single = subframe_lines(t + 228, 0, 1, frame=True)
    third = subframe_lines(t + 452, 1, 10)
    model = run(lines_stream(lines + single + third), config)
    assert lines_of(model, 2) == {}
    assert model.status.hist_valid == [True, True]
    assert model.status.format_error


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_early_frame_mark_changes_configuration(window_size):
    config = Config(window_size=window_size)
    h = config.half
    lines, t = complete_pair(window_size, 524)
    early = subframe_lines(t + 228, 0, 12, spacing=COLUMNS, frame=True)
    stream = lines_stream(lines + early)
    model = PixelModel(config)
    middle = int(np.flatnonzero(stream.line_start)[LINES + 100])
    model.run(stream_until(stream, middle))
    model.set_config(Config(window_size=window_size, blend_shift=3))
    for cycle in range(middle, len(stream)):
        model.clock(*next_cycle(stream, cycle))
    a = lines_of(model, 1)
    assert sorted(a) == list(range(LINES))
    assert all(w.mask == 0 for r in range(LINES - h, LINES) for w in a[r])
    assert all(w.mask == 0xFFFFFFFF for r in range(LINES - h) for w in a[r])


OVERWRITTEN_ROWS = {3: [], 5: [171], 7: [170, 171]}


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_overwritten_row_slot(window_size):
    # B's lines of 40 pixels come every 48 clocks, so at 5x5 and 7x7 B's line
    # 6 writes the slot of row 171 before A's timer line of that row reads it
    config = Config(window_size=window_size)
    h = config.half
    lines, t = complete_pair(window_size, 524)
    early = subframe_lines(t + 228, 0, 16, spacing=48, pixels=40)
    model = run(lines_stream(lines + early), config)
    a = lines_of(model, 1)
    assert sorted(a) == list(range(LINES))
    unknown = [r for r in range(LINES - h, LINES) if all(w.mask == 0 for w in a[r])]
    assert unknown == OVERWRITTEN_ROWS[window_size]
    assert all(w.mask == 0xFFFFFFFF for r in range(LINES) if r not in unknown for w in a[r])


def test_reset_during_timer_line():
    # a pixel reset in A's first timer line keeps its words so far and drops the rest
    config = Config(window_size=5)
    lines, t = complete_pair(5, 1000)
    early = subframe_lines(t + 228, 0, 12, spacing=COLUMNS)
    stream = lines_stream(lines + early)
    model = run(stream_until(stream, t + 700), config)
    model.reset()
    a = lines_of(model, 1)
    assert sorted(a) == list(range(LINES - 1))
    assert [w.column for w in a[LINES - 2]] == list(range(24))
    assert not any(w.exact_length for w in a[LINES - 2])
    assert lines_of(model, 2) == {}


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_legal_vertical_blanking_unchanged(window_size):
    # B at the shortest legal blanking, with a shorter line period than A's
    config = Config(window_size=window_size)
    h = config.half
    lines, t = complete_pair(window_size, 300)
    later = subframe_lines(t + (h + 2) * 300, 0, 10, spacing=COLUMNS + 8)
    model = run(lines_stream(lines + later), config)
    alone = run(lines_stream(lines + [(start + 5000, f, s, taps) for start, f, s, taps in later]), config)
    assert not model.status.format_error
    assert model.dropped == []
    assert [(w.subframe_index, w.row, w.column, w.data, w.line_start, w.input_cycle) for w in model.outputs] == \
        [(w.subframe_index, w.row, w.column, w.data, w.line_start, w.input_cycle - (5000 if w.subframe_index == 2 else 0))
         for w in alone.outputs]
    starts = sorted({w.timer_start for w in model.outputs if w.subframe_index == 1 and w.timer_start is not None})
    assert starts == [t + 300 * (k + 1) for k in range(h)]


def test_next_subframe_ends_cut_timer_lines():
    # X is cut after 50 lines at C's mark, and C's line 2 comes while X's
    # second timer line runs, which loses its last 8 words
    config = Config(window_size=5)
    period = COLUMNS + 8
    first = subframe_lines(16, 0, LINES, frame=True)
    cut = subframe_lines(first[-1][0] + 4 * period, 1, 50)
    mark = cut[-1][0] + period
    model = run(lines_stream(first + cut + subframe_lines(mark, 0, 8, spacing=COLUMNS)), config)
    x = lines_of(model, 1)
    assert sorted(x) == list(range(50))
    assert len(x[48]) == COLUMNS and len(x[49]) == COLUMNS - 8
    assert all(w.flagged and w.latency_exempt for r in (48, 49) for w in x[r])
    assert x[49][0].timer_start == mark + period


def test_frame_mark_during_timer_line():
    # the mark comes 68 clocks into A's timer line, so only the words that can
    # leave after it (centre event at most 40 clocks before) are not specified
    config = Config(window_size=3)
    lines, t = complete_pair(3, COLUMNS + 8)
    stream = lines_stream(lines + subframe_lines(t + 300, 0, 6, frame=True))
    model = PixelModel(config)
    middle = int(np.flatnonzero(stream.line_start)[LINES + 100])
    model.run(stream_until(stream, middle))
    model.set_config(Config(window_size=3, blend_shift=3))
    for cycle in range(middle, len(stream)):
        model.clock(*next_cycle(stream, cycle))
    row = lines_of(model, 1)[LINES - 1]
    assert row[0].timer_start == t + COLUMNS + 8
    assert [w.column for w in row if w.mask == 0] == list(range(28, COLUMNS))
    assert model.unknown[LINES - 1].sum() == COLUMNS - 28


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_later_line_171_ends_timer_lines(window_size):
    # B's lines are one pixel each without blanking, so its line 171 starts
    # while A's first timer line runs; A keeps the words before that clock
    config = Config(window_size=window_size)
    h = config.half
    lines, t = complete_pair(window_size, 1000)
    mark = t + 228
    model = run(lines_stream(lines + subframe_lines(mark, 0, LINES, spacing=1, pixels=1)), config)
    arm = mark + LINES - 1
    kept = arm - (mark + h)

    a = lines_of(model, 1)
    assert sorted(a) == list(range(LINES - h + 1))
    running = a[LINES - h]
    assert running[0].timer_start == mark + h
    assert [w.column for w in running] == list(range(kept))
    assert not any(w.exact_length for w in running)

    # B's pixels from line W on, all in column 0, take the read port from the even words
    port = [c for c in range(h, kept) if c % 2 == 0]
    assert [w.column for w in running if w.mask == 0] == port
    reference = [word for word in words_of(a_reference(lines, config), 1) if word[0] < LINES - h or
                 (word[0] == LINES - h and word[1] < kept)]
    words = words_of(model, 1)
    assert [word[:2] for word in words] == [word[:2] for word in reference]
    assert [word for word in words if word[3]] == [word for word in reference if word[:2] not in
                                                   [(LINES - h, c) for c in port]]
    last_a = max(n for n, w in enumerate(model.outputs) if w.subframe_index == 1)
    assert all(w.subframe_index <= 1 for w in model.outputs[:last_a])

    # B's line 171 still gives way, and its own timer lines follow at its period of one clock
    assert model.dropped == [(2, r, COLUMNS) for r in range(LINES - h)]
    b = lines_of(model, 2)
    assert sorted(b) == list(range(LINES - h, LINES))
    assert [b[r][0].timer_start for r in sorted(b)] == [arm + 1 + k for k in range(h)]
    assert all(w.flagged for words in b.values() for w in words)
    assert model.status.format_error
    assert model.status.hist_valid == [False, False]


DROPPED_AFTER_CUT = {3: [], 5: [0], 7: [0, 1]}


@pytest.mark.parametrize("window_size", [3, 5, 7])
def test_dropped_rows_leave_hist_valid(window_size):
    # S0's timer lines are still out when Sc cuts the one-line Sa, so Sc drops
    # its first rows and must not set f0, or Sd reads them from memory
    config = Config(window_size=window_size)
    h = config.half
    period = COLUMNS + 8
    starts = [16, 16 + COLUMNS] + [16 + COLUMNS + period * k for k in range(1, LINES - 2)]
    starts.append(starts[-1] + 30000)
    first = [(start, row == 0, row == 0, FLAT[0][row]) for row, start in enumerate(starts)]
    t = starts[-1]
    single = subframe_lines(t + 524, 1, 1)
    third = subframe_lines(t + 756, 0, LINES)
    fourth = subframe_lines(third[-1][0] + (h + 2) * period, 1, LINES)
    stream = lines_stream(first + single + third + fourth)

    # memory as a clean pair of the same scene left it before the reset
    before = run(flat_stream(2, window_size=window_size), config).history_word(0, 0)
    model = run(stream, config, memory_fill=before)
    other = run(stream, config, memory_seed=5)

    dropped = DROPPED_AFTER_CUT[window_size]
    assert flagged_rows(model, 0) == list(range(LINES))
    assert lines_of(model, 1) == {}
    assert [(index, row) for index, row, _ in model.dropped if index == 2] == [(2, row) for row in dropped]
    assert sorted(lines_of(model, 2)) == list(range(len(dropped), LINES))
    assert flagged_rows(model, 2) == []

    d = lines_of(model, 3)
    assert sorted(d) == list(range(LINES))
    assert flagged_rows(model, 3) == []
    assert model.status.hist_valid == [not dropped, True]
    assert all(w.invalid and w.depth == 0 for r in dropped for w in d[r])
    assert [(w.data, w.subframe_index, w.row, w.column) for w in model.outputs] == \
        [(w.data, w.subframe_index, w.row, w.column) for w in other.outputs]
