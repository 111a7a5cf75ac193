# Seeded test images

import numpy as np

from melodica import PIXEL_MAX

GOLDEN = np.uint64(0x9E3779B97F4A7C15)
MIX_FIRST = np.uint64(0xBF58476D1CE4E5B9)
MIX_SECOND = np.uint64(0x94D049BB133111EB)


class SplitMix:
    """Counter-based splitmix64, so every stream is fixed by its seed alone."""

    def __init__(self, seed):
        self.seed = np.array([seed], dtype=np.uint64)
        self.counter = 0

    def words(self, count):
        index = np.arange(self.counter + 1, self.counter + 1 + count, dtype=np.uint64)
        self.counter += count
        state = self.seed * MIX_SECOND + index * GOLDEN
        state = (state ^ (state >> np.uint64(30))) * MIX_FIRST
        state = (state ^ (state >> np.uint64(27))) * MIX_SECOND
        return state ^ (state >> np.uint64(31))

    def integers(self, low, high, shape=()):
        """Integers in low..high-1."""
        count = int(np.prod(shape)) if shape else 1
        span = np.uint64(high - low)
        values = (self.words(count) % span).astype(np.int64) + low
        return values.reshape(shape) if shape else int(values[0])

    def gaussian(self, sigma, shape):
        # Sum four uniforms for a bell-shaped integer noise of the given sigma
        count = int(np.prod(shape))
        uniform = (self.words(4 * count) >> np.uint64(48)).astype(np.int64).reshape(4, count)
        centred = uniform.sum(axis=0) - 2 * 65535
        scale = 65536 * 0.5773502691896258
        return np.floor_divide(centred * int(round(sigma * 1024)), int(round(scale * 1024))).reshape(shape)


def _triangle(position, period, amplitude):
    phase = np.mod(position, period)
    return (amplitude * np.abs(2 * phase - period)) // period - amplitude // 2


def test_image(width, height, seed, sigma):
    """Gradients, edges, texture, saturated patches and noise, all integer."""
    random = SplitMix(seed)
    rows = np.arange(height, dtype=np.int64)[:, None]
    columns = np.arange(width, dtype=np.int64)[None, :]

    # add smooth gradients
    image = 500 + (2600 * columns) // width + (300 * rows) // height
    image = image + np.zeros((height, width), dtype=np.int64)

    # add step edges: vertical bars and diagonal boundaries
    for _ in range(width // 160):
        start = random.integers(0, width)
        length = random.integers(8, 200)
        level = random.integers(-900, 900)
        image[:, start:start + length] += level
    for _ in range(width // 400):
        offset = random.integers(0, width)
        length = random.integers(16, 300)
        slope = random.integers(1, 6)
        level = random.integers(-700, 700)
        sheared = columns + slope * rows - offset
        image += np.where((sheared >= 0) & (sheared < length), level, 0)

    # add texture patches of several periods
    for _ in range(width // 240):
        start = random.integers(0, width)
        length = random.integers(32, 240)
        period_x = random.integers(2, 24)
        period_y = random.integers(2, 12)
        amplitude = random.integers(60, 800)
        patch = _triangle(columns + 3 * rows, period_x, amplitude) + _triangle(rows, period_y, amplitude // 2)
        image[:, start:start + length] += patch[:, start:start + length]

    # add a fine checkerboard and saturated patches
    start = random.integers(0, max(width - 64, 1))
    checker = ((rows + columns) % 2) * 1200 - 600
    image[:, start:start + 64] += checker[:, start:start + 64]
    bright = random.integers(0, max(width - 48, 1))
    image[:, bright:bright + 48] = PIXEL_MAX + 300
    dark = random.integers(0, max(width - 48, 1))
    image[:, dark:dark + 48] = -300

    # add noise and clamp
    image = image + random.gaussian(sigma, (height, width))
    return np.clip(image, 0, PIXEL_MAX)


def uniform_image(width, height, seed):
    return SplitMix(seed).integers(0, PIXEL_MAX + 1, (height, width))
