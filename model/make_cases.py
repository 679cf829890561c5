# Test case generator

import argparse
import math
import random
import sys
import textwrap
import time
from dataclasses import dataclass, field
from pathlib import Path

from xcorr_model import (CHANNELS, Baseline, D_MAX, MARKER_BIT, PAIR_NAMES, V_LIMIT, WORD_STATUS, Apply,
                         DelayModel, Settings, XcorrModel, pack_lanes, to_unsigned)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Steps that must follow a frame's last step before the frame is expected,
# so that the pipeline behind the aligner has drained it.
FLUSH_STEPS = 64

# Lags of the chip that the cases are written for
LAGS = 6

SAMPLE = 2**38


def delay_field(samples):
    """Programmed delay in samples beyond D_MIN as a D register value"""
    return round(samples * SAMPLE)


def rate_field(samples_per_us):
    return round(samples_per_us * 2**46)


@dataclass
class Case:
    name: str
    summary: str
    samples: int
    baseline_shift: int
    frame_length: int = 128
    ack: int = 1
    applies: list = field(default_factory=list)
    lanes: list = None
    full_frames: int = None
    final_delays: bool = False


# Signal synthesis

class Sky:
    """Common intensity fluctuation, smooth enough to be read at fractional times"""

    def __init__(self, rng, start, stop):
        self.start = start
        white = [rng.uniform(-math.sqrt(3), math.sqrt(3)) for _ in range(stop - start + 4)]
        self.coarse = [(white[i] + white[i + 1] + white[i + 2]) / math.sqrt(3) for i in range(len(white) - 2)]

    def at(self, moment):
        position = moment - self.start
        index = math.floor(position)
        fraction = position - index
        return self.coarse[index] * (1 - fraction) + self.coarse[index + 1] * fraction


def photocurrent(rng, sky, times, mean, common, noise, delay):
    """Samples of one channel, whose signal arrives delay(time) samples late"""
    values = []
    for time_index in times:
        value = mean + common * sky.at(time_index - delay(time_index)) + noise * rng.uniform(-math.sqrt(3), math.sqrt(3))
        values.append(max(0, min(255, math.floor(value + rng.random()))))
    return values


def model_delay(start_time, values, length):
    """Delay in samples of a model applied at start_time, for times from start_time on"""
    model = DelayModel()
    model.load(*values)
    delays = []
    for step in range(length):
        if step and step % 100 == 0:
            model.update()
        delays.append(2 + model.delay / SAMPLE)
    return lambda time_index: delays[min(max(time_index - start_time, 0), length - 1)]


def true_delay(total, programmed):
    """Arrival delay that the programmed delay makes up to total"""
    return lambda moment: total - programmed(moment)


def switched(before, after, moment_of_switch):
    return lambda moment: before(moment) if moment < moment_of_switch else after(moment)


def lane_fields(data, markers, skew=0):
    """Lane fields per edge; edge i carries time i - skew"""
    fields = []
    for edge in range(len(data)):
        time_index = edge - skew
        value = data[time_index] if time_index >= 0 else 0
        fields.append(value | (MARKER_BIT if time_index in markers else 0))
    return fields


# Cases

# Edges of full-scale samples in the workload, inside its frame 0
SATURATION_EDGES = (2000, 2500, 3000, 3500)


def workload():
    rng = random.Random(1001)
    samples = 45000
    first_marker = 200
    markers = set(range(first_marker, samples, 20000))
    models = (
        (delay_field(5.3125), 0, 0),
        (delay_field(2.0625), 0, -175000000),
        (delay_field(3.75), 0, 0),
        (delay_field(0.8125), rate_field(1.4 / 440), 0),
    )
    sky = Sky(rng, -64, samples + 64)
    total = 9.0
    means = (100.3, 99.85, 101.6, 100.05)
    lanes = []
    for channel in range(CHANNELS):
        programmed = model_delay(first_marker, models[channel], samples)
        delay = true_delay(total, programmed)
        data = photocurrent(rng, sky, range(samples), means[channel], 14.0, 10.0, delay)
        # drive channel 2 into positive saturation inside frame 0
        if channel == 2:
            for edge in SATURATION_EDGES:
                data[edge] = 255
        skew = 1 if channel == 2 else 0
        lanes.append(lane_fields(data, markers, skew))
    return Case("workload",
                "Common sky signal with independent noise on all four lanes, true delays of 1.7 to 6.2 "
                "samples matched by the programmed models (nonzero phase on every channel, channel 1 "
                "decelerating through an integer step, channel 3 drifting across two integer steps), "
                "lane 2 one edge late, markers every 20,000 edges, and four full-scale samples on "
                "channel 2 inside frame 0 that saturate its baseline output.",
                samples, 10, applies=[Apply(first_marker, models)], lanes=lanes)


def align_max_delay():
    rng = random.Random(1002)
    samples = 10600
    first_marker = 1200
    markers = {first_marker}
    models = (
        (D_MAX, rate_field(0.01), 0),
        (0, rate_field(-0.01), 0),
        (delay_field(3.25), 0, 0),
        (delay_field(1.5), 0, 0),
    )
    sky = Sky(rng, -1100, samples + 64)
    total = 1020.0
    means = (90.5, 110.25, 95.75, 105.125)
    lanes = []
    for channel in range(CHANNELS):
        programmed = model_delay(first_marker, models[channel], samples)
        delay = true_delay(total, programmed)
        data = photocurrent(rng, sky, range(samples), means[channel], 12.0, 10.0, delay)
        lanes.append(lane_fields(data, markers))
    return Case("align_max_delay",
                "Channel 0 at D_MAX (integer delay 1,015, phase 15) with a positive rate held by the "
                "clamp, channel 1 at zero with a negative rate held by the clamp, channels 2 and 3 small. "
                "The run starts 1,056 steps after the alignment marker.",
                samples, 8, applies=[Apply(first_marker, models)], lanes=lanes)


def model_straddle():
    rng = random.Random(1003)
    samples = 15500
    first_marker = 100
    markers = set(range(first_marker, samples, 6000))
    first_models = (
        (delay_field(2.5), 0, 0),
        (delay_field(4.25), 0, 0),
        (delay_field(1.125), 0, 0),
        (delay_field(6.0), 0, 0),
    )
    second_models = (
        (0xFFFFFFFFFFFF, 0, 0),
        (delay_field(7.75), rate_field(-0.002), 0),
        (delay_field(3.0625), 0, 0),
        (delay_field(0.5), 0, 0),
    )
    second_marker = first_marker + 6000
    sky = Sky(rng, -1100, samples + 64)
    total = 1020.0
    means = (100.5, 100.5, 99.25, 102.75)
    lanes = []
    for channel in range(CHANNELS):
        before = model_delay(first_marker, first_models[channel], samples)
        after = model_delay(second_marker, second_models[channel], samples)
        delay = true_delay(total, switched(before, after, second_marker))
        data = photocurrent(rng, sky, range(samples), means[channel], 12.0, 10.0, delay)
        lanes.append(lane_fields(data, markers))
    return Case("model_straddle",
                "Two applies six thousand edges apart with a new delay on every channel (channel 0 written "
                "above D_MAX, so it is clamped). The frame in progress at the second apply ends invalid "
                "with cause 2, and a new run starts 1,056 steps later.",
                samples, 6,
                applies=[Apply(first_marker, first_models), Apply(second_marker, second_models)], lanes=lanes)


def dark_mean(data, shift, frame_end, dark_start):
    """Mean after frame_end of a channel that is dark from dark_start on"""
    baseline = Baseline(shift)
    for step in range(frame_end + 1):
        baseline.update(0 if step >= dark_start else data[step], 0)
    return baseline.mean


def find_dark_start(data, shift, frame_end):
    """Latest dark start that leaves the mean's bits [23:8] at 1 or 2"""
    low, high = 0, frame_end
    while high - low > 1:
        middle = (low + high) // 2
        if dark_mean(data, shift, frame_end, middle) >> 8 <= 2:
            low = middle
        else:
            high = middle
    if not 1 <= dark_mean(data, shift, frame_end, low) >> 8 <= 2:
        raise ValueError("no dark start gives a small nonzero mean")
    return low


def dark_channel():
    rng = random.Random(1004)
    samples = 9600
    first_marker = 100
    shift = 6
    markers = {first_marker}
    models = tuple((delay_field(value), 0, 0) for value in (1.0, 2.0, 0.0, 2.0))
    sky = Sky(rng, -64, samples + 64)
    lanes_data = [
        photocurrent(rng, sky, range(samples), 120.25, 10.0, 12.0, lambda t: 3.0),
        photocurrent(rng, sky, range(samples), 128.5, 30.0, 6.0, lambda t: 2.0),
        [0] * samples,
        photocurrent(rng, sky, range(samples), 127.75, 30.0, 6.0, lambda t: 2.0),
    ]

    # darken channels 1 and 3 before the end of frame 0 so that their means
    # end the frame small but nonzero, which drives P13 into range saturation
    frame_end = 1056 + 128 * 32 - 1
    for channel in (1, 3):
        data = lanes_data[channel]
        dark_start = find_dark_start(data[first_marker:], shift, frame_end)
        for step in range(dark_start, frame_end + 1):
            data[first_marker + step] = 0

    lanes = [lane_fields(data, markers) for data in lanes_data]
    return Case("dark_channel",
                "Channel 2 is all zeros, so P02, P12 and P23 give 0 with the saturation flag. Channels 1 "
                "and 3 share a strong common signal and go dark shortly before the end of frame 0, so "
                "their means end the frame small but nonzero and the largest P13 results of frame 0 "
                "saturate at +(2**47 - 1) with the flag.",
                samples, shift, applies=[Apply(first_marker, models)], lanes=lanes)


def partial_marker():
    rng = random.Random(1005)
    samples = 28000
    first_marker = 100
    markers = set(range(first_marker, samples, 6000))
    lost_marker = first_marker + 6000
    models = (
        (delay_field(1.5), 0, 0),
        (delay_field(3.25), 0, 0),
        (delay_field(2.0), 0, 0),
        (delay_field(0.75), 0, 0),
    )
    sky = Sky(rng, -64, samples + 64)
    total = 6.0
    means = (98.5, 101.25, 100.75, 99.125)
    lanes = []
    for channel in range(CHANNELS):
        programmed = model_delay(first_marker, models[channel], samples)
        delay = true_delay(total, programmed)
        data = photocurrent(rng, sky, range(samples), means[channel], 12.0, 10.0, delay)
        lane_markers = set(markers)
        if channel == 2:
            lane_markers = (lane_markers - {lost_marker}) | {lost_marker + 3}
        lanes.append(lane_fields(data, lane_markers))
    return Case("partial_marker",
                "Aligned run, then lane 2's second marker comes 3 edges late, so the heads at lane 0 edge "
                "6,100 carry markers on lanes 0, 1 and 3 only. Alignment is lost with the marker cause on "
                "lane 2, no step is taken, and frame 1 ends invalid with cause 1. The marked heads stay, "
                "lane 2 discards three samples, and the chip realigns at once with lane 2 three samples "
                "later than before. That skew is lost again at the next marker (lane 0 edge 12,097, "
                "cause on lanes 0, 1 and 3, no frame in progress), and the chip realigns at edge 12,100. "
                "The models are stale, and a loss cancels a pending apply, so the same models are applied "
                "again at edge 18,100 (the bench writes MODEL_APPLY after the second loss).",
                samples, 6, applies=[Apply(first_marker, models), Apply(first_marker + 18000, models)],
                lanes=lanes)


def ring():
    rng = random.Random(1006)
    samples = 140500
    first_marker = 50
    markers = set(range(first_marker, samples, 50000))
    models = tuple((delay_field(value), 0, 0) for value in (0.5, 1.25, 2.0, 0.0625))
    sky = Sky(rng, -64, samples + 64)
    total = 4.0
    means = (100.25, 100.5, 100.75, 101.0)
    lanes = []
    for channel in range(CHANNELS):
        programmed = model_delay(first_marker, models[channel], samples)
        delay = true_delay(total, programmed)
        data = photocurrent(rng, sky, range(samples), means[channel], 10.0, 10.0, delay)
        lanes.append(lane_fields(data, markers))
    return Case("ring",
                "Thirty-four frames without acknowledgement, so frames 0 and 1 are overwritten unread "
                "and RING_OVERRUNS reaches 2. Status words of every frame and all words of the last "
                "three frames are listed.",
                samples, 4, ack=0, applies=[Apply(first_marker, models)], lanes=lanes, full_frames=3)


def fold_read():
    rng = random.Random(1007)
    samples = 9400
    first_marker = 50
    markers = {first_marker}
    models = tuple((delay_field(value), 0, 0) for value in (2.5, 0.0, 1.75, 3.0))
    sky = Sky(rng, -64, samples + 64)
    total = 6.0
    means = (127.5, 126.25, 128.75, 125.0)
    lanes = []
    for channel in range(CHANNELS):
        programmed = model_delay(first_marker, models[channel], samples)
        delay = true_delay(total, programmed)
        data = photocurrent(rng, sky, range(samples), means[channel], 30.0, 25.0, delay)
        lanes.append(lane_fields(data, markers))
    return Case("fold_read",
                "Short run with large, strongly correlated signals, so that lag sums change in many bits "
                "at every fold, for host reads timed onto folds.",
                samples, 4, applies=[Apply(first_marker, models)], lanes=lanes)


def lag_check():
    rng = random.Random(1008)
    samples = 9400
    first_marker = 50
    markers = {first_marker}
    models = tuple((0, 0, 0) for _ in range(CHANNELS))
    noise = [[max(0, min(255, math.floor(100 + 20 * rng.uniform(-math.sqrt(3), math.sqrt(3)) + rng.random())))
              for _ in range(samples + 8)] for _ in range(2)]
    offset = 4
    channel0 = noise[0][offset:offset + samples]
    channel1 = noise[0][offset - 3:offset - 3 + samples]
    channel2 = noise[1][offset:offset + samples]
    channel3 = noise[1][offset + 2:offset + 2 + samples]
    lanes = [lane_fields(data, markers) for data in (channel0, channel1, channel2, channel3)]
    return Case("lag_check",
                "Channel 1 is channel 0 delayed by 3 samples and channel 3 is channel 2 advanced by 2 "
                "samples, with zero programmed delay. P01 peaks at lag -3 (word 0) and P23 at lag +2 "
                "(word 5).",
                samples, 4, applies=[Apply(first_marker, models)], lanes=lanes)


def saturation():
    rng = random.Random(1009)
    samples = 5400
    first_marker = 50
    markers = {first_marker}

    # Place channel 2's fraction just above a phase step and channel 3's just below one, so that a
    # rate that failed to saturate would move either phase within a few updates.
    models = (
        (delay_field(1.5), 0, 0),
        (delay_field(0.75), 0, 0),
        (delay_field(100.25) + 2**26, to_unsigned(-2**46 + 2**32, 48), to_unsigned(-2**31, 32)),
        (delay_field(1.5) - 2**26, V_LIMIT, 2**31 - 1),
    )
    sky = Sky(rng, -128, samples + 64)
    total = 110.0

    # Channel 0 repeats three high samples and two low ones, so its mean sits near 150
    channel0 = [rng.randint(235, 255) if index % 5 < 3 else rng.randint(0, 6) for index in range(samples)]

    # Channel 1 has a high mean and drops to zero for two samples in every 41
    channel1 = photocurrent(rng, sky, range(samples), 170.0, 25.0, 10.0, lambda t: 2.75)
    for index in range(0, samples, 41):
        channel1[index:index + 2] = [0, 0]

    lanes_data = [channel0, channel1]
    for channel in (2, 3):
        programmed = model_delay(first_marker, models[channel], samples)
        lanes_data.append(photocurrent(rng, sky, range(samples), 100.0, 20.0, 10.0,
                                       true_delay(total, programmed)))
    lanes = [lane_fields(data, markers) for data in lanes_data]
    return Case("saturation",
                "Channel 0 alternates three samples near full scale with two near zero, and channel 1 "
                "has a mean near 170 with two zero samples in every 41, so both drive the baseline "
                "output to -128 and, at phases 8 and 12, the interpolator output to -32. Channel 2's "
                "first update gives a rate of exactly -2**46, which saturates to -(2**46 - 1) and "
                "is held there. Channel 3 starts at the largest rate with the largest acceleration, "
                "so the rate is held at 2**46 - 1 from the first update. The settings give the "
                "DELAY_NOW value of each channel after the last step.",
                samples, 4, applies=[Apply(first_marker, models)], lanes=lanes, final_delays=True)


CASE_BUILDERS = (workload, align_max_delay, model_straddle, dark_channel, partial_marker, ring, fold_read,
                 lag_check, saturation)


# Output

def model_case(case):
    settings = Settings(lags=LAGS, baseline_shift=case.baseline_shift, frame_length=case.frame_length,
                        applies=list(case.applies))
    return XcorrModel(settings).run(case.lanes)


def listed_frames(case, model):
    """Frames expected at the ports, each with the words that are listed"""
    listed = []
    for frame in model.frames:
        if frame.end == "normal" and frame.taken + FLUSH_STEPS > model.steps_taken:
            continue
        listed.append(frame)
    normal = [frame.number for frame in listed if frame.end == "normal"]
    full = set(normal[-case.full_frames:]) if case.full_frames else set(normal)
    rows = []
    for frame in listed:
        for pair in range(len(PAIR_NAMES)):
            words = frame.words[pair]
            for word in sorted(words):
                if frame.number in full or word == WORD_STATUS:
                    rows.append((frame.number, pair, word, words[word]))
    return listed, rows


def delay_now_values(case, model):
    """DELAY_NOW of each channel after the last step, for cases that check it"""
    if not case.final_delays:
        return []
    return [(delay.delay >> 34) & 0x3FFF for delay in model.models]


def settings_text(case, frame_count, delays=()):
    lines = [
        "# generated by model/make_cases.py, do not edit",
        f"samples {case.samples}",
        f"lags {LAGS}",
        f"baseline_shift {case.baseline_shift}",
        f"frame_length {case.frame_length}",
    ]
    previous = None
    for apply in case.applies:
        if apply.models != previous:
            for channel, (delay, rate, acceleration) in enumerate(apply.models):
                lines.append(f"model {channel} {to_unsigned(delay, 48):012x} {to_unsigned(rate, 48):012x} "
                             f"{to_unsigned(acceleration, 32):08x}")
        lines.append(f"apply_at {apply.edge}")
        previous = apply.models
    lines.append(f"ack {case.ack}")
    lines.append(f"expect_frames {frame_count}")
    for channel, value in enumerate(delays):
        lines.append(f"delay_now {channel} {value:04x}")
    return "\n".join(lines) + "\n"


def write_case(case, model):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    assert all(len(lane) == case.samples for lane in case.lanes)

    words = pack_lanes(case.lanes)
    (folder / "lanes.hex").write_text("".join(f"{word:09x}\n" for word in words))

    listed, rows = listed_frames(case, model)
    (folder / "frames.txt").write_text("".join(f"{frame} {pair} {word} {value:016x}\n"
                                               for frame, pair, word, value in rows))
    (folder / "settings.txt").write_text(settings_text(case, len(listed), delay_now_values(case, model)))
    (folder / "latency.txt").write_text("".join(f"{channel} {marker} {step}\n"
                                                for channel, marker, step in model.marker_latency()))
    return listed


def frame_summary(listed):
    normal = [frame.number for frame in listed if frame.end == "normal"]
    invalid = [f"{frame.number} (cause {frame.cause})" for frame in listed if frame.end == "invalid"]
    text = f"{len(normal)} normal"
    if invalid:
        text += ", invalid " + ", ".join(invalid)
    return text


def readme_text(entries):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file below this folder is generated by ``model/make_cases.py`` from the reference",
        "model and fixed seeds. Do not edit them. To regenerate all cases, run::",
        "",
        "    python3 model/make_cases.py",
        "",
        "Each case folder holds ``lanes.hex`` (one 36-bit word per lane clock edge, lane k in bits",
        "[9k+8:9k], marker in bit 8 of the field), ``settings.txt`` (what the testbench programs,",
        "and for some cases ``delay_now channel value``, the expected ``DELAY_NOW`` after the last",
        "step), ``frames.txt`` (``frame pair word value`` for each expected bank word) and",
        "``latency.txt`` (``channel marker_step zero_phase_step`` for the shared markers of the",
        "first alignment, with steps counted from the alignment marker).",
        "",
        "A frame is listed only if at least 64 steps follow its last step in ``lanes.hex``, so that",
        "the pipeline has drained it. Invalid frames are listed by their status word alone.",
        "",
        "=================  =======  ===========  ==================================================",
        "case               samples  shift, L     frames listed",
        "=================  =======  ===========  ==================================================",
    ]
    for case, listed in entries:
        lines.append(f"{case.name:<17}  {case.samples:<7}  {case.baseline_shift:>2}, {case.frame_length:<7}  "
                     f"{frame_summary(listed)}")
    lines.append("=================  =======  ===========  ==================================================")
    lines.append("")
    for case, _ in entries:
        lines += [case.name, "-" * len(case.name), "", textwrap.fill(case.summary, 90), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the test cases into tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    builders = [builder for builder in CASE_BUILDERS if not arguments.names or builder.__name__ in arguments.names]
    if arguments.names and len(builders) != len(arguments.names):
        sys.exit(f"unknown case among {arguments.names}")

    entries = []
    for builder in builders:
        started = time.time()
        print(f"case {builder.__name__}: building lanes", flush=True)
        case = builder()
        print(f"case {case.name}: running model on {case.samples} edges", flush=True)
        model = model_case(case)
        listed = write_case(case, model)
        print(f"case {case.name}: {model.steps_taken} steps, frames {frame_summary(listed)}, "
              f"{time.time() - started:.1f} s", flush=True)
        for alignment, step, edge, text in model.events:
            print(f"    alignment {alignment} step {step} lane 0 edge {edge}: {text}")
        entries.append((case, listed))

    if not arguments.names:
        (CASES / "README.rst").write_text(readme_text(entries))
        print("wrote tests/cases/README.rst")


if __name__ == "__main__":
    main()
