# Pixel stream beats and input repair

import numpy as np

LAST_BIT = 12
USER_BIT = 13
DATA_MASK = 0xFFF

ERROR_TLAST_EARLY = 0
ERROR_TLAST_LATE = 1
ERROR_TUSER_INSIDE = 2
ERROR_OUTSIDE = 4


def beat(data, last=False, user=False):
    return (int(data) & DATA_MASK) | (int(last) << LAST_BIT) | (int(user) << USER_BIT)


def beat_fields(value):
    return value & DATA_MASK, bool(value >> LAST_BIT & 1), bool(value >> USER_BIT & 1)


def frame_beats(image, defects=(), filler=None):
    """Beats of one frame as sent, with deliberate defects of this frame.

    defects holds (kind, row, value) for tlast_early (row length), tlast_late
    (extra beats, the last of them with TLAST) and tuser_mid (column).
    filler gives the data of extra beats."""
    height, width = image.shape
    lengths = {row: value for kind, row, value in defects if kind == "tlast_early"}
    extras = {row: value for kind, row, value in defects if kind == "tlast_late"}
    marks = {(row, value) for kind, row, value in defects if kind == "tuser_mid"}
    beats = []
    for row in range(height):
        length = lengths.get(row, width)
        extra = extras.get(row, 0)
        for column in range(length):
            last = column == length - 1 and extra == 0
            user = (row == 0 and column == 0) or (row, column) in marks
            beats.append(beat(image[row, column], last, user))
        for index in range(extra):
            beats.append(beat(filler[index % len(filler)], index == extra - 1))
    return beats


def expected_beats(image, first_frame=True):
    """Beats expected on the output port for one frame."""
    height, width = image.shape
    beats = []
    for row in range(height):
        for column in range(width):
            user = first_frame and row == 0 and column == 0
            beats.append(beat(image[row, column], column == width - 1, user))
    return beats


class InputRepair:
    """Frames as the input port builds them from beats, by the stream repair rules."""

    def __init__(self, sizes):
        self.sizes = list(sizes)
        self.frames = []
        self.errors = set()
        self.events = []
        self.open = False
        self.dropping = False
        self.outside = 0

    def _start(self):
        self.width, self.height = self.sizes[len(self.frames)]
        self.rows = []
        self.row = []
        self.open = True
        if self.outside:
            self.events.append(("outside", len(self.frames), self.outside))
            self.outside = 0

    def _complete_row(self):
        self.rows.append(self.row)
        self.row = []
        if len(self.rows) == self.height:
            self.frames.append(np.array(self.rows, dtype=np.int64))
            self.open = False

    def feed(self, value):
        data, last, user = beat_fields(value)

        # drop the tail of a row whose TLAST came late
        if self.dropping:
            self.late[-1] += 1
            if last:
                self.events.append(tuple(self.late))
                self.dropping = False
            return

        # open a frame or drop the beat
        if not self.open:
            if not user:
                self.errors.add(ERROR_OUTSIDE)
                self.outside += 1
                return
            self._start()
        elif user:
            self.errors.add(ERROR_TUSER_INSIDE)
            self.events.append(("tuser_mid", len(self.frames), len(self.rows), len(self.row)))

        self.row.append(data)
        frame = len(self.frames)
        row = len(self.rows)

        # repeat the last pixel of a short row
        if last and len(self.row) < self.width:
            self.errors.add(ERROR_TLAST_EARLY)
            self.events.append(("tlast_early", frame, row, len(self.row)))
            self.row.extend([data] * (self.width - len(self.row)))
            self._complete_row()
            return

        # end a long row at the frame width
        if len(self.row) == self.width:
            if not last:
                self.errors.add(ERROR_TLAST_LATE)
                self.late = ["tlast_late", frame, row, 0]
                self.dropping = True
            self._complete_row()

    def feed_all(self, values):
        for value in values:
            self.feed(value)
        return self
