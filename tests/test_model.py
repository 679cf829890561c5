# Reference model tests

import functools
import math
import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import coefficients  # noqa: E402
import make_cases  # noqa: E402
import xcorr_model as model  # noqa: E402

SPECIFICATION = ROOT / "doc" / "specification.rst"


@functools.lru_cache(maxsize=None)
def run_case(builder):
    case = builder()
    settings = model.Settings(lags=make_cases.LAGS, baseline_shift=case.baseline_shift, frame_length=case.frame_length,
                              applies=list(case.applies))
    return case, model.XcorrModel(settings).run(case.lanes)


def marked_lanes(length, markers, value=100):
    """Constant lanes with markers given per lane as sets of edges"""
    return [[value | (model.MARKER_BIT if edge in markers[lane] else 0) for edge in range(length)]
            for lane in range(model.CHANNELS)]


def zero_models():
    return tuple((0, 0, 0) for _ in range(model.CHANNELS))


# Dither generator

def test_lfsr_first_values():
    expected = {
        0x2F6B1C35: [0x2F6B1C35, 0x97958E19, 0xCBEAC70F, 0xE5D56384],
        0x5A3D9E47: [0x5A3D9E47, 0xAD3ECF20, 0x569F6790, 0x2B4FB3C8],
        0x71C48B29: [0x71C48B29, 0xB8C24597, 0xDC4122C8, 0x6E209164],
        0x6E15D3A3: [0x6E15D3A3, 0xB72AE9D2, 0x5B9574E9, 0xADEABA77],
    }
    assert tuple(expected) == model.SEEDS
    for seed, words in expected.items():
        assert model.dither_words(seed, 4) == words


def test_lfsr_matches_bit_level_register():
    # shift right, the output bit feeds back into bits 31, 21, 1 and 0
    for seed in model.SEEDS:
        bits = [(seed >> index) & 1 for index in range(32)]
        for word in model.dither_words(seed, 500):
            assert word == sum(bit << index for index, bit in enumerate(bits))
            output = bits[0]
            bits = bits[1:] + [0]
            for tap in (31, 21, 1, 0):
                bits[tap] ^= output


# Baseline

def test_mean_shift_sequence():
    assert [model.mean_shift(step, 4) for step in range(20)] == \
        [0, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4]
    assert model.mean_shift(10**12, 14) == 14


@pytest.mark.parametrize("shift, warm_step", [(4, 15), (6, 63), (10, 1023), (14, 16383)])
def test_warm_step(shift, warm_step):
    assert not model.is_warm(warm_step - 1, shift)
    assert model.is_warm(warm_step, shift)
    assert model.mean_shift(warm_step - 1, shift) == shift - 1
    assert model.mean_shift(warm_step, shift) == shift


def test_baseline_first_means_and_outputs():
    baseline = model.Baseline(10)
    outputs = [baseline.update(sample, 0) for sample in (10, 20, 30)]
    assert outputs == [10, 10, 15]
    assert baseline.mean == 22 * 2**16 + 2**15

    # the output uses the mean from before the update, rounded with dither
    assert baseline.update(40, 0) == 17
    baseline = model.Baseline(10)
    for sample in (10, 20, 30):
        baseline.update(sample, 0)
    assert baseline.update(40, 0x8000) == 18


def test_baseline_output_saturates():
    baseline = model.Baseline(4)
    assert baseline.update(255, 0xFFFF) == 127
    for _ in range(100):
        baseline.update(255, 0)
    assert baseline.update(0, 0xFFFF) == -128


def test_baseline_arithmetic_shift_floors():
    baseline = model.Baseline(4)
    baseline.update(1, 0)
    baseline.update(0, 0)
    assert baseline.mean == 2**15
    baseline.mean = 1
    baseline.step = 100
    baseline.update(0, 0)
    assert baseline.mean == 0


def test_dither_removes_bias():
    rng = random.Random(7)
    warm_up = 2000
    count = 40000

    def lag_zero_sum(dithered):
        baselines = [model.Baseline(10), model.Baseline(10)]
        words = [model.dither_words(seed, warm_up + count) for seed in model.SEEDS[:2]]
        total = 0
        squares = [0, 0]
        for step in range(warm_up + count):
            values = []
            for channel in range(2):
                sample = math.floor(100.3 + 8 * rng.uniform(-1.7, 1.7) + rng.random())
                word = words[channel][step] if dithered else 0
                output = baselines[channel].update(sample, word)
                values.append(model.interpolate([0, output, 0, 0], 0, word))
            if step >= warm_up:
                total += values[0] * values[1]
                for channel in range(2):
                    squares[channel] += values[channel] ** 2
        sigma = math.sqrt(squares[0] * squares[1] / count)
        return total, sigma

    total, sigma = lag_zero_sum(True)
    assert abs(total) < 4 * sigma
    total, sigma = lag_zero_sum(False)
    assert abs(total) > 8 * sigma


# Delay model

def test_delay_clamps_at_maximum():
    delay = model.DelayModel()
    delay.load(model.D_MAX - 10, 2**20, 0)
    delay.update()
    assert delay.delay == model.D_MAX
    assert delay.integer == 1015
    assert delay.phase == 15
    assert delay.effective == 1017

    delay.load(2**48 - 1, 0, 0)
    assert delay.delay == model.D_MAX


def test_delay_clamps_at_zero():
    delay = model.DelayModel()
    delay.load(5, model.to_unsigned(-2**20, 48), 0)
    delay.update()
    assert delay.delay == 0
    assert delay.effective == model.D_MIN


def test_rate_saturates():
    delay = model.DelayModel()
    delay.load(0, model.V_LIMIT - 1, 2)
    delay.update()
    assert delay.rate == model.V_LIMIT
    delay.load(2**40, model.to_unsigned(-model.V_LIMIT + 1, 48), model.to_unsigned(-2, 32))
    delay.update()
    assert delay.rate == -model.V_LIMIT


def test_delay_update_uses_rate_before_its_update():
    delay = model.DelayModel()
    delay.load(0, 2**20, 2**10)
    delay.update()
    assert delay.delay == 2**12
    assert delay.rate == 2**20 + 2**11
    delay.update()
    assert delay.delay == 2**12 + ((2**20 + 2**11) >> 8)


def test_updates_every_100_steps_from_apply():
    quarter = 2**36
    second = (tuple((3 * 2**38, 2**44, 0) for _ in range(model.CHANNELS)))
    settings = model.Settings(baseline_shift=4, applies=[model.Apply(5, zero_models()), model.Apply(155, second)])
    lanes = marked_lanes(900, [{5, 155}] * 4)
    result = model.XcorrModel(settings, trace=True).run(lanes)
    delays = [entry[0] for entry in result.delay_trace]
    changes = [step for step in range(1, len(delays)) if delays[step] != delays[step - 1]]
    assert changes == [150, 250, 350, 450, 550, 650, 750, 850]
    assert delays[150] == 3 * 2**38
    assert delays[250] == 3 * 2**38 + quarter


# Interpolator

def test_phase_zero_is_quarter_with_dither():
    for sample in range(-128, 128):
        outputs = []
        for offset in range(512):
            word = (offset << 23) | 0x5A5A5
            output = model.interpolate([77, sample, -50, 3], 0, word)
            assert output == max(-32, min(31, (128 * sample + offset) // 512))
            outputs.append(output)
        if sample <= 124:
            assert sum(outputs) == 128 * sample


def test_coefficient_rows_sum_to_128():
    for row in coefficients.coefficient_table():
        assert sum(row) == 128


def test_coefficients_match_specification():
    text = SPECIFICATION.read_text()
    match = re.search(r"^phase\s+h0\s+h1\s+h2\s+h3\n=+[ =]*\n((?:\d+(?:\s+-?\d+){4}\n){16})", text, re.MULTILINE)
    assert match, "interpolator table not found in the specification"
    table = [[int(value) for value in line.split()[1:]] for line in match.group(1).splitlines()]
    assert table == coefficients.coefficient_table()
    assert model.COEFFICIENTS == table


def test_phase_moves_toward_older_samples():
    # taps of a ramp that falls by 16 per sample of delay, nodes at delays -1, 0, 1, 2
    for phase, row in enumerate(coefficients.coefficient_table()):
        first_moment = sum(weight * node for weight, node in zip(row, coefficients.NODES))
        assert abs(first_moment - 8 * phase) <= 1


# Correlator

def test_lag_convention():
    _, result = run_case(make_cases.lag_check)
    frames = [frame for frame in result.frames if frame.end == "normal"]
    assert len(frames) == 2
    for frame in frames:
        lags = make_cases.LAGS
        for pair, word in ((0, lags // 2 - 3), (5, lags // 2 + 2)):
            sums = frame.sums[pair]
            peak = max(range(lags), key=lambda index: sums[index])
            assert peak == word
            assert sums[peak] > 10 * max(abs(value) for index, value in enumerate(sums) if index != peak)


def running_model():
    result = model.XcorrModel(model.Settings(frame_length=128))
    result.state = model.RUNNING
    result.history = [[0] * 5 for _ in range(model.CHANNELS)]
    result.start_frame()
    return result


def test_fold_block_sums_at_extremes():
    result = running_model()
    for _ in range(2 * model.BLOCK_STEPS):
        result.correlate([-32, -32, 31, -32])
    sums = result.frame.sums
    assert sums[0] == [2 * model.BLOCK_SUM_MAX - 1024 * abs(lag) for lag in range(-4, 4)]
    assert sums[1][4] == 2 * model.BLOCK_SUM_MIN


def test_fold_block_sums_in_range():
    rng = random.Random(11)
    result = running_model()
    previous = [[0] * 8 for _ in range(6)]
    for block in range(60):
        assert result.frame.folds == block
        for _ in range(model.BLOCK_STEPS):
            result.correlate([rng.choice((-32, 31, rng.randint(-32, 31))) for _ in range(model.CHANNELS)])
        for pair in range(6):
            for word in range(8):
                block_sum = result.frame.sums[pair][word] - previous[pair][word]
                assert model.BLOCK_SUM_MIN <= block_sum <= model.BLOCK_SUM_MAX
        previous = [list(row) for row in result.frame.sums]


# Normalizer

def test_normalizer_zero_product():
    assert model.normalize(12345, 0, 100 << 16) == (0, True)
    assert model.normalize(0, 255, 100 << 16) == (0, True)


def test_normalizer_range_saturation():
    product = 3 * 5
    means = (3 << 8, 5 << 8)
    assert model.normalize(product * 2**15, *means) == (2**47 - 1, True)
    assert model.normalize(-product * 2**15, *means) == (-(2**47 - 1), True)
    assert model.normalize(product * 2**15 - 1, *means) == ((product * 2**15 - 1) * 2**32 // product, False)


def test_normalizer_sign_and_exact_values():
    one = 1 << 16
    assert model.normalize(5, one, one) == (5 << 16, False)
    assert model.normalize(-5, one, one) == (-(5 << 16), False)
    assert model.normalize(1, 2 << 8, 3 << 8) == (715827882, False)
    assert model.normalize(-1, 2 << 8, 3 << 8) == (-715827882, False)
    assert model.normalize(0, 2 << 8, 3 << 8) == (0, False)

    # only bits [23:8] of each mean count
    assert model.normalize(7, (one * 2) | 0xFF, one) == (7 << 15, False)


# Registers

def test_frame_length_clamps():
    assert [model.clamp_frame_length(value) for value in (0, 127, 128, 2048, 2**24 - 1, 2**24, 2**32 - 1)] == \
        [128, 128, 128, 2048, 2**24 - 1, 2**24 - 1, 2**24 - 1]


def test_baseline_shift_clamps():
    assert [model.clamp_baseline_shift(value) for value in (0, 3, 4, 14, 15)] == [4, 4, 4, 14, 15]


# Bank words

def test_status_word_layout():
    assert model.status_word(5, True, True, 2, True, 7) == 0x0000071B00000005
    assert model.status_word(0xFFFFFFFF, True, False, 0, False, 0) == 0x00000001FFFFFFFF
    assert model.status_word(33, True, True, 1, False, 1) == 0x0000010700000021


def test_data_word_layouts():
    assert model.means_word(0xABCDEF, 0x123456) == 0x00123456_00ABCDEF
    assert model.timestamp_word(0x123456789ABC, 0x5A, 3) == 0x035A_1234_5678_9ABC
    assert model.result_word(-1, False) == 0x8000_FFFF_FFFF_FFFF
    assert model.result_word(2**47 - 1, True) == 0xC000_7FFF_FFFF_FFFF
    assert model.result_word(-(2**47 - 1), True) == 0xC000_8000_0000_0001
    assert model.lag_sum_word(-1) == 0x0000_00FF_FFFF_FFFF


def test_frame_words():
    _, result = run_case(make_cases.lag_check)
    frame = result.frames[0]
    words = frame.words[0]
    assert words[model.WORD_TIMESTAMP] == 0x0101_0000_0000_0420
    assert words[model.WORD_STATUS] == 0x0000_0101_0000_0000
    assert words[model.WORD_MEANS] == frame.means[0] | (frame.means[1] << 32)
    assert sorted(words) == list(range(make_cases.LAGS)) + [13, 14, 15]
    assert frame.first_step == 1056 and frame.last_step == 1056 + 4096 - 1
    assert frame.folds == 128


# Alignment

def steps_of(lanes):
    return list(model.aligned_steps(lanes))


def test_alignment_absorbs_small_skew():
    events = steps_of(marked_lanes(40, [{10}, {12}, {14}, {10}]))
    assert events[0] == ("gain", (10, 12, 14, 10))
    assert events[1] == ("step", (10, 12, 14, 10), [100] * 4, True)


def test_alignment_drops_marker_held_through_overrun():
    events = steps_of(marked_lanes(100, [{5, 60}, {60}, {60}, {60}]))
    assert events[0] == ("gain", (60, 60, 60, 60))


def test_alignment_refuses_phase_dependent_skew():
    with pytest.raises(ValueError):
        steps_of(marked_lanes(100, [{5}, {15}, {15}, {15}]))


def test_partial_marker_loses_alignment():
    events = steps_of(marked_lanes(200, [{10, 50, 150}, {10, 50, 150}, {10, 53, 150}, {10, 50, 150}]))
    losses = [event for event in events if event[0] == "loss"]
    gains = [event for event in events if event[0] == "gain"]
    assert losses == [("loss", (2,), (50, 50, 50, 50)), ("loss", (0, 1, 3), (147, 147, 150, 147))]
    assert gains == [("gain", (10, 10, 10, 10)), ("gain", (50, 50, 53, 50)), ("gain", (150, 150, 150, 150))]


# Run control

@pytest.mark.parametrize("shift, start", [(4, 1056), (10, 1056), (11, 2047)])
def test_run_starts_after_settling_and_warm_baseline(shift, start):
    settings = model.Settings(baseline_shift=shift, applies=[model.Apply(3, zero_models())])
    result = model.XcorrModel(settings).run(marked_lanes(start + 40, [{3}] * 4))
    runs = [step for _, step, _, text in result.events if text == "run started"]
    assert runs == [start]


def test_apply_during_run_ends_frame():
    _, result = run_case(make_cases.model_straddle)
    ends = [(frame.number, frame.end, frame.cause, frame.first_step, frame.epoch) for frame in result.frames]
    assert ends == [(0, "normal", 0, 1056, 1), (1, "invalid", 2, 5152, 1),
                    (2, "normal", 0, 7056, 2), (3, "normal", 0, 11152, 2)]
    assert result.models[0].delay == model.D_MAX
    assert result.frames[1].words[3][model.WORD_STATUS] == 0x0000_010B_0000_0001


def test_loss_ends_frame_and_models_are_stale():
    _, result = run_case(make_cases.partial_marker)
    ends = [(frame.number, frame.end, frame.cause, frame.alignments, frame.epoch) for frame in result.frames]
    assert ends == [(0, "normal", 0, 1, 1), (1, "invalid", 1, 1, 1), (2, "normal", 0, 3, 2), (3, "normal", 0, 3, 2)]


def test_no_run_without_apply_after_loss():
    markers = [{10, 1200, 2400}, {10, 1200, 2400}, {10, 1203, 2400}, {10, 1200, 2400}]
    settings = model.Settings(baseline_shift=4, applies=[model.Apply(10, zero_models())])
    result = model.XcorrModel(settings).run(marked_lanes(4000, markers))
    texts = [text for _, _, _, text in result.events]
    assert texts.count("run started") == 1
    assert result.state == model.STOPPED
    assert result.alignments == 3


def test_dark_channel_results():
    _, result = run_case(make_cases.dark_channel)
    first = result.frames[0]
    for pair in (1, 3, 5):
        assert all(value == (0, True) for value in first.results[pair])
    assert first.means[1] >> 8 in (1, 2) and first.means[3] >> 8 in (1, 2)
    saturated = [flag for _, flag in first.results[4]]
    assert any(saturated) and not all(saturated)
    assert first.words[4][model.WORD_STATUS] >> 36 & 1


def test_saturation_case_reaches_every_limit(monkeypatch):
    values = {"y": [], "z": []}
    baseline_update = model.Baseline.update
    interpolate = model.interpolate

    # Record each output before it saturates
    def record_baseline(baseline, sample, dither):
        values["y"].append((sample * 2**16 - baseline.mean + (dither & 0xFFFF)) >> 16)
        return baseline_update(baseline, sample, dither)

    def record_interpolate(taps, phase, dither):
        total = sum(weight * tap for weight, tap in zip(model.COEFFICIENTS[phase], taps))
        values["z"].append((phase, (total + (dither >> 23)) >> 9))
        return interpolate(taps, phase, dither)

    monkeypatch.setattr(model.Baseline, "update", record_baseline)
    monkeypatch.setattr(model, "interpolate", record_interpolate)
    case = make_cases.saturation()
    settings = model.Settings(lags=make_cases.LAGS, baseline_shift=case.baseline_shift,
                              frame_length=case.frame_length, applies=list(case.applies))
    result = model.XcorrModel(settings).run(case.lanes)
    assert [frame.end for frame in result.frames] == ["normal"]

    # Four values per step, in channel order; the run starts 1,056 steps after the apply
    running_y = values["y"][4 * 1056:]
    for channel, phase in ((0, 8), (1, 12)):
        assert sum(value < -128 for value in running_y[channel::4]) > 100
        assert sum(value < -32 and value_phase == phase for value_phase, value in values["z"][channel::4]) > 100

    # Channel 2 reaches -2**46 and is held at the lower rate limit, channel 3 is held at the upper one
    assert result.models[2].rate == -model.V_LIMIT
    assert result.models[3].rate == model.V_LIMIT
    first = model.DelayModel()
    first.load(*case.applies[0].models[2])
    assert first.rate + 2 * first.acceleration == -2**46
    assert [result.models[channel].phase for channel in range(model.CHANNELS)] == [8, 12, 4, 7]


# Generated cases

@pytest.mark.parametrize("builder", make_cases.CASE_BUILDERS, ids=lambda builder: builder.__name__)
def test_committed_case_matches_generator(builder):
    case, result = run_case(builder)
    folder = ROOT / "tests" / "cases" / case.name
    lanes = "".join(f"{word:09x}\n" for word in model.pack_lanes(case.lanes))
    listed, rows = make_cases.listed_frames(case, result)
    frames = "".join(f"{frame} {pair} {word} {value:016x}\n" for frame, pair, word, value in rows)
    latency = "".join(f"{channel} {marker} {step}\n" for channel, marker, step in result.marker_latency())
    assert (folder / "lanes.hex").read_text() == lanes
    assert (folder / "frames.txt").read_text() == frames
    assert (folder / "latency.txt").read_text() == latency
    delays = make_cases.delay_now_values(case, result)
    assert (folder / "settings.txt").read_text() == make_cases.settings_text(case, len(listed), delays)


def test_lane_packing_round_trip():
    lanes = [[(lane * 37 + edge) & 0x1FF for edge in range(10)] for lane in range(4)]
    assert model.unpack_lanes(model.pack_lanes(lanes)) == lanes
    assert model.pack_lanes([[0x1FF], [0], [0], [0x101]]) == [0x1FF | (0x101 << 27)]
