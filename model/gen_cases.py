#!/usr/bin/env python3
# Bench case generator

import argparse
import os
import sys

# limit numerical library threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

import melodica
import stream
import testimage
import weights as weight_memory

COMMAND = "python3 model/gen_cases.py"
CHANNELS = melodica.HIDDEN_CHANNELS
CALIBRATION_SEED = 7
CALIBRATION_NOISE = 40
GAIN_BINS = [0, 1, 32, 64, 96, 128, 160, 192, 224, 256, 257]
TAP_SCALES = (16, 32, 64, 127)
THRESHOLD_SCALES = (4, 16, 64)
OUTPUT_SCALES = (16, 32, 64, 127)
BIAS_WEIGHTS = (-64, -16, 16, 64)

SET_NAMES = ("w0", "w1", "wI")
RANDOM_SEEDS = {"w0": 1, "w1": 2}


def frame(width, height, noise, weight_set, check=1, defects=(), outside=0):
    return {
        "width": width,
        "height": height,
        "noise": noise,
        "set": SET_NAMES.index(weight_set),
        "check": check,
        "defects": list(defects),
        "outside": outside,
    }


CASES = {
    "workload": (
        [frame(3840, 16, 40, "w0"), frame(3840, 16, 40, "w0")],
        ["rows exactly 4000 cycles apart, frames back to back"],
    ),
    "preview": (
        [frame(1920, 16, 30, "w0"), frame(1920, 16, 30, "w0")],
        ["vertical blanking between the frames"],
    ),
    "sizes": (
        [frame(512, 17, 40, "w0"), frame(1920, 18, 40, "w0"), frame(964, 19, 40, "w0")],
        ["minimum blanking between the frames",
         "at width 964 the right apron of stripe 1 folds past column 0 and back"],
    ),
    "identity": (
        [frame(1280, 18, 127, "wI"), frame(700, 17, 127, "wI")],
        ["identity weights: every output frame equals its input frame"],
    ),
    "switch": (
        [frame(960, 16, 40, "w0"), frame(1280, 16, 90, "w1"), frame(960, 16, 60, "w0")],
        ["frame size, noise level and weight set change from frame to frame"],
    ),
    "resets": (
        [frame(960, 16, 40, "w0", check=0), frame(960, 16, 40, "w0", check=0), frame(1280, 16, 40, "w0"),
         frame(960, 16, 40, "w0"), frame(960, 16, 40, "w0")],
        ["frames 0 and 1 are cut by rst_n while an output pixel of frame 0 waits for m_axis_tready and frame 1 is mid-row at the input; the beats of frame 1 after the reset arrive with no frame open and are dropped",
         "frames 0, 1, 3 and 4 use stripe 0 alone, so stripe 1 is idle with its clock stopped when rst_n asserts, and frame 2 is the first to use it",
         "frame 3 has aresetn pulsed while it is in flight and keeps its settings"],
    ),
    "weights": (
        [frame(960, 16, 40, "w0"), frame(3840, 16, 40, "w1"), frame(960, 16, 40, "w1")],
        ["weight set 1 is loaded while frame 0 is in flight and uses stripe 0 alone, so stripes 1 to 3 are idle"],
    ),
    "mbist": (
        [frame(960, 16, 40, "w1")],
        ["sent after MBIST and a reload of the weights"],
    ),
    "backpressure": (
        [frame(960, 16, 40, "w0"), frame(1280, 17, 40, "w0"), frame(512, 16, 50, "w0"), frame(512, 16, 50, "w0")],
        ["m_axis_tready is withdrawn at random in frames 0 and 1",
         "frames 2 and 3 are each sent alone after a reset, with rows 4000 cycles apart and nothing after them, and m_axis_tready low over the end of the frame"],
    ),
    "malformed": (
        [frame(600, 2, 40, "w0", check=0), frame(300, 16, 40, "w0", check=0),
         frame(960, 16, 40, "w0", outside=5,
               defects=[("tlast_early", 3, 700), ("tlast_late", 5, 7), ("tuser_mid", 8, 100)])],
        ["the defects below are in input.hex as sent; output.hex holds the repaired frame's output",
         "frame 0 is two rows high and frame 1 is 300 pixels wide, so their starts are refused and all their beats are dropped"],
    ),
    "shift": (
        [frame(960, 16, 40, "w0")],
        ["sent after a shift session and a reset"],
    ),
}


def draw_shape(random):
    return {
        "taps": random.integers(-64, 65, (CHANNELS, 9)),
        "thresholds": random.integers(16, 65, (CHANNELS,)),
        "outputs": random.integers(8, 65, (CHANNELS,)),
        "jitter": random.integers(-1, 2, (CHANNELS, 9)),
        "bias_taps": random.integers(-4, 5, (9,)),
    }


def build_network(shape, tap_scale, threshold_scale, output_scale, bias_weight):
    # Pair channels with opposite window taps so that their ReLUs see both signs
    hidden = np.zeros((CHANNELS, melodica.NETWORK_INPUTS), dtype=np.int64)
    output = np.zeros(CHANNELS, dtype=np.int64)
    for channel in range(CHANNELS - 1):
        taps = (tap_scale * shape["taps"][channel - channel % 2]) // 64
        if channel % 2:
            taps = -taps + shape["jitter"][channel]
        hidden[channel, :9] = np.clip(taps, -128, 127)
        hidden[channel, 9] = -((threshold_scale * shape["thresholds"][channel]) // 64)
        output[channel] = (output_scale * shape["outputs"][channel]) // 64

    # keep one channel as a noise-driven bias
    hidden[CHANNELS - 1, :9] = shape["bias_taps"]
    hidden[CHANNELS - 1, 9] = 64
    output[CHANNELS - 1] = bias_weight
    return hidden, output


def histogram(gains):
    counts = np.histogram(gains, bins=GAIN_BINS)[0]
    return counts / max(counts.sum(), 1)


def spread(gains):
    shares = histogram(gains)
    shares = shares[shares > 0]
    return float(-(shares * np.log2(shares)).sum())


def calibration_windows():
    image = testimage.test_image(melodica.MAX_WIDTH, melodica.MIN_HEIGHT, CALIBRATION_SEED, CALIBRATION_NOISE)
    bands = [melodica.forward_transform(melodica.split_stripe(image, stripe)) for stripe in range(melodica.STRIPES)]
    windows = {}
    for name in melodica.SUBBANDS:
        level = melodica.subband_level(name)
        windows[name] = np.concatenate([melodica.windows(values[name], level).reshape(-1, 9) for values in bands])[::3]
    return windows


def random_weights(seed, windows):
    """Random int8 networks, scaled per subband for the widest gain spread on the calibration image."""
    random = testimage.SplitMix(seed)
    hidden = []
    output = []
    for name in melodica.SUBBANDS:
        shape = draw_shape(random)
        best = None
        for tap_scale in TAP_SCALES:
            for threshold_scale in THRESHOLD_SCALES:
                for output_scale in OUTPUT_SCALES:
                    for bias_weight in BIAS_WEIGHTS:
                        network = build_network(shape, tap_scale, threshold_scale, output_scale, bias_weight)
                        gains = melodica.network(windows[name], CALIBRATION_NOISE, *network)[3]
                        score = spread(gains)
                        if best is None or score > best[0]:
                            best = (score, network)
        hidden.append(best[1][0])
        output.append(best[1][1])
    return melodica.Weights(hidden, output)


def weight_sets():
    windows = calibration_windows()
    sets = []
    for name in SET_NAMES:
        if name in RANDOM_SEEDS:
            sets.append(random_weights(RANDOM_SEEDS[name], windows))
        else:
            sets.append(melodica.identity_weights(CHANNELS))
    return sets


def size_legal(width, height):
    return melodica.MIN_WIDTH <= width <= melodica.MAX_WIDTH and melodica.MIN_HEIGHT <= height <= melodica.MAX_HEIGHT


def frame_image(case_number, frame_number, spec):
    seed = 1000 * (case_number + 1) + frame_number
    sigma = min(spec["noise"], 64)
    return testimage.test_image(spec["width"], spec["height"], seed, sigma)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build_case(case_number, frames, remarks, sets, gains):
    input_beats = []
    output_beats = []
    defects = []
    sizes = [(spec["width"], spec["height"]) for spec in frames]
    for frame_number, spec in enumerate(frames):
        image = frame_image(case_number, frame_number, spec)
        random = testimage.SplitMix(5000 + 1000 * case_number + frame_number)

        # send the frame with its defects
        beats = []
        if spec["outside"]:
            outside = random.integers(0, melodica.PIXEL_MAX + 1, (spec["outside"],))
            beats.extend(stream.beat(value) for value in outside)
            defects.append(f"outside {spec['outside']}")
            remarks = remarks + [f"the {spec['outside']} beats of the outside line are sent with no frame open, right before frame {frame_number}"]
        filler = random.integers(0, melodica.PIXEL_MAX + 1, (64,))
        beats.extend(stream.frame_beats(image, spec["defects"], filler))
        input_beats.extend(beats)
        for kind, row, value in spec["defects"]:
            defects.append(f"{kind} {frame_number} {row} {value}")

        # refuse a frame of illegal size, which leaves no output
        if not size_legal(spec["width"], spec["height"]):
            assert not spec["check"] and not spec["defects"]
            defects.append(f"refused {frame_number}")
            continue

        # repair the frame alone as the input port does
        repair = stream.InputRepair([sizes[frame_number]]).feed_all(beats)
        assert len(repair.frames) == 1
        expected_events = {(kind, 0, row) for kind, row, value in spec["defects"]}
        seen_events = {event[:3] for event in repair.events if event[0] != "outside"}
        assert seen_events == expected_events, (seen_events, expected_events)
        repaired = repair.frames[0]

        # denoise and record
        weights = sets[spec["set"]]
        stripes, result = melodica.process_frame(repaired, weights, spec["noise"])
        if SET_NAMES[spec["set"]] == "wI":
            assert (result == repaired).all()
        if SET_NAMES[spec["set"]] in RANDOM_SEEDS:
            for values in stripes:
                for band in melodica.SUBBANDS:
                    gains[spec["set"]][band].append(values[f"{band}_gain"].ravel())
        if spec["check"]:
            output_beats.extend(stream.expected_beats(result))

    frames_lines = [f"{spec['width']} {spec['height']} {spec['noise']} {spec['set']} {spec['check']}" for spec in frames]
    notes = [
        f"# generated by {COMMAND}, do not edit",
        f"# expected output for HIDDEN_CHANNELS {CHANNELS}; the weight bytes of channels 8 and 9 are zero, so it also holds for 9 and 10",
        "# weight sets in weights.hex: 0 random (seed 1), 1 random (seed 2), 2 identity",
    ]
    notes.extend(f"# {remark}" for remark in remarks)
    notes.extend(defects)
    words = []
    for weights in sets:
        words.extend(weight_memory.pack_weights(weights))
    return {
        "frames.txt": frames_lines,
        "weights.hex": weight_memory.weights_hex_lines(words),
        "input.hex": [f"{value:04x}" for value in input_beats],
        "output.hex": [f"{value:04x}" for value in output_beats],
        "notes.txt": notes,
    }


def print_histograms(gains):
    labels = ["0", "1-31", "32-63", "64-95", "96-127", "128-159", "160-191", "192-223", "224-255", "256"]
    print("gain histogram over the case frames (percent of detail coefficients)")
    print(f"  {'set':4} {'subband':8} " + " ".join(f"{label:>7}" for label in labels))
    for index, per_band in gains.items():
        everything = []
        for band in melodica.SUBBANDS:
            if not per_band[band]:
                continue
            values = np.concatenate(per_band[band])
            everything.append(values)
            shares = 100 * histogram(values)
            print(f"  {SET_NAMES[index]:4} {band:8} " + " ".join(f"{share:7.1f}" for share in shares))

        # Skip a set that no frame of the chosen cases uses
        if not everything:
            continue
        shares = 100 * histogram(np.concatenate(everything))
        print(f"  {SET_NAMES[index]:4} {'all':8} " + " ".join(f"{share:7.1f}" for share in shares))


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    print("drawing weight sets")
    sets = weight_sets()
    gains = {SET_NAMES.index(name): {band: [] for band in melodica.SUBBANDS} for name in RANDOM_SEEDS}

    total = 0
    for case_number, name in enumerate(CASES):
        if name not in arguments.cases:
            continue
        frames, remarks = CASES[name]
        print(f"case {name}: {len(frames)} frames")
        files = build_case(case_number, frames, remarks, sets, gains)
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        size = 0
        for file_name, lines in files.items():
            path = os.path.join(folder, file_name)
            write_lines(path, lines)
            size += os.path.getsize(path)
        total += size
        print(f"  wrote {folder}: {len(files['input.hex'])} input beats, {len(files['output.hex'])} output beats, {size / 1e6:.2f} MB")
    print(f"total {total / 1e6:.2f} MB")
    print_histograms(gains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
