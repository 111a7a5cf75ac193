#!/usr/bin/env python3
# Partition row slot schedule model

import argparse
import sys

import numpy as np

# slot and sample timing
SLOT_CYCLES = 3984
ROW_PERIOD = 4000
ENGINE_SPACING = 4
STARTS_PER_SLOT = SLOT_CYCLES // ENGINE_SPACING
FIRST_SAMPLE = 16
SAMPLE_SPACING = 4
SAMPLES = 992
LEVEL1_PAIRS = 496
LEVEL2_PAIRS = 248
ROW_WIDTH = 3840
CENTRE_FIRST = 16
CENTRE_LAST = 975
LATENCY_LIMIT = 20

# pass timing; pair n of a level-1 pass at LEVEL1_START + 8 n, pair p of a level-2 pass at LEVEL2_START + 16 p
LEVEL1_STEP = 8
LEVEL2_STEP = 16
ROW_LIFT_DELAY = 4
COLUMN_LIFT_DELAY = 4
LEVEL1_START = FIRST_SAMPLE + SAMPLE_SPACING * 2 + ROW_LIFT_DELAY + COLUMN_LIFT_DELAY
LEVEL2_START = LEVEL1_START + 2 * LEVEL1_STEP + ROW_LIFT_DELAY + COLUMN_LIFT_DELAY
PASS_CYCLES = LEVEL1_PAIRS * LEVEL1_STEP

# inverse pass starts; None takes the earliest cycle at which every input is ready
INVERSE2_START = None
INVERSE1_START = None

# engine and storage delays
WINDOW_DELAY = 8
ENGINE_LATENCY = 16
RESULT_WRITE = 4
INVERSE2_DELAY = 8
INVERSE1_DELAY = 8
SEND_OFFSET = 0

# detail delay rings in words, 124 words a row
RING_ROW_WORDS = LEVEL1_PAIRS // 4
RING_WORDS = {"LH1": 768, "HL1": 744, "HH1": 768}

# claims of the partition schedule
BACKLOG_ROWS_LIMIT = 3
DOCUMENT_BACKLOG_COEFFICIENTS = 3216
FINISH_SLOT_OFFSET = 6
DEPTH = 13

LEVEL1_BANDS = ("LH1", "HL1", "HH1")
LEVEL2_BANDS = ("LH2", "HL2", "HH2")


def ceil_half(value):
    return (value + 1) // 2


def spacing(height):
    return (4 - height % 4) % 4


class Frame:
    def __init__(self, number, height, first_slot):
        self.number = number
        self.height = height
        self.first = first_slot
        self.level1_rows = ceil_half(height)
        self.level1_detail_rows = height // 2
        self.level2_height = ceil_half(height)
        self.level2_rows = ceil_half(self.level2_height)
        self.level2_detail_rows = self.level2_height // 2

    def level1_rows_of(self, band):
        return self.level1_rows if band == "HL1" else self.level1_detail_rows

    def level2_rows_of(self, band):
        return self.level2_rows if band == "HL2" else self.level2_detail_rows

    def last_slot(self):
        return self.first + self.height - 1 + DEPTH


def frame_plan(heights, extra_flush=None, padded=True):
    """Frames with their first slots: each frame after the previous one's last row, its spacing and extra flush slots."""
    frames = []
    slot = 0
    for number, height in enumerate(heights):
        frames.append(Frame(number, height, slot))
        slot += height
        if padded:
            slot += spacing(height)
        if extra_flush:
            slot += extra_flush[number]
    return frames


def pair_time(slot, start, step, pair):
    return slot * SLOT_CYCLES + start + step * pair


class Schedule:
    """The engine starts of every coefficient and the pass slots of every stage."""

    def __init__(self, frames):
        self.frames = frames
        self.end_slot = max(frame.last_slot() for frame in frames) + 2
        self.problems = []
        self._level2_starts()
        self._level1_items()
        self._run_engine()

    def _level2_starts(self):
        # reserve three of every four starts of each level-2 shrink pass
        total_starts = self.end_slot * STARTS_PER_SLOT
        self.reserved = np.zeros(total_starts + 4 * LEVEL2_PAIRS, dtype=bool)
        rows = []
        for frame in self.frames:
            for row in range(frame.level2_rows):
                slot = frame.first + 4 * row + 10
                for pair in range(1, LEVEL2_PAIRS + 1):
                    for offset, band in zip((4, 8, 12), LEVEL2_BANDS):
                        start = pair_time(slot, LEVEL2_START, LEVEL2_STEP, pair) + offset
                        index = start // ENGINE_SPACING
                        if self.reserved[index]:
                            self.problems.append(f"engine start {start} reserved twice for level 2")
                        self.reserved[index] = True
                        if row < frame.level2_rows_of(band):
                            rows.append((frame.number, band, row, pair - 1, start))
        self.level2 = np.array([(frame, LEVEL2_BANDS.index(band), row, column, start) for frame, band, row, column, start in rows],
                               dtype=np.int64)

    def _level1_items(self):
        # list level-1 coefficients in shrink order: frame, row, column, subband
        parts = []
        columns = np.arange(LEVEL1_PAIRS)
        for frame in self.frames:
            for row in range(frame.level1_rows):
                window_row = min(row + 1, frame.level1_rows - 1)
                produced_slot = frame.first + 2 * window_row + 2

                # wait for the ring word that holds column n + 1 of the window row
                right = np.minimum(columns + 1, LEVEL1_PAIRS - 1)
                word_done = 4 * (right // 4) + 3
                ready = pair_time(produced_slot, LEVEL1_START, LEVEL1_STEP, word_done) + WINDOW_DELAY
                for band_index, band in enumerate(LEVEL1_BANDS):
                    if row >= frame.level1_rows_of(band):
                        continue
                    block = np.zeros((LEVEL1_PAIRS, 6), dtype=np.int64)
                    block[:, 0] = frame.number
                    block[:, 1] = row
                    block[:, 2] = columns
                    block[:, 3] = band_index
                    block[:, 4] = ready
                    block[:, 5] = produced_slot
                    parts.append(block)
        items = np.concatenate(parts)
        order = np.lexsort((items[:, 3], items[:, 2], items[:, 1], items[:, 0]))
        self.level1 = items[order]

    def _run_engine(self):
        # give every start outside the level-2 reservation to the level-1 read pointer
        ready = self.level1[:, 4]
        starts = np.full(len(ready), -1, dtype=np.int64)
        reserved = self.reserved
        index = 0
        for pointer in range(len(ready)):
            index = max(index, -(-int(ready[pointer]) // ENGINE_SPACING))
            while index < len(reserved) and reserved[index]:
                index += 1
            if index >= len(reserved):
                self.problems.append("level-1 shrink did not finish before the last slot")
                break
            starts[pointer] = index * ENGINE_SPACING
            index += 1
        self.level1_start = starts
        self.level1_finish = starts + ENGINE_LATENCY + RESULT_WRITE
        self.level2_finish = self.level2[:, 4] + ENGINE_LATENCY + RESULT_WRITE

    def first_slots(self, numbers):
        table = np.array([frame.first for frame in self.frames], dtype=np.int64)
        return table[numbers]


def inverse_starts(schedule, checks, name):
    """Inverse pass starts, checked against the earliest cycles at which every input is ready."""
    # level-2 inverse reads shrunk pair p at its pass start plus 16 p
    level2 = schedule.level2
    slots = schedule.first_slots(level2[:, 0]) + 4 * level2[:, 2] + 10
    needed = schedule.level2_finish - slots * SLOT_CYCLES - LEVEL2_STEP * level2[:, 3]
    earliest2 = int(needed.max())
    earliest2 += -earliest2 % ENGINE_SPACING
    inverse2 = earliest2 if INVERSE2_START is None else INVERSE2_START
    checks.expect(inverse2 >= earliest2, f"{name}: level-2 inverse pass at cycle {inverse2} reads unshrunk values, earliest {earliest2}")

    # level-1 inverse reads LL1' column i, made at level-2 inverse pair ceil(i / 2)
    columns = np.arange(LEVEL1_PAIRS)
    source_pairs = np.minimum(ceil_half(columns), LEVEL2_PAIRS - 1)
    from_level2 = inverse2 + LEVEL2_STEP * source_pairs + INVERSE2_DELAY - LEVEL1_STEP * columns
    earliest1 = int(from_level2.max())

    # and the shrunk level-1 words of its step
    level1 = schedule.level1
    slots = schedule.first_slots(level1[:, 0]) + 2 * level1[:, 1] + 12
    word_start = 4 * (level1[:, 2] // 4)
    needed = schedule.level1_finish - slots * SLOT_CYCLES - LEVEL1_STEP * word_start
    earliest1 = max(earliest1, int(needed.max()))
    earliest1 += -earliest1 % ENGINE_SPACING
    inverse1 = earliest1 if INVERSE1_START is None else INVERSE1_START
    checks.expect(inverse1 >= earliest1, f"{name}: level-1 inverse pass at cycle {inverse1} reads values not yet made, earliest {earliest1}")
    return inverse2, inverse1


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)


def check_forward_timing(checks):
    # level-1 pair n needs sample 2n + 2, level-2 pair p needs LL1 pair 2p + 2
    for pair in range(LEVEL1_PAIRS):
        sample = min(2 * pair + 2, SAMPLES - 1)
        arrival = FIRST_SAMPLE + SAMPLE_SPACING * sample
        checks.expect(LEVEL1_START + LEVEL1_STEP * pair >= arrival + ROW_LIFT_DELAY + COLUMN_LIFT_DELAY,
                      f"level-1 pair {pair} before its samples")
    for pair in range(LEVEL2_PAIRS):
        source = min(2 * pair + 2, LEVEL1_PAIRS - 1)
        checks.expect(LEVEL2_START + LEVEL2_STEP * pair >= LEVEL1_START + LEVEL1_STEP * source + ROW_LIFT_DELAY + COLUMN_LIFT_DELAY,
                      f"level-2 pair {pair} before its LL1 pairs")
    checks.expect(PASS_CYCLES < SLOT_CYCLES, "a pass is longer than a slot")
    checks.expect(LEVEL2_START % ENGINE_SPACING == 0, "level-2 pass not on engine phase 0")


def check_level2(schedule, checks):
    # every level-2 window is complete at its reserved start
    frames = {frame.number: frame for frame in schedule.frames}
    worst = None
    for frame_number, band, row, column, start in schedule.level2:
        frame = frames[frame_number]
        rows = frame.level2_rows_of(LEVEL2_BANDS[band])
        window_row = row + 1 if row + 1 < rows else row
        produced_slot = frame.first + 4 * window_row + 6
        produced = pair_time(produced_slot, LEVEL2_START, LEVEL2_STEP, min(column + 1, LEVEL2_PAIRS - 1))
        slack = start - produced
        worst = slack if worst is None else min(worst, slack)
        checks.expect(slack >= 0, f"level-2 frame {frame_number} {LEVEL2_BANDS[band]} row {row} column {column} starts before its window")
    return int(worst)


def backlog_profile(schedule):
    """Level-1 backlog over time and at each slot start."""
    ready = schedule.level1[:, 4]
    starts = schedule.level1_start

    # count ready and started coefficients at every event
    times = np.concatenate([ready, starts])
    deltas = np.concatenate([np.ones(len(ready), dtype=np.int64), -np.ones(len(starts), dtype=np.int64)])
    order = np.lexsort((-deltas, times))
    level = np.cumsum(deltas[order])
    peak = int(level.max())

    # rows shrinkable and unfinished at each slot start
    finish = schedule.level1_finish
    keys = schedule.level1[:, 0] * 4096 + schedule.level1[:, 1]
    unique_keys, inverse = np.unique(keys, return_inverse=True)
    row_shrinkable = np.zeros(len(unique_keys), dtype=np.int64)
    row_shrinkable[inverse] = schedule.level1[:, 5]
    row_finish = np.zeros(len(unique_keys), dtype=np.int64)
    np.maximum.at(row_finish, inverse, finish)

    # count coefficients of shrinkable rows not yet finished
    shrinkable_sorted = np.sort(schedule.level1[:, 5])
    finish_sorted = np.sort(finish)
    slots = np.arange(schedule.end_slot)
    shrinkable_count = np.searchsorted(shrinkable_sorted, slots, side="right")
    finished_count = np.searchsorted(finish_sorted, slots * SLOT_CYCLES, side="right")
    per_slot = []
    for slot in slots:
        open_rows = int(((row_shrinkable <= slot) & (row_finish > slot * SLOT_CYCLES)).sum())
        per_slot.append((open_rows, int(shrinkable_count[slot] - finished_count[slot])))
    return peak, per_slot, unique_keys, row_finish


def ring_check(schedule, inverse1, checks):
    """Every ring word is written before it is read and read before it is written again."""
    frames = schedule.frames
    words = np.arange(RING_ROW_WORDS)
    worst = {}
    for band in LEVEL1_BANDS:
        size = RING_WORDS[band]

        # number ring rows across frames and time each word's write
        offsets = np.cumsum([0] + [frame.level1_rows_of(band) for frame in frames])
        write_times = []
        positions = []
        times = []
        for frame in frames:
            rows = frame.level1_rows_of(band)
            for row in range(rows):
                base = (offsets[frame.number] + row) * RING_ROW_WORDS
                write_times.append(pair_time(frame.first + 2 * row + 2, LEVEL1_START, LEVEL1_STEP, 4 * words + 3))

                # read by inverse step m, and by step m + 1 for a detail row
                positions.append(base + words)
                times.append(pair_time(frame.first + 2 * row + 12, inverse1, LEVEL1_STEP, 4 * words))
                if band != "HL1":
                    positions.append(base + words)
                    times.append(pair_time(frame.first + 2 * row + 14, inverse1, LEVEL1_STEP, 4 * words))

        # read and write back by the shrink at each word boundary
        mask = (schedule.level1[:, 3] == LEVEL1_BANDS.index(band)) & (schedule.level1[:, 2] % 4 == 0)
        items = schedule.level1[mask]
        base = (offsets[items[:, 0]] + items[:, 1]) * RING_ROW_WORDS + items[:, 2] // 4
        positions += [base, base]
        times += [schedule.level1_start[mask], schedule.level1_finish[mask]]
        write_times = np.concatenate(write_times)
        positions = np.concatenate(positions)
        times = np.concatenate(times)

        # compare each access with the writer's progress
        written = np.searchsorted(write_times, times, side="right")
        checks.expect(not (written <= positions).any(), f"{band} ring read before its word was written")
        slack = positions + size - written
        checks.expect(slack.min() >= 0, f"{band} ring word overwritten before its last access")
        worst[band] = int(slack.min())
    return worst


def check_sharing(frames, checks, label):
    """Each state macro passes from one frame to the next no earlier than the old frame's last use."""
    for before, after in zip(frames, frames[1:]):
        last_level2 = before.first + 4 * (before.level2_rows - 1) + 6
        last_inverse2 = last_level2 + (6 if before.level2_height % 2 else 8)
        pairs = [
            ("level-1 column state", before.first + 2 * before.level1_rows, after.first),
            ("level-2 column state", last_level2, after.first + 2),
            ("raw level-2 row", last_level2 + 4, after.first + 6),
            ("level-2 inverse state", last_inverse2, after.first + 10),
            ("level-1 inverse state", before.first + before.height + 12, after.first + 12),
        ]
        for name, last_use, first_use in pairs:
            checks.expect(last_use <= first_use,
                          f"{label}: {name} of frame {before.number} used in slot {last_use}, frame {after.number} takes it in slot {first_use}")


def check_units(frames, checks, label):
    """At most one pass of each stage a slot, shared passes only between a frame's last step and the next frame's first."""
    usage = {}
    for frame in frames:
        for row in range(frame.level1_rows):
            usage.setdefault(("level-1 forward", frame.first + 2 * row + 2), []).append((frame.number, row))
        for row in range(frame.level2_rows):
            usage.setdefault(("level-2 forward", frame.first + 4 * row + 6), []).append((frame.number, row))
            usage.setdefault(("level-2 shrink", frame.first + 4 * row + 10), []).append((frame.number, row))
        for y in range(frame.height):
            usage.setdefault(("output row", frame.first + y + DEPTH), []).append((frame.number, y))
    for (stage, slot), users in usage.items():
        checks.expect(len(users) == 1, f"{label}: {stage} twice in slot {slot}: {users}")


def latency_rows(heights, blanking):
    """Row times from each row's first input beat to its first output beat, by the top's slot rules."""
    rows = [(number, row, height) for number, height in enumerate(heights) for row in range(height)]

    # offer rows every row period, frames apart by the blanking
    earliest = []
    time = 0
    for index, (number, row, height) in enumerate(rows):
        if index and row == 0:
            time += blanking
        earliest.append(time)
        time += ROW_PERIOD

    slot_times = []
    row_slot_times = []
    first_beats = []
    frame_first = {}
    for index, (number, row, height) in enumerate(rows):
        # take the row once its input half is free
        half_free = row_slot_times[index - 2] + ROW_PERIOD if index >= 2 else 0
        first_beat = max(earliest[index], half_free)
        complete = first_beat + ROW_WIDTH
        next_free = slot_times[-1] + ROW_PERIOD if slot_times else 0

        # keep the frame spacing, then flush if no frame starts within a row period while the last one is in flight
        if row == 0 and index:
            previous = number - 1
            in_flight_until = frame_first[previous] + heights[previous] + DEPTH + 1
            for _ in range(spacing(heights[previous])):
                slot_times.append(next_free)
                next_free += ROW_PERIOD
            flush_due = last_complete + ROW_PERIOD
            if first_beat > flush_due and len(slot_times) < in_flight_until:
                next_free = max(next_free, flush_due)
                while next_free < complete and len(slot_times) < in_flight_until:
                    slot_times.append(next_free)
                    next_free += ROW_PERIOD
                while len(slot_times) < in_flight_until and (len(slot_times) - frame_first[previous]) % 4:
                    slot_times.append(next_free)
                    next_free += ROW_PERIOD
        if row == 0:
            frame_first[number] = len(slot_times)
        start = max(next_free, complete)
        slot_times.append(start)
        row_slot_times.append(start)
        first_beats.append(first_beat)
        last_complete = complete

    # run flush slots after the stream until every row is sent
    last = max(frame_first[number] + heights[number] + DEPTH for number in frame_first)
    while len(slot_times) <= last + 1:
        slot_times.append(slot_times[-1] + ROW_PERIOD)

    # send each row once the slot that writes it has ended
    latencies = []
    for index, (number, row, height) in enumerate(rows):
        write_slot = frame_first[number] + row + DEPTH
        send = slot_times[write_slot] + ROW_PERIOD + SEND_OFFSET
        latencies.append((send - first_beats[index]) / ROW_PERIOD)
    return latencies


def output_timing(inverse1, checks):
    """Each output pixel is written before the merger sends it and sent before the next row of its half is written."""
    worst_send = None
    spill = None
    for column in range(CENTRE_FIRST, CENTRE_LAST + 1):
        pair = ceil_half(column)
        written = inverse1 + LEVEL1_STEP * pair + INVERSE1_DELAY
        spill = written - SLOT_CYCLES if spill is None else max(spill, written - SLOT_CYCLES)
        for stripe in range(4):
            sent = ROW_PERIOD + SEND_OFFSET + 960 * stripe + column - CENTRE_FIRST
            slack = sent - written
            worst_send = slack if worst_send is None else min(worst_send, slack)
            checks.expect(slack > 0, f"output column {column} of stripe {stripe} sent before it is written")
            overwritten = 2 * ROW_PERIOD + written
            checks.expect(overwritten > sent, f"output column {column} of stripe {stripe} overwritten before it is sent")
    return worst_send, spill


def need_slack(schedule, inverse2, inverse1):
    """Cycles from each coefficient's shrunk value to its first read by an inverse step, least a slot."""
    slack = {}
    level2 = schedule.level2
    slots = schedule.first_slots(level2[:, 0]) + 4 * level2[:, 2] + 10
    reads = slots * SLOT_CYCLES + inverse2 + LEVEL2_STEP * level2[:, 3]
    level1 = schedule.level1
    level1_slots = schedule.first_slots(level1[:, 0]) + 2 * level1[:, 1] + 12
    level1_reads = level1_slots * SLOT_CYCLES + inverse1 + LEVEL1_STEP * 4 * (level1[:, 2] // 4)
    for level, read_slots, margins in ((2, slots, reads - schedule.level2_finish), (1, level1_slots, level1_reads - schedule.level1_finish)):
        order = np.argsort(read_slots, kind="stable")
        unique_slots, first_index = np.unique(read_slots[order], return_index=True)
        minima = np.minimum.reduceat(margins[order], first_index)
        for slot, margin in zip(unique_slots, minima):
            slack[(level, int(slot))] = int(margin)
    return slack


def print_slot_table(schedule, per_slot, row_finish, unique_keys, slack, first, last):
    frames = schedule.frames
    print(f"    {'slot':>5} {'frame:row':>10} {'L1 made':>8} {'L2 made':>8} {'L2 shrunk':>9} {'L1 offered':>10} {'L1 started':>10} {'idle':>5} {'open rows':>9} {'open coeff':>10} {'L1 rows done':>12} {'L2 read slack':>13} {'L1 read slack':>13}")
    ready_slot = schedule.level1[:, 4] // SLOT_CYCLES
    start_slot = schedule.level1_start // SLOT_CYCLES
    reserved_per_slot = schedule.reserved[:schedule.end_slot * STARTS_PER_SLOT].reshape(-1, STARTS_PER_SLOT).sum(axis=1)
    done_slot = row_finish // SLOT_CYCLES
    for slot in range(first, min(last, schedule.end_slot - 1) + 1):
        label = "flush"
        made1 = []
        made2 = []
        shrunk2 = []
        for frame in frames:
            relative = slot - frame.first
            if 0 <= relative < frame.height:
                label = f"{frame.number}:{relative}"
            if relative % 2 == 0 and 0 <= (relative - 2) // 2 < frame.level1_rows:
                made1.append(f"{frame.number}:{(relative - 2) // 2}")
            if relative % 4 == 2 and 0 <= (relative - 6) // 4 < frame.level2_rows:
                made2.append(f"{frame.number}:{(relative - 6) // 4}")
            if relative % 4 == 2 and 0 <= (relative - 10) // 4 < frame.level2_rows:
                shrunk2.append(f"{frame.number}:{(relative - 10) // 4}")
        offered = int((ready_slot == slot).sum())
        started = int((start_slot == slot).sum())
        idle = STARTS_PER_SLOT - started - int(reserved_per_slot[slot])
        done = [f"{key // 4096}:{key % 4096}" for key, finished in zip(unique_keys, done_slot) if finished == slot]
        rows_open, coefficients_open = per_slot[slot]
        level2_slack = slack.get((2, slot), "-")
        level1_slack = slack.get((1, slot), "-")
        print(f"    {slot:5} {label:>10} {','.join(made1) or '-':>8} {','.join(made2) or '-':>8} {','.join(shrunk2) or '-':>9} {offered:10} {started:10} {idle:5} {rows_open:9} {coefficients_open:10} {','.join(done) or '-':>12} {level2_slack:>13} {level1_slack:>13}")


def run_scenario(name, heights, checks, table=None, extra_flush=None):
    frames = frame_plan(heights, extra_flush)
    schedule = Schedule(frames)
    for problem in schedule.problems:
        checks.expect(False, f"{name}: {problem}")
    level2_slack = check_level2(schedule, checks)
    inverse2, inverse1 = inverse_starts(schedule, checks, name)
    peak, per_slot, unique_keys, row_finish = backlog_profile(schedule)

    # finish every level-1 row by the end of slot 2m + 6
    frame_by_number = {frame.number: frame for frame in frames}
    late = 0
    for key, finished in zip(unique_keys, row_finish):
        frame = frame_by_number[key // 4096]
        row = key % 4096
        deadline = (frame.first + 2 * row + FINISH_SLOT_OFFSET + 1) * SLOT_CYCLES
        if finished > deadline:
            late += 1
    checks.expect(late == 0, f"{name}: {late} level-1 rows finish after slot 2m + {FINISH_SLOT_OFFSET}")
    rows_open = max(rows for rows, _ in per_slot)
    coefficients_open = max(coefficients for _, coefficients in per_slot)
    checks.expect(rows_open <= BACKLOG_ROWS_LIMIT, f"{name}: {rows_open} level-1 rows open at a slot start")
    check_sharing(frames, checks, name)
    check_units(frames, checks, name)
    ring_slack = ring_check(schedule, inverse1, checks)
    latest_finish = int(max(((row_finish[i] - (frame_by_number[key // 4096].first + 2 * (key % 4096)) * SLOT_CYCLES) for i, key in enumerate(unique_keys))))
    result = {
        "name": name,
        "slots": schedule.end_slot,
        "peak": peak,
        "rows_open": rows_open,
        "coefficients_open": coefficients_open,
        "latest_finish_slot": latest_finish / SLOT_CYCLES,
        "level2_slack": level2_slack,
        "inverse2": inverse2,
        "inverse1": inverse1,
        "ring": ring_slack,
    }
    print(f"  {name}: {schedule.end_slot} slots, backlog peak {peak} coefficients, at slot starts {rows_open} rows and "
          f"{coefficients_open} coefficients open, level-1 row m done {latest_finish / SLOT_CYCLES - FINISH_SLOT_OFFSET:.2f} slots into slot 2m + 6, "
          f"level-2 window slack {level2_slack} cycles, inverse passes from cycle {inverse2} and {inverse1}, "
          f"ring slack in words {ring_slack}")
    if table:
        print_slot_table(schedule, per_slot, row_finish, unique_keys, need_slack(schedule, inverse2, inverse1), *table)
    return result


def main():
    parser = argparse.ArgumentParser(description="Replay the partition's row slot schedule")
    parser.add_argument("--tall", action="store_true", help="also replay frames of 4,095 rows")
    parser.add_argument("--level1-start", type=int, help="slot cycle of level-1 pair 0")
    parser.add_argument("--level2-start", type=int, help="slot cycle of level-2 pair 0")
    parser.add_argument("--inverse2-start", type=int, help="slot cycle of level-2 inverse pair 0")
    parser.add_argument("--inverse1-start", type=int, help="slot cycle of level-1 inverse pair 0")
    arguments = parser.parse_args()

    # take pass starts from the command line
    global LEVEL1_START, LEVEL2_START, INVERSE2_START, INVERSE1_START
    if arguments.level1_start is not None:
        LEVEL1_START = arguments.level1_start
    if arguments.level2_start is not None:
        LEVEL2_START = arguments.level2_start
    INVERSE2_START = arguments.inverse2_start
    INVERSE1_START = arguments.inverse1_start
    checks = Checks()

    print(f"pass timing: level-1 pair n at cycle {LEVEL1_START} + 8 n, level-2 pair p at cycle {LEVEL2_START} + 16 p, "
          f"passes of {PASS_CYCLES} cycles in slots of {SLOT_CYCLES}")
    print(f"delays: window {WINDOW_DELAY}, engine {ENGINE_LATENCY}, result write {RESULT_WRITE}, inverse {INVERSE2_DELAY} and {INVERSE1_DELAY} cycles")
    check_forward_timing(checks)

    # replay frame sequences
    results = []
    print("four-row pattern and frame edges, three frames of each height back to back with the spacing")
    for height in range(16, 24):
        table = (0, 3 * (height + spacing(height)) + DEPTH + 1) if height in (16, 17) else None
        results.append(run_scenario(f"3 x {height}", [height] * 3, checks, table))
    print("every pair of heights 16 to 23 back to back")
    for first in range(16, 24):
        for second in range(16, 24):
            if first != second:
                results.append(run_scenario(f"{first}, {second}", [first, second, first], checks))
    print("extra flush slots between frames")
    for height in (16, 17, 18, 19):
        for extra in (4, 8, 12, 16):
            results.append(run_scenario(f"{height} + {extra} flush, {height}", [height, height], checks, extra_flush=[extra, 0]))
    print("tall frames")
    results.append(run_scenario("2160, 16", [2160, 16], checks, (1000, 1007)))
    results.append(run_scenario("2161, 17", [2161, 17], checks))
    if arguments.tall:
        results.append(run_scenario("4095, 4095", [4095, 4095], checks))

    # show that dropping the spacing breaks the frame-edge sharing
    print("self test: frames of 17 rows without the spacing")
    guard = Checks()
    frames = frame_plan([17, 17], padded=False)
    check_sharing(frames, guard, "17, 17 unspaced")
    for failure in guard.failures:
        print(f"    detected: {failure}")
    checks.expect(bool(guard.failures), "the sharing check did not fire on unspaced frames")

    # latency, ring margin and output timing with the slowest inverse starts
    inverse1 = max(result["inverse1"] for result in results)
    worst_send, spill = output_timing(inverse1, checks)
    print("latency in row times (first input beat to first output beat), blanking swept from 0 to 16 row periods")
    worst_latency = 0.0
    for heights in ([16, 16], [17, 17], [18, 18], [19, 19], [20, 21], [2160, 2160], [2161, 2160]):
        worst = (0.0, 0)
        for blanking in range(0, 16 * ROW_PERIOD + 1, 250):
            latencies = latency_rows(heights, blanking)
            if max(latencies) > worst[0]:
                worst = (max(latencies), blanking)
        typical = latency_rows(heights, 0)[heights[0] // 2]
        worst_latency = max(worst_latency, worst[0])
        print(f"  heights {heights}: {typical:.2f} inside a frame, at most {worst[0]:.2f} (blanking {worst[1]} cycles)")
    checks.expect(worst_latency < LATENCY_LIMIT, f"latency {worst_latency:.2f} row times")

    # count the flush slots that hold the last frame's last pass
    last_pass_end = inverse1 + LEVEL1_STEP * ceil_half(CENTRE_LAST) + INVERSE1_DELAY
    flush_needed = DEPTH + (1 if last_pass_end > SLOT_CYCLES else 0)

    ring_words = {band: min(result["ring"][band] for result in results) for band in LEVEL1_BANDS}
    lag_columns = (inverse1 - LEVEL1_START) / LEVEL1_STEP
    print("results")
    coefficients_open = max(result['coefficients_open'] for result in results)
    print(f"  level-1 backlog: peak {max(result['peak'] for result in results)} coefficients; at slot starts at most "
          f"{max(result['rows_open'] for result in results)} rows and {coefficients_open} coefficients open")
    print(f"  level-1 row m finished at most {max(result['latest_finish_slot'] for result in results) - FINISH_SLOT_OFFSET:.2f} slots into "
          f"slot 2m + 6, read by inverse step m in slot 2m + 12")
    print(f"  level-2 window slack at its reserved start: at least {min(result['level2_slack'] for result in results)} cycles")
    print(f"  inverse passes start at cycle {max(result['inverse2'] for result in results)} (level 2) and {inverse1} (level 1)")
    print(f"  ring reader lag: the level-1 inverse trails the writer by {lag_columns:.1f} columns against a margin of 96; "
          f"smallest slack in words {ring_words}")
    print(f"  output: the last centre pixel is written {spill} cycles into the next slot, at least {worst_send} cycles before the merger sends it")
    print(f"  latency: at most {worst_latency:.2f} row times against {LATENCY_LIMIT}")
    print(f"  flush slots after the last row slot of the last frame: {flush_needed}, because the pass of the slot that writes "
          f"the last row writes its last centre pixel at cycle {last_pass_end}")
    if flush_needed > DEPTH:
        print(f"NOTE flush slots must run one slot past the slot that writes the last row, or the partition clock must run "
              f"{last_pass_end - SLOT_CYCLES} cycles on after the last flush slot")
    if coefficients_open != DOCUMENT_BACKLOG_COEFFICIENTS:
        print(f"NOTE the partition document gives {DOCUMENT_BACKLOG_COEFFICIENTS} open coefficients; this replay, with its delays, gives {coefficients_open}")
    for failure in checks.failures[:40]:
        print(f"FAIL {failure}")
    if len(checks.failures) > 40:
        print(f"FAIL and {len(checks.failures) - 40} more")
    print(f"schedule {'broken' if checks.failures else 'holds'}: {len(checks.failures)} failures")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
