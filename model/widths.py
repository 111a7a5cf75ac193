#!/usr/bin/env python3
# Bit widths of the stored values

import argparse
import math
import os
import sys

# limit numerical library threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

import melodica
import testimage

FORWARD = ("input", "L1", "H1", "LL1", "LH1", "HL1", "HH1", "L2", "H2", "LL2", "LH2", "HL2", "HH2")
SHRUNK = tuple(f"{name}_shrunk" for name in melodica.SUBBANDS)
COLUMN_INVERSE = ("L2_inverse", "H2_inverse", "L1_inverse", "H1_inverse")
INVERSE = ("L2_inverse", "L2_inverse_even", "L2_inverse_odd", "H2_inverse", "H2_inverse_even", "H2_inverse_odd",
           "LL1_inverse", "L1_inverse", "L1_inverse_even", "L1_inverse_odd", "H1_inverse", "H1_inverse_even",
           "H1_inverse_odd", "rebuilt")
BOUND_HEIGHTS = range(16, 24)
BOUND_WIDTH = 40
RANDOM_STRIPES = 24
PURSUIT_STARTS = 8


class AffineArithmetic:
    """Lifting operators on affine forms: linear part over the variables, then the error interval."""

    @staticmethod
    def add(a, b):
        return a + b

    @staticmethod
    def subtract(a, b):
        result = a - b
        result[..., -2] = a[..., -2] - b[..., -1]
        result[..., -1] = a[..., -1] - b[..., -2]
        return result

    @staticmethod
    def predict(a, b):
        # floor((a + b) / 2) lies within half below the exact half sum
        result = (a + b) / 2
        result[..., -2] -= 0.5
        return result

    @staticmethod
    def update(a, b):
        # floor((a + b + 2) / 4) lies within a quarter below to a half above the exact quarter sum
        result = (a + b) / 4
        result[..., -2] -= 0.25
        result[..., -1] += 0.5
        return result


AFFINE = AffineArithmetic()


def signed_bits(low, high):
    bits = 1
    while low < -(1 << (bits - 1)) or high > (1 << (bits - 1)) - 1:
        bits += 1
    return bits


def bits_text(low, high):
    if low >= 0:
        return f"{int(high).bit_length()}u"
    return str(signed_bits(low, high))


def variables(shape, offset, total):
    """Affine forms of fresh variables numbered from offset, one per element."""
    count = int(np.prod(shape))
    forms = np.zeros((count, total + 2))
    forms[np.arange(count), offset + np.arange(count)] = 1.0
    return forms.reshape(tuple(shape) + (total + 2,))


def form_bounds(forms, low, high):
    """Integer bounds of each form for variables within low..high."""
    linear = forms[..., :-2]
    positive = np.maximum(linear, 0)
    negative = np.minimum(linear, 0)
    upper = positive @ high + negative @ low + forms[..., -1]
    lower = positive @ low + negative @ high + forms[..., -2]
    return np.ceil(lower - 1e-9).astype(np.int64), np.floor(upper + 1e-9).astype(np.int64)


class Range:
    def __init__(self):
        self.low = None
        self.high = None

    def include(self, values):
        values = np.asarray(values)
        low = int(values.min())
        high = int(values.max())
        self.low = low if self.low is None else min(self.low, low)
        self.high = high if self.high is None else max(self.high, high)


def forward_bounds(bounds, reached):
    """Proven forward bounds over every position, and the values that tap-sign patterns reach."""
    for height in BOUND_HEIGHTS:
        print(f"  forward forms, height {height}")
        total = height * BOUND_WIDTH
        image = variables((height, BOUND_WIDTH), 0, total)
        forms = melodica.forward_transform(image, AFFINE)
        forms["input"] = image
        low = np.zeros(total)
        high = np.full(total, float(melodica.PIXEL_MAX))
        for name in FORWARD:
            lower, upper = form_bounds(forms[name], low, high)
            bounds[name].include(lower)
            bounds[name].include(upper)

            # drive the extreme positions with their tap-sign patterns
            for extreme, sign in ((np.unravel_index(upper.argmax(), upper.shape), 1), (np.unravel_index(lower.argmin(), lower.shape), -1)):
                linear = forms[name][extreme][:-2]
                pattern = np.where(sign * linear > 0, melodica.PIXEL_MAX, 0).reshape(height, BOUND_WIDTH)
                values = melodica.forward_transform(pattern)
                values["input"] = pattern
                reached[name].include(values[name][extreme])


def add_row_parities(values):
    """Even and odd rows of the column inverse results, since the even rows are kept."""
    for name in COLUMN_INVERSE:
        values[f"{name}_even"] = values[name][0::2]
        values[f"{name}_odd"] = values[name][1::2]
    return values


def _inverse_forms(bands):
    low2, high2, low_low = melodica.inverse_level(bands, 2, AFFINE)
    level1 = {"LL1": low_low, "LH1": bands["LH1"], "HL1": bands["HL1"], "HH1": bands["HH1"]}
    low1, high1, rebuilt = melodica.inverse_level(level1, 1, AFFINE)
    return add_row_parities({"L2_inverse": low2, "H2_inverse": high2, "LL1_inverse": low_low,
                             "L1_inverse": low1, "H1_inverse": high1, "rebuilt": rebuilt})


def _rebuild(bands):
    low2, high2, low_low = melodica.inverse_level(bands, 2)
    level1 = {"LL1": low_low, "LH1": bands["LH1"], "HL1": bands["HL1"], "HH1": bands["HH1"]}
    low1, high1, rebuilt = melodica.inverse_level(level1, 1)
    return add_row_parities({"L2_inverse": low2, "H2_inverse": high2, "LL1_inverse": low_low,
                             "L1_inverse": low1, "H1_inverse": high1, "rebuilt": rebuilt})


def _pursue(target, coefficients, kept_always, height, names, position, name, random, first_pattern):
    """Alternate between the best image for fixed keep flags and the best flags for a fixed image."""
    results = []
    for start in range(PURSUIT_STARTS):
        if start == 0:
            pattern = first_pattern
        elif start == 1:
            pattern = np.where(target @ coefficients > 0, melodica.PIXEL_MAX, 0)
        else:
            keep = random.integers(0, 2, (len(target),)).astype(bool) | kept_always
            pattern = np.where((target * keep) @ coefficients > 0, melodica.PIXEL_MAX, 0)
        keep = kept_always | (target * (coefficients @ pattern) > 0)
        for _ in range(30):
            pattern = np.where((target * keep) @ coefficients > 0, melodica.PIXEL_MAX, 0)
            new_keep = kept_always | (target * (coefficients @ pattern) > 0)
            if (new_keep == keep).all():
                break
            keep = new_keep

        # evaluate the pattern and flags exactly
        forward = melodica.forward_transform(pattern.reshape(height, BOUND_WIDTH))
        bands = {}
        offset = 0
        for band in names:
            size = forward[band].size
            flags = keep[offset:offset + size].reshape(forward[band].shape)
            bands[band] = np.where(flags, forward[band], 0)
            offset += size
        results.append(int(_rebuild(bands)[name][position]))
    return results


def relaxed_bounds(targets, pixel_forms, kept_always):
    """Inverse bounds over the pixels, with each shrunk term between zero and its raw term relaxed by a chord."""
    linear = pixel_forms[:, :-2]
    top = melodica.PIXEL_MAX
    low = np.minimum(linear, 0).sum(axis=1) * top + pixel_forms[:, -2]
    high = np.maximum(linear, 0).sum(axis=1) * top + pixel_forms[:, -1]
    weights = targets[:, :-2]

    # range of each term of the target and of its rounding error
    term_low = np.where(weights > 0, weights * low, weights * high)
    term_high = np.where(weights > 0, weights * high, weights * low)
    error_low = np.where(weights > 0, weights * pixel_forms[:, -2], weights * pixel_forms[:, -1])
    error_high = np.where(weights > 0, weights * pixel_forms[:, -1], weights * pixel_forms[:, -2])
    straddles = (term_low < 0) & (term_high > 0) & ~kept_always
    span = np.where(straddles, term_high - term_low, 1.0)

    # bound max(0, u) above and min(0, u) below by chords, keep raw terms whole
    upper_slope = np.where(kept_always | (term_low >= 0), 1.0, np.where(term_high <= 0, 0.0, term_high / span))
    lower_slope = np.where(kept_always | (term_high <= 0), 1.0, np.where(term_low >= 0, 0.0, -term_low / span))
    upper_constant = (upper_slope * error_high).sum(axis=1) - np.where(straddles, upper_slope * term_low, 0).sum(axis=1)
    lower_constant = (lower_slope * error_low).sum(axis=1) - np.where(straddles, lower_slope * term_high, 0).sum(axis=1)
    upper_linear = (upper_slope * weights) @ linear
    lower_linear = (lower_slope * weights) @ linear
    upper = np.maximum(upper_linear, 0).sum(axis=1) * top + upper_constant + targets[:, -1]
    lower = np.minimum(lower_linear, 0).sum(axis=1) * top + lower_constant + targets[:, -2]
    patterns = (np.where(upper_linear > 0, top, 0), np.where(lower_linear < 0, top, 0))
    return np.ceil(lower - 1e-6).astype(np.int64), np.floor(upper + 1e-6).astype(np.int64), patterns


def inverse_bounds(bounds, forward, reached):
    """Proven inverse bounds with every shrunk detail anywhere between zero and its raw extreme."""
    names = ("LL2", "LH2", "HL2", "HH2", "LH1", "HL1", "HH1")
    random = testimage.SplitMix(31)
    for height in BOUND_HEIGHTS:
        print(f"  inverse forms, height {height}")
        total_pixels = height * BOUND_WIDTH
        pixel_forms = melodica.forward_transform(variables((height, BOUND_WIDTH), 0, total_pixels), AFFINE)
        shapes = {name: pixel_forms[name].shape[:-1] for name in names}
        total = sum(int(np.prod(shapes[name])) for name in names)
        bands = {}
        low = []
        high = []
        offset = 0
        for name in names:
            size = int(np.prod(shapes[name]))
            bands[name] = variables(shapes[name], offset, total)
            offset += size
            low.append(np.full(size, float(min(forward[name].low, 0))))
            high.append(np.full(size, float(max(forward[name].high, 0))))
        low = np.concatenate(low)
        high = np.concatenate(high)
        forms = _inverse_forms(bands)

        # forms of every subband value over the pixels
        stacked = np.concatenate([pixel_forms[name].reshape(-1, total_pixels + 2) for name in names])
        coefficients = stacked[:, :-2]
        kept_always = np.zeros(total, dtype=bool)
        kept_always[:int(np.prod(shapes["LL2"]))] = True

        for name in INVERSE:
            # take the tighter of the interval and the relaxed bound at each position
            interval_lower, interval_upper = form_bounds(forms[name], low, high)
            shape = interval_lower.shape
            relaxed_lower, relaxed_upper, patterns = relaxed_bounds(forms[name].reshape(-1, total + 2), stacked, kept_always)
            lower = np.maximum(interval_lower, relaxed_lower.reshape(shape))
            upper = np.minimum(interval_upper, relaxed_upper.reshape(shape))
            bounds[name].include(lower)
            bounds[name].include(upper)

            # chase the extreme positions with sign-selective keep flags, from the relaxation's pattern
            for bound, sign, pattern in ((upper, 1, patterns[0]), (-lower, -1, patterns[1])):
                flat = int(bound.argmax())
                extreme = np.unravel_index(flat, shape)
                target = sign * forms[name][extreme][:-2]
                reached[name].include(_pursue(target, coefficients, kept_always, height, names, extreme, name, random, pattern[flat]))


def random_weights(random):
    hidden = random.integers(-128, 128, (len(melodica.SUBBANDS), melodica.HIDDEN_CHANNELS, melodica.NETWORK_INPUTS))
    output = random.integers(-128, 128, (len(melodica.SUBBANDS), melodica.HIDDEN_CHANNELS))
    return melodica.Weights(hidden, output)


def random_runs(seen):
    """Uniform, two-level and striped stripes through the whole model, with random and identity gains."""
    random = testimage.SplitMix(77)
    for run in range(RANDOM_STRIPES):
        height = 16 + run % 8
        kind = run % 3
        if kind == 0:
            stripe = random.integers(0, melodica.PIXEL_MAX + 1, (height, melodica.STRIPE_SAMPLES))
        elif kind == 1:
            stripe = melodica.PIXEL_MAX * random.integers(0, 2, (height, melodica.STRIPE_SAMPLES))
        else:
            rows = np.arange(height)[:, None]
            columns = np.arange(melodica.STRIPE_SAMPLES)[None, :]
            period = 2 + run % 5
            stripe = melodica.PIXEL_MAX * (((rows // (1 + run % 2)) + columns // period) % 2)
        weights = random_weights(random) if run % 4 else melodica.identity_weights()
        noise = random.integers(0, melodica.NOISE_MAX + 1)
        values = add_row_parities(melodica.process_stripe(stripe, weights, noise))
        for name in FORWARD + SHRUNK + INVERSE:
            seen[name].include(values[name])
        if run % 6 == 5:
            print(f"  random stripes: {run + 1} of {RANDOM_STRIPES}")


def network_rows(detail_range):
    """Widths of the network values, exact from the int8 ranges."""
    rows = []
    window_extreme = 9 * 128 * 128
    window_low = -9 * 128 * 127
    noise_high = 127 * melodica.NOISE_MAX
    noise_low = -128 * melodica.NOISE_MAX
    accumulator = (window_low + noise_low, window_extreme + noise_high)
    rows.append(("accumulator", accumulator))
    rows.append(("hidden value", (0, 255)))
    for channels in (6, 8, 10):
        rows.append((f"output sum ({channels} channels)", (-128 * 255 * channels, 127 * 255 * channels)))
    rows.append(("gain", (0, 256)))
    low, high = detail_range
    rows.append(("coefficient times gain plus 128", (low * 256 + 128, high * 256 + 128)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Derive the bit widths of the stored values")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "build", "model", "widths.txt"))
    arguments = parser.parse_args()

    names = FORWARD + SHRUNK + INVERSE
    bounds = {name: Range() for name in names}
    reached = {name: Range() for name in names}
    seen = {name: Range() for name in names}

    print("proving forward bounds")
    forward_bounds(bounds, reached)

    # bound shrunk values by their raw subband
    for name in melodica.SUBBANDS:
        bounds[f"{name}_shrunk"].include([min(bounds[name].low, 0), max(bounds[name].high, 0)])
        reached[f"{name}_shrunk"].include([reached[name].low, reached[name].high])

    print("proving inverse bounds")
    inverse_bounds(bounds, bounds, reached)
    print("running random and extreme stripes")
    random_runs(seen)

    # check that nothing seen or reached lies outside a proven bound
    failures = 0
    for name in names:
        for observed in (reached[name], seen[name]):
            if observed.low is not None and (observed.low < bounds[name].low or observed.high > bounds[name].high):
                print(f"FAIL {name}: observed {observed.low}..{observed.high} outside {bounds[name].low}..{bounds[name].high}")
                failures += 1

    lines = []
    lines.append("Bit widths of the stored values, two's complement, u for unsigned (generated by python3 model/widths.py)")
    lines.append("")
    lines.append("proven: affine bound of the lifting steps with their rounding intervals, over 12-bit inputs, every position and edge, heights 16 to 23")
    lines.append("reached: value of a tap-sign pattern (0 or 4095) at the extreme position; equal to proven where exact")
    lines.append("reached, inverse: a 0/4095 image with each detail either kept or zeroed by the sign of its effect, found by alternating search")
    lines.append("seen: uniform, two-level and striped random stripes, random and identity gains")
    lines.append("proven, inverse: every shrunk detail anywhere between zero and its raw value; the tighter of an interval bound over")
    lines.append("  the subband ranges and a bound over the pixels with each shrunk term relaxed by the chord of max(0, u) or min(0, u)")
    lines.append("")
    header = f"{'value':18} {'proven min':>11} {'proven max':>11} {'bits':>5} {'reached min':>12} {'reached max':>12} {'seen min':>9} {'seen max':>9} {'seen bits':>10}"
    lines.append(header)
    for name in names:
        bound = bounds[name]
        bits = bits_text(bound.low, bound.high)
        reach = reached[name]
        reach_low = "" if reach.low is None else str(reach.low)
        reach_high = "" if reach.high is None else str(reach.high)
        seen_bits = bits_text(seen[name].low, seen[name].high)
        lines.append(f"{name:18} {bound.low:11} {bound.high:11} {bits:>5} {reach_low:>12} {reach_high:>12} {seen[name].low:9} {seen[name].high:9} {seen_bits:>10}")
    lines.append("")
    lines.append("network values (exact from the int8 ranges)")
    detail_low = min(bounds[name].low for name in melodica.SUBBANDS)
    detail_high = max(bounds[name].high for name in melodica.SUBBANDS)
    for label, (low, high) in network_rows((detail_low, detail_high)):
        if low >= 0:
            lines.append(f"{label:36} {low:9} {high:9} {high.bit_length():5} bits unsigned")
        else:
            lines.append(f"{label:36} {low:9} {high:9} {signed_bits(low, high):5} bits signed")
    text = "\n".join(lines)
    print(text)

    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text + "\n")
    print(f"wrote {arguments.out}")
    if failures:
        print(f"{failures} observed ranges outside the proven bounds")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
