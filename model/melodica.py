# Melodica-NR reference model

import numpy as np

PIXEL_MAX = 4095
STRIPES = 4
STRIPE_CENTRE = 960
STRIPE_APRON = 16
STRIPE_SAMPLES = STRIPE_CENTRE + 2 * STRIPE_APRON
MIN_WIDTH = 512
MAX_WIDTH = 3840
MIN_HEIGHT = 16
MAX_HEIGHT = 4095
NOISE_MAX = 127
HIDDEN_CHANNELS = 8
NETWORK_INPUTS = 10
SUBBANDS = ("LH1", "HL1", "HH1", "LH2", "HL2", "HH2")
DETAIL_SHIFT = {1: 3, 2: 4}


class IntegerArithmetic:
    """Lifting operators on integer arrays."""

    @staticmethod
    def add(a, b):
        return a + b

    @staticmethod
    def subtract(a, b):
        return a - b

    @staticmethod
    def predict(a, b):
        return (a + b) >> 1

    @staticmethod
    def update(a, b):
        return (a + b + 2) >> 2


INTEGER = IntegerArithmetic()


def subband_level(name):
    return int(name[-1])


def reflect_column(column, width):
    # Fold until inside the frame. One fold suffices except for stripe 1 at
    # widths 961 to 968, whose far right apron folds past column 0.
    column = np.asarray(column, dtype=np.int64).copy()
    while True:
        low = column < 0
        high = column >= width
        if not (low.any() or high.any()):
            return column
        column[low] = -column[low]
        column[high] = 2 * (width - 1) - column[high]


def stripe_used(stripe, width):
    return STRIPE_CENTRE * stripe < width


def stripe_columns(stripe, width):
    first = STRIPE_CENTRE * stripe - STRIPE_APRON
    return reflect_column(np.arange(first, first + STRIPE_SAMPLES), width)


def split_stripe(image, stripe):
    image = np.asarray(image, dtype=np.int64)
    return image[:, stripe_columns(stripe, image.shape[1])]


def merge_stripes(centres, width):
    rows = centres[0].shape[0]
    merged = np.zeros((rows, STRIPE_CENTRE * len(centres)), dtype=np.int64)
    for stripe, centre in enumerate(centres):
        merged[:, STRIPE_CENTRE * stripe:STRIPE_CENTRE * (stripe + 1)] = centre
    return merged[:, :width]


def _neighbour_details(details, smooths):
    # Mirror the missing left detail and, for odd length, the right one
    left = [details[:1], details[:smooths - 1]]
    right = [details, details[-1:]] if smooths > len(details) else [details]
    return np.concatenate(left), np.concatenate(right)


def _right_samples(even, details_count):
    # Mirror the missing right sample for even length
    if len(even) == details_count:
        return np.concatenate([even[1:], even[-1:]])
    return even[1:]


def lift_forward_axis0(samples, arithmetic=INTEGER):
    count = samples.shape[0]
    details_count = count // 2
    smooths_count = count - details_count
    even = samples[0::2]
    odd = samples[1::2]

    # predict details from even neighbours
    right = _right_samples(even, details_count)
    details = arithmetic.subtract(odd, arithmetic.predict(even[:details_count], right))

    # update smooths from neighbouring details
    left_details, right_details = _neighbour_details(details, smooths_count)
    smooths = arithmetic.add(even, arithmetic.update(left_details, right_details))
    return smooths, details


def lift_inverse_axis0(smooths, details, arithmetic=INTEGER):
    smooths_count = smooths.shape[0]
    details_count = details.shape[0]
    count = smooths_count + details_count

    # undo the update
    left_details, right_details = _neighbour_details(details, smooths_count)
    even = arithmetic.subtract(smooths, arithmetic.update(left_details, right_details))

    # undo the prediction
    right = _right_samples(even, details_count)
    odd = arithmetic.add(details, arithmetic.predict(even[:details_count], right))

    # interleave
    samples = np.empty((count,) + smooths.shape[1:], dtype=smooths.dtype)
    samples[0::2] = even
    samples[1::2] = odd
    return samples


def lift_forward(samples, axis, arithmetic=INTEGER):
    moved = np.moveaxis(samples, axis, 0)
    smooths, details = lift_forward_axis0(moved, arithmetic)
    return np.moveaxis(smooths, 0, axis), np.moveaxis(details, 0, axis)


def lift_inverse(smooths, details, axis, arithmetic=INTEGER):
    samples = lift_inverse_axis0(np.moveaxis(smooths, axis, 0), np.moveaxis(details, axis, 0), arithmetic)
    return np.moveaxis(samples, 0, axis)


def forward_level(image, level, arithmetic=INTEGER):
    """One 2-D level, rows then columns: returns L, H, LL, LH, HL, HH keyed with the level."""
    low, high = lift_forward(image, 1, arithmetic)
    low_low, low_high = lift_forward(low, 0, arithmetic)
    high_low, high_high = lift_forward(high, 0, arithmetic)
    return {
        f"L{level}": low,
        f"H{level}": high,
        f"LL{level}": low_low,
        f"LH{level}": low_high,
        f"HL{level}": high_low,
        f"HH{level}": high_high,
    }


def inverse_level(bands, level, arithmetic=INTEGER):
    """Columns then rows; returns the column results and the rebuilt samples."""
    low = lift_inverse(bands[f"LL{level}"], bands[f"LH{level}"], 0, arithmetic)
    high = lift_inverse(bands[f"HL{level}"], bands[f"HH{level}"], 0, arithmetic)
    rebuilt = lift_inverse(low, high, 1, arithmetic)
    return low, high, rebuilt


def forward_transform(image, arithmetic=INTEGER):
    values = forward_level(image, 1, arithmetic)
    values.update(forward_level(values["LL1"], 2, arithmetic))
    return values


def quantize(values, level):
    return np.clip(np.asarray(values, dtype=np.int64) >> DETAIL_SHIFT[level], -128, 127)


def windows(band, level):
    """Int8 3x3 windows of a raw subband, shape (rows, columns, 9), row-major from (-1, -1)."""
    quantized = quantize(band, level)
    padded = np.pad(quantized, 1, mode="reflect")
    rows, columns = quantized.shape
    parts = []
    for row_offset in (-1, 0, 1):
        for column_offset in (-1, 0, 1):
            parts.append(padded[1 + row_offset:1 + row_offset + rows, 1 + column_offset:1 + column_offset + columns])
    return np.stack(parts, axis=-1)


class Weights:
    """Hidden weights (6, channels, 10) and output weights (6, channels), int8."""

    def __init__(self, hidden, output):
        self.hidden = np.asarray(hidden, dtype=np.int64)
        self.output = np.asarray(output, dtype=np.int64)
        assert self.hidden.shape[0] == len(SUBBANDS)
        assert self.hidden.shape[2] == NETWORK_INPUTS
        assert self.output.shape == self.hidden.shape[:2]
        assert self.hidden.min() >= -128 and self.hidden.max() <= 127
        assert self.output.min() >= -128 and self.output.max() <= 127

    @property
    def channels(self):
        return self.hidden.shape[1]

    def limited(self, channels):
        return Weights(self.hidden[:, :channels], self.output[:, :channels])


def identity_weights(channels=HIDDEN_CHANNELS):
    hidden = np.zeros((len(SUBBANDS), channels, NETWORK_INPUTS), dtype=np.int64)
    output = np.zeros((len(SUBBANDS), channels), dtype=np.int64)
    hidden[:, 0, 9] = 127
    output[:, 0] = 127
    return Weights(hidden, output)


def network(window, noise, hidden, output):
    """Shrink network on windows (..., 9): returns accumulators, hidden values, sum and gain."""
    noise_column = np.full(window.shape[:-1] + (1,), noise, dtype=np.int64)
    inputs = np.concatenate([window, noise_column], axis=-1)
    accumulators = inputs @ hidden.T
    hidden_values = np.minimum(np.maximum(accumulators, 0) >> 6, 255)
    total = hidden_values @ output
    gain = np.minimum(np.maximum(total, 0) >> 5, 256)
    return accumulators, hidden_values, total, gain


def apply_gain(coefficients, gain):
    return (np.asarray(coefficients, dtype=np.int64) * gain + 128) >> 8


def shrink_subband(band, name, weights, noise):
    index = SUBBANDS.index(name)
    window = windows(band, subband_level(name))
    accumulators, hidden_values, total, gain = network(window, noise, weights.hidden[index], weights.output[index])
    return {
        f"{name}_window": window,
        f"{name}_accumulator": accumulators,
        f"{name}_hidden": hidden_values,
        f"{name}_sum": total,
        f"{name}_gain": gain,
        f"{name}_shrunk": apply_gain(band, gain),
    }


def process_stripe(stripe, weights, noise):
    """Every intermediate of one stripe (rows x 992 samples), keyed by name."""
    values = {"input": np.asarray(stripe, dtype=np.int64)}
    values.update(forward_transform(values["input"]))
    for name in SUBBANDS:
        values.update(shrink_subband(values[name], name, weights, noise))

    # rebuild level 2 from shrunk details and raw LL2
    level2 = {"LL2": values["LL2"]}
    for name in ("LH2", "HL2", "HH2"):
        level2[name] = values[f"{name}_shrunk"]
    low2, high2, rebuilt_low_low = inverse_level(level2, 2)
    values["L2_inverse"] = low2
    values["H2_inverse"] = high2
    values["LL1_inverse"] = rebuilt_low_low

    # rebuild level 1
    level1 = {"LL1": rebuilt_low_low}
    for name in ("LH1", "HL1", "HH1"):
        level1[name] = values[f"{name}_shrunk"]
    low1, high1, rebuilt = inverse_level(level1, 1)
    values["L1_inverse"] = low1
    values["H1_inverse"] = high1
    values["rebuilt"] = rebuilt
    values["output"] = np.clip(rebuilt, 0, PIXEL_MAX)
    values["centre"] = values["output"][:, STRIPE_APRON:STRIPE_APRON + STRIPE_CENTRE]
    return values


def check_frame_size(width, height):
    if not (MIN_WIDTH <= width <= MAX_WIDTH and MIN_HEIGHT <= height <= MAX_HEIGHT):
        raise ValueError(f"frame size {width}x{height} outside {MIN_WIDTH}..{MAX_WIDTH} x {MIN_HEIGHT}..{MAX_HEIGHT}")


def process_frame(image, weights, noise):
    """Per-stripe intermediates and the merged output of one frame."""
    image = np.asarray(image, dtype=np.int64)
    height, width = image.shape
    check_frame_size(width, height)
    assert 0 <= noise <= NOISE_MAX
    stripes = []
    for stripe in range(STRIPES):
        if stripe_used(stripe, width):
            stripes.append(process_stripe(split_stripe(image, stripe), weights, noise))
    output = merge_stripes([values["centre"] for values in stripes], width)
    return stripes, output


def denoise_frame(image, weights, noise):
    return process_frame(image, weights, noise)[1]
