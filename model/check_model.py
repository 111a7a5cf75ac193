#!/usr/bin/env python3
# Reference model self checks

import argparse
import os
import sys

# limit numerical library threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

import gen_cases
import melodica
import stream
import testimage
import weights as weight_memory

IDENTITY_SIZES = [(512, 16), (512, 17), (700, 18), (961, 19), (1280, 16), (1280, 17), (1920, 18), (1920, 19),
                  (3840, 16), (3840, 17)]
REFLECTION_WIDTHS = [512, 700, 960, 961, 964, 968, 969, 1280, 1920, 1921, 2881, 3000, 3840]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        else:
            self.passed += 1
            print(f"PASS {name}")


def mismatches(label, expected, actual, limit=3):
    """Differences between two integer arrays, as readable lines."""
    expected = np.asarray(expected)
    actual = np.asarray(actual)
    if expected.shape != actual.shape:
        return [f"{label}: shape {actual.shape} against {expected.shape}"]
    positions = np.argwhere(expected != actual)
    lines = []
    for position in positions[:limit]:
        index = tuple(int(value) for value in position)
        lines.append(f"{label} at {index}: {actual[index]} against {expected[index]}")
    if len(positions) > limit:
        lines.append(f"{label}: {len(positions)} values differ")
    return lines


def lift_forward_loop(samples):
    """The 1-D forward lifting written out from its definition, one sample at a time."""
    count = len(samples)

    def sample(index):
        return samples[index] if index < count else samples[count - 2]

    details = [samples[2 * n + 1] - (samples[2 * n] + sample(2 * n + 2)) // 2 for n in range(count // 2)]

    def detail(index):
        if index < 0:
            return details[0]
        if index >= len(details):
            return details[len(details) - 1]
        return details[index]

    smooths = [samples[2 * n] + (detail(n - 1) + detail(n) + 2) // 4 for n in range((count + 1) // 2)]
    return smooths, details


def shrink_loop(window, coefficient, noise, hidden, output):
    """The network and gain of one coefficient, one term at a time."""
    inputs = list(window) + [noise]
    total = 0
    for channel in range(len(output)):
        accumulator = sum(int(hidden[channel][index]) * int(inputs[index]) for index in range(10))
        total += int(output[channel]) * min(max(accumulator, 0) >> 6, 255)
    gain = min(max(total, 0) >> 5, 256)
    return gain, (int(coefficient) * gain + 128) >> 8


def random_weights(random, channels=melodica.HIDDEN_CHANNELS):
    hidden = random.integers(-128, 128, (len(melodica.SUBBANDS), channels, melodica.NETWORK_INPUTS))
    output = random.integers(-128, 128, (len(melodica.SUBBANDS), channels))
    return melodica.Weights(hidden, output)


def check_identity_frames(checks):
    for width, height in IDENTITY_SIZES:
        for kind in ("test image", "uniform"):
            seed = width * 100 + height
            if kind == "uniform":
                image = testimage.uniform_image(width, height, seed)
            else:
                image = testimage.test_image(width, height, seed, 40)
            stripes, output = melodica.process_frame(image, melodica.identity_weights(), melodica.NOISE_MAX)
            problems = mismatches("output", image, output)
            for number, values in enumerate(stripes):
                for band in melodica.SUBBANDS:
                    if not (values[f"{band}_gain"] == 256).all():
                        problems.append(f"stripe {number} {band}: gain below 256")
            checks.record(f"identity weights rebuild {kind} {width}x{height}", problems)


def check_lifting(checks):
    random = testimage.SplitMix(3)

    # compare the vectorised lifting with the written-out definition
    problems = []
    for count in list(range(2, 41)) + [248, 496, 992]:
        samples = random.integers(0, melodica.PIXEL_MAX + 1, (count,))
        smooths, details = melodica.lift_forward_axis0(samples)
        loop_smooths, loop_details = lift_forward_loop([int(value) for value in samples])
        problems += mismatches(f"smooths N={count}", loop_smooths, smooths)
        problems += mismatches(f"details N={count}", loop_details, details)
    checks.record("1-D forward lifting against its definition, N = 2..40, 248, 496, 992", problems)

    # invert 1-D lifting on wide-range values
    problems = []
    for count in list(range(2, 41)) + [248, 496, 992, 4095]:
        samples = random.integers(-40000, 40000, (count, 3))
        smooths, details = melodica.lift_forward_axis0(samples)
        problems += mismatches(f"N={count}", samples, melodica.lift_inverse_axis0(smooths, details))
    checks.record("1-D forward then inverse on random data", problems)

    # invert both 2-D levels with raw details
    problems = []
    for height in (16, 17, 18, 19, 33, 64):
        image = random.integers(0, melodica.PIXEL_MAX + 1, (height, melodica.STRIPE_SAMPLES))
        values = melodica.forward_transform(image)
        _, _, low_low = melodica.inverse_level(values, 2)
        problems += mismatches(f"LL1 height {height}", values["LL1"], low_low)
        _, _, rebuilt = melodica.inverse_level(values, 1)
        problems += mismatches(f"stripe height {height}", image, rebuilt)
    checks.record("2-D two-level forward then inverse on random stripes", problems)


def check_reflection(checks):
    problems = []
    for width in REFLECTION_WIDTHS:
        for stripe in range(melodica.STRIPES):
            if not melodica.stripe_used(stripe, width):
                continue
            columns = melodica.stripe_columns(stripe, width)
            for sample, column in enumerate(columns):
                image_column = melodica.STRIPE_CENTRE * stripe - melodica.STRIPE_APRON + sample
                expected = image_column
                if expected < 0:
                    expected = -expected
                elif expected >= width:
                    expected = 2 * (width - 1) - expected
                if expected < 0:
                    expected = -expected
                if column != expected or not 0 <= column < width:
                    problems.append(f"width {width} stripe {stripe} sample {sample}: {column} against {expected}")
    checks.record("stripe column reflection indices", problems)

    # only dropped columns may depend on samples folded twice
    problems = []
    for width in (961, 964, 968):
        image = testimage.test_image(width, 16, width, 40)
        weights = random_weights(testimage.SplitMix(width))
        output = melodica.denoise_frame(image, weights, 40)
        columns = np.arange(944, 944 + melodica.STRIPE_SAMPLES)
        columns = np.where(columns >= width, 2 * (width - 1) - columns, columns)
        stripe = image[:, np.maximum(columns, 0)]
        if (stripe == melodica.split_stripe(image, 1)).all():
            problems.append(f"width {width}: no sample folded twice")
        centre = melodica.process_stripe(stripe, weights, 40)["centre"]
        problems += mismatches(f"width {width}", output[:, 960:width], centre[:, :width - 960])
    checks.record("twice-folded apron samples leave the sent columns unchanged", problems)


def check_weights(checks):
    random = testimage.SplitMix(9)
    problems = []
    for channels in range(weight_memory.MIN_CHANNELS, weight_memory.MAX_CHANNELS + 1):
        weights = random_weights(random, channels)
        words = weight_memory.pack_weights(weights)
        back = weight_memory.unpack_weights(words, channels)
        problems += mismatches(f"hidden, {channels} channels", weights.hidden, back.hidden)
        problems += mismatches(f"output, {channels} channels", weights.output, back.output)
        lines = weight_memory.weights_hex_lines(words)
        if len(lines) != 192 or weight_memory.read_weights_hex(lines) != [words]:
            problems.append(f"hex lines, {channels} channels")

        # spot the documented byte positions
        for band in range(len(melodica.SUBBANDS)):
            for phase in range(weight_memory.PHASES):
                data = words[4 * band + phase].to_bytes(32, "little")
                if data[30] != int(weights.output[band, phase]) & 0xFF:
                    problems.append(f"byte 30 of word {4 * band + phase}")
                if data[9] != int(weights.hidden[band, phase, 9]) & 0xFF:
                    problems.append(f"byte 9 of word {4 * band + phase}")
                if channels == 10 and phase >= 2 and data[20] != int(weights.output[band, phase + 6]) & 0xFF:
                    problems.append(f"byte 20 of word {4 * band + phase}")
    checks.record("weight packing round trip, 6 to 10 channels", problems)

    # read eight-channel words as a ten-channel network
    weights = random_weights(random)
    image = testimage.test_image(1280, 16, 4, 40)
    wide = weight_memory.unpack_weights(weight_memory.pack_weights(weights), 10)
    problems = mismatches("output", melodica.denoise_frame(image, weights, 40), melodica.denoise_frame(image, wide, 40))
    checks.record("eight-channel words give the same output to a ten-channel network", problems)


def check_network(checks, channels):
    random = testimage.SplitMix(12 + channels)
    weights = random_weights(random, channels)
    stripe = testimage.test_image(melodica.STRIPE_SAMPLES, 17, 8, 40)
    values = melodica.process_stripe(stripe, weights, 55)
    problems = []
    for index, band in enumerate(melodica.SUBBANDS):
        raw = values[band]
        level = melodica.subband_level(band)
        rows, columns = raw.shape
        for _ in range(200):
            row = random.integers(0, rows)
            column = random.integers(0, columns)

            # build the window with reflected indices
            window = []
            for row_offset in (-1, 0, 1):
                for column_offset in (-1, 0, 1):
                    r = row + row_offset
                    c = column + column_offset
                    r = 1 if r < 0 else (rows - 2 if r >= rows else r)
                    c = 1 if c < 0 else (columns - 2 if c >= columns else c)
                    window.append(max(-128, min(127, int(raw[r, c]) >> (3 if level == 1 else 4))))
            gain, shrunk = shrink_loop(window, raw[row, column], 55, weights.hidden[index], weights.output[index])
            if gain != values[f"{band}_gain"][row, column] or shrunk != values[f"{band}_shrunk"][row, column]:
                problems.append(f"{band} ({row}, {column}): {values[f'{band}_gain'][row, column]} against {gain}")
        if (np.abs(values[f"{band}_shrunk"]) > np.abs(raw)).any():
            problems.append(f"{band}: a shrunk value exceeds its raw value")
    checks.record(f"shrink network against its definition at random coefficients, {channels} channels", problems)


def check_stream(checks):
    image = testimage.test_image(1280, 16, 21, 40)
    defects = [("tlast_early", 3, 1000), ("tlast_late", 5, 7), ("tuser_mid", 8, 100)]
    beats = [stream.beat(17)] * 5 + stream.frame_beats(image, defects, [1, 2, 3]) + [stream.beat(9, last=True)]
    repair = stream.InputRepair([(1280, 16)]).feed_all(beats)
    expected = image.copy()
    expected[3, 1000:] = image[3, 999]
    problems = []
    if len(repair.frames) != 1:
        problems.append(f"{len(repair.frames)} frames built")
    else:
        problems += mismatches("repaired frame", expected, repair.frames[0])
    wanted_errors = {stream.ERROR_TLAST_EARLY, stream.ERROR_TLAST_LATE, stream.ERROR_TUSER_INSIDE, stream.ERROR_OUTSIDE}
    if repair.errors != wanted_errors:
        problems.append(f"error bits {sorted(repair.errors)}")
    wanted_events = [("outside", 0, 5), ("tlast_early", 0, 3, 1000), ("tlast_late", 0, 5, 7), ("tuser_mid", 0, 8, 100)]
    if repair.events != wanted_events:
        problems.append(f"events {repair.events}")
    if repair.outside != 1:
        problems.append(f"{repair.outside} trailing beats counted outside, 1 sent")
    checks.record("input repair of early and late TLAST, inner TUSER and beats outside a frame", problems)


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def verify_case(folder, output_lines=None):
    """Rebuild a case's expected output from its input, frame list and weights."""
    frames = [tuple(int(field) for field in line.split()) for line in read_lines(os.path.join(folder, "frames.txt"))]
    sets = weight_memory.read_weights_hex(read_lines(os.path.join(folder, "weights.hex")))
    beats = [int(line, 16) for line in read_lines(os.path.join(folder, "input.hex"))]
    if output_lines is None:
        output_lines = read_lines(os.path.join(folder, "output.hex"))
    repair = stream.InputRepair([(width, height) for width, height, _, _, _ in frames]).feed_all(beats)
    problems = []
    if len(repair.frames) != len(frames):
        return [f"{len(repair.frames)} frames in input.hex, {len(frames)} listed"]
    expected = []
    for (width, height, noise, weight_set, check), image in zip(frames, repair.frames):
        if check:
            weights = weight_memory.unpack_weights(sets[weight_set], melodica.HIDDEN_CHANNELS)
            expected.extend(stream.expected_beats(melodica.denoise_frame(image, weights, noise)))
    actual = [int(line, 16) for line in output_lines]
    problems += mismatches("output beat", np.array(expected), np.array(actual))
    return problems


def check_cases(checks, root):
    if not os.path.isdir(root):
        checks.record(f"case files in {root}", [f"{root} is missing"])
        return
    names = sorted(os.listdir(root))
    for name in names:
        checks.record(f"case {name} output rebuilt from its input", verify_case(os.path.join(root, name)))

    # regenerate every case and compare it with its files
    sets = gen_cases.weight_sets()
    gains = {index: {band: [] for band in melodica.SUBBANDS} for index in range(len(gen_cases.SET_NAMES))}
    for case_number, name in enumerate(gen_cases.CASES):
        frames, remarks = gen_cases.CASES[name]
        files = gen_cases.build_case(case_number, frames, remarks, sets, gains)
        problems = []
        for file_name, lines in files.items():
            path = os.path.join(root, name, file_name)
            if not os.path.exists(path):
                problems.append(f"{path} is missing")
            elif read_lines(path) != [line for line in lines if line.strip()]:
                problems.append(f"{path} differs from the generator")
        checks.record(f"case {name} files equal the generator's", problems)

    # corrupt one output beat of a case and require the detector to fire
    folder = os.path.join(root, names[0])
    lines = read_lines(os.path.join(folder, "output.hex"))
    middle = len(lines) // 2
    lines[middle] = f"{int(lines[middle], 16) ^ 1:04x}"
    fired = verify_case(folder, lines)
    checks.record(f"detector fires on a corrupted output beat of case {names[0]}",
                  [] if fired else ["corrupted output.hex passed"])


def check_detector(checks):
    # corrupt one level-2 coefficient with identity weights and require the output check to fire
    image = testimage.test_image(1280, 17, 5, 40)
    stripe = melodica.split_stripe(image, 1)
    values = melodica.process_stripe(stripe, melodica.identity_weights(), melodica.NOISE_MAX)
    bands = {"LL2": values["LL2"], "LH2": values["LH2_shrunk"].copy(), "HL2": values["HL2_shrunk"], "HH2": values["HH2_shrunk"]}
    bands["LH2"][2, 100] += 1
    _, _, low_low = melodica.inverse_level(bands, 2)
    level1 = {"LL1": low_low, "LH1": values["LH1_shrunk"], "HL1": values["HL1_shrunk"], "HH1": values["HH1_shrunk"]}
    _, _, rebuilt = melodica.inverse_level(level1, 1)
    corrupted = np.clip(rebuilt, 0, melodica.PIXEL_MAX)
    clean = mismatches("clean output", stripe, values["output"])
    fired = mismatches("corrupted output", stripe, corrupted)
    problems = []
    if clean:
        problems.append(clean[0])
    if not fired:
        problems.append("a corrupted LH2 coefficient went undetected")
    checks.record("detector fires on one corrupted LH2 coefficient and stays quiet without it", problems)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--skip-cases", action="store_true")
    arguments = parser.parse_args()

    checks = Checks()
    check_lifting(checks)
    check_identity_frames(checks)
    check_reflection(checks)
    check_weights(checks)
    for channels in (6, 8, 10):
        check_network(checks, channels)
    check_stream(checks)
    check_detector(checks)
    if not arguments.skip_cases:
        check_cases(checks, arguments.cases)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
