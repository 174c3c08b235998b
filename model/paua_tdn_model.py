from dataclasses import dataclass, field
from typing import Optional

import numpy as np

from .arith import (  # noqa: F401
    ATAN_TABLE,
    BANK_WORDS,
    COLUMNS,
    EPS_FLOOR,
    HISTORY_WORDS,
    LINES,
    MEAN_FACTOR,
    Config,
    FrontEnd,
    HistoryFields,
    amplitude,
    blend,
    blend_array,
    border_filtered,
    column_sums,
    column_word_pack,
    column_word_unpack,
    cordic_array,
    cordic_phase,
    filter_array,
    flying,
    front_end,
    front_end_array,
    guided_filter,
    guided_filter_from_sums,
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
    unwrap_array,
)

MIN_HBLANK = 8
FULL_MASK = 0xFFFFFFFF
FLAGGED_MASK = 0xFFFC0001


@dataclass(slots=True)
class OutputWord:
    data: int
    frame_start: bool
    subframe_start: bool
    line_start: bool
    subframe_index: int
    frequency: int
    row: int
    column: int
    flagged: bool
    input_cycle: Optional[int]
    mask: int = FULL_MASK
    exact_length: bool = True

    @property
    def depth(self):
        return self.data >> 18

    @property
    def invalid(self):
        return bool(self.data & 1)


@dataclass
class Status:
    format_error: bool = False
    hist_valid: list = field(default_factory=lambda: [False, False])
    subframe_count: int = 0
    applied_eps: int = Config().eps

    @property
    def register(self):
        return (self.subframe_count << 8) | (int(self.hist_valid[1]) << 2) | (int(self.hist_valid[0]) << 1) | int(self.format_error)


class _Line:
    __slots__ = ("start", "taps", "cycles", "count", "front")

    def __init__(self, start):
        self.start = start
        self.taps = []
        self.cycles = []
        self.count = 0
        self.front = None


class _Subframe:
    def __init__(self, index, frequency, frame_start, config):
        self.index = index
        self.frequency = frequency
        self.frame_start = frame_start
        self.config = config
        self.lines = []
        self.flag_from = LINES + 1
        self.short_rows = set()
        self.unspecified_rows = set()
        self.emitted = 0
        self.closed = False
        self.timer = None
        self.any_flagged = False

    def flag(self, row):
        self.flag_from = min(self.flag_from, max(row, 0))


class PixelModel:
    def __init__(self, config=None, memory_seed=0, memory_fill=None):
        self.config = config or Config()
        self.window_size = self.config.window_size
        self.half = self.config.half
        self.cycle = 0
        self.outputs = []

        # history contents before the first write are not known
        if memory_fill is not None:
            words = np.full(LINES * COLUMNS, memory_fill & FULL_MASK, dtype=np.int64)
        else:
            words = np.random.default_rng(memory_seed).integers(0, 1 << 32, LINES * COLUMNS, dtype=np.int64)
        words = words.reshape(LINES, COLUMNS)
        self.history = {
            "phase0": words & 0xFFF,
            "phase1": (words >> 12) & 0xFFF,
            "age0": (words >> 24) & 3,
            "age1": (words >> 26) & 3,
            "conf": (words >> 28) & 0xF,
        }

        self.programmed = self.config
        self.pending = self.config
        self.applied = Config(window_size=self.window_size)
        self.status = Status()
        self.subframe_total = 0
        self._clear_position()

    # control

    def _clear_position(self):
        self.accepting = False
        self.current = None
        self.previous = None
        self.last_frequency = 1
        self.last_valid = None

    def set_config(self, config):
        if config.window_size != self.window_size:
            raise ValueError("window_size is a build parameter and cannot change")
        self.programmed = config
        self.pending = config

    def flush(self):
        # the design sends row r once line r + h is in, while the model waits
        # for the next line start, so an open subframe is emitted up to here
        sub = self.current
        if sub is not None and not sub.closed and sub.lines:
            self._finish_line(sub)
            self._emit_ready(sub)

    def reset(self):
        sub = self.current
        if sub is not None and not sub.closed and sub.lines:
            self._emit_partial(sub)
        self._clear_position()
        self.applied = Config(window_size=self.window_size)
        self.pending = self.programmed
        self.status = Status(applied_eps=self.applied.eps)

    def _error(self):
        if not self.applied.status_clear:
            self.status.format_error = True

    def _apply_pending(self):
        if self.pending is not None:
            self.applied = self.pending
            self.pending = None
            self.status.applied_eps = self.applied.eps
        if self.applied.status_clear:
            self.status.format_error = False

    # input

    def idle(self, count):
        if count <= 0:
            return
        last = self.cycle + count - 1
        sub = self.current
        if sub is not None and sub.timer is not None and not sub.closed and last >= sub.timer:
            self._close(sub)
        self.cycle += count

    def clock(self, valid, frame_start=False, subframe_start=False, line_start=False, taps=(0, 0, 0, 0)):
        cycle = self.cycle
        self.cycle = cycle + 1
        sub = self.current
        if sub is not None and sub.timer is not None and not sub.closed and cycle >= sub.timer:
            self._close(sub)
        if not valid:
            return

        if frame_start:
            subframe_start = line_start = True
        elif subframe_start:
            line_start = True

        if not self.accepting:
            if not frame_start:
                return
            self.accepting = True

        if subframe_start:
            self._start_subframe(cycle, frame_start)
        elif line_start:
            if not self._start_line(cycle):
                return

        self._pixel(cycle, taps)

    def run(self, stream):
        valid = np.asarray(stream.valid, dtype=bool)
        frame = np.asarray(stream.frame_start, dtype=bool)
        subframe = np.asarray(stream.subframe_start, dtype=bool)
        line = np.asarray(stream.line_start, dtype=bool)
        taps = stream.taps.tolist()
        total = len(valid)

        # one clock() call for each marked pixel and the first of each run,
        # the unmarked rest of a run in bulk
        before = np.concatenate(([False], valid[:-1]))
        after = np.concatenate((valid[1:], [False]))
        special = np.flatnonzero(valid & (frame | subframe | line | ~before)).tolist()
        run_ends = np.flatnonzero(valid & ~after) + 1
        position = 0
        for k, index in enumerate(special):
            if index > position:
                self.idle(index - position)
            self.clock(True, bool(frame[index]), bool(subframe[index]), bool(line[index]), taps[index])
            stop = int(run_ends[np.searchsorted(run_ends, index, side="right")])
            if k + 1 < len(special):
                stop = min(stop, special[k + 1])
            if stop > index + 1:
                self._bulk(index + 1, taps[index + 1:stop])
            position = stop
        if total > position:
            self.idle(total - position)

    def _bulk(self, first, taps):
        count = len(taps)
        sub = self.current
        if sub is not None and sub.timer is not None and not sub.closed and first + count - 1 >= sub.timer:
            for value in taps:
                self.clock(True, False, False, False, value)
            return
        self.cycle = first + count
        if not self.accepting:
            return
        self.last_valid = first + count - 1
        if sub is None or not sub.lines:
            return
        line = sub.lines[-1]
        take = max(min(COLUMNS - line.count, count), 0)
        line.taps.extend(taps[:take])
        line.cycles.extend(range(first, first + take))
        previous = line.count
        line.count += count
        if previous <= COLUMNS < line.count:
            self._error()
            sub.flag(len(sub.lines) - self.half)

    def _pixel(self, cycle, taps):
        sub = self.current
        self.last_valid = cycle
        if sub is None or not sub.lines:
            return
        line = sub.lines[-1]
        line.count += 1
        if line.count > COLUMNS:
            if line.count == COLUMNS + 1:
                self._error()
                sub.flag(len(sub.lines) - self.half)
            return
        line.taps.append(taps)
        line.cycles.append(cycle)

    def _start_subframe(self, cycle, frame_start):
        previous = self.current
        if previous is not None and not previous.closed:
            self._close(previous)
        if previous is not None:
            self.previous = previous

        if frame_start:
            self._apply_pending()
            frequency = 0
        else:
            frequency = 1 - self.last_frequency
        self.last_frequency = frequency

        sub = _Subframe(self.subframe_total, frequency, frame_start, self.applied)
        self.subframe_total += 1
        self.status.subframe_count = (self.status.subframe_count + 1) & 0xFF
        self.current = sub

        before = self.previous
        if before is not None and len(before.lines) >= 2:
            period = before.lines[-1].start - before.lines[-2].start
            if cycle - before.lines[-1].start < (self.half + 2) * period:
                self._error()
                sub.flag(0)
        sub.lines.append(_Line(cycle))

    def _start_line(self, cycle):
        sub = self.current
        if sub is None:
            return False
        j = len(sub.lines)
        if j >= LINES:
            # a line beyond the last one without a subframe mark
            self._error()
            if not sub.closed:
                self._close(sub)
            self.accepting = False
            return False
        self._finish_line(sub)
        self._emit_ready(sub)

        if self.last_valid is not None and cycle - self.last_valid - 1 < MIN_HBLANK:
            self._error()
            sub.flag(j - self.half)
        sub.lines.append(_Line(cycle))
        if j == LINES - 1:
            sub.timer = cycle + (cycle - sub.lines[-2].start)
        return True

    def _finish_line(self, sub):
        j = len(sub.lines) - 1
        line = sub.lines[j]
        if line.front is not None:
            return
        h = self.half
        if line.count < COLUMNS:
            self._error()
            sub.flag(j + 1 - h)
            sub.short_rows.update(range(max(j - h, 0), j + 1))
            if j - h >= 0:
                sub.unspecified_rows.add(j - h)
        self._front(sub, line)

    def _front(self, sub, line):
        taps = np.zeros((COLUMNS, 4), dtype=np.int64)
        if line.taps:
            taps[: len(line.taps)] = line.taps
        line.front = front_end_array(taps, sub.config.motion_limit, sub.config.sat_level)

    def _emit_ready(self, sub):
        # output line r leaves once input line r + h is complete
        ready = len(sub.lines) - self.half
        while sub.emitted < ready:
            self._emit_line(sub, sub.emitted)
            sub.emitted += 1

    def _close(self, sub):
        n = len(sub.lines)
        h = self.half
        self._finish_line(sub)
        if n < LINES:
            self._error()
            sub.flag(n - min(h, n))
        while sub.emitted < n:
            self._emit_line(sub, sub.emitted)
            sub.emitted += 1
        sub.closed = True
        complete = n == LINES and not sub.any_flagged
        self.status.hist_valid[sub.frequency] = complete

    def _emit_partial(self, sub):
        # a reset in mid-line keeps the words whose window had entered
        j = len(sub.lines) - 1
        line = sub.lines[j]
        r = j - self.half
        if r < sub.emitted or r < 0:
            return
        if line.count < COLUMNS:
            columns = max(line.count - self.half, 0)
            self._front(sub, line)
        else:
            columns = COLUMNS
            if line.front is None:
                self._front(sub, line)
        self._emit_line(sub, r, columns, exact_length=False)
        sub.emitted = r + 1

    # output

    def _emit_line(self, sub, r, columns=COLUMNS, exact_length=True):
        h = self.half
        config = sub.config
        f = sub.frequency
        line = sub.lines[r]
        if line.front is None:
            self._front(sub, line)
        flagged = r >= sub.flag_from
        if flagged and not sub.any_flagged:
            sub.any_flagged = True
            self.status.hist_valid[f] = False
        if r in sub.short_rows:
            exact_length = False
        if r in sub.unspecified_rows:
            columns = min(columns, max(len(sub.lines[r + h].taps) - h, 0))
        cycles = line.cycles + [None] * (COLUMNS - len(line.cycles))
        centre_i, centre_q, centre_a, motion, saturated = line.front

        if flagged:
            data = np.ones(COLUMNS, dtype=np.int64)
            mask = FLAGGED_MASK
        else:
            mask = 0 if r in sub.unspecified_rows else FULL_MASK
            data = self._temporal_line(sub, r, config, f, centre_i, centre_q, centre_a, motion, saturated, columns)

        first = True
        words = data.tolist()
        for c in range(columns):
            self.outputs.append(
                OutputWord(
                    words[c],
                    first and r == 0 and sub.frame_start,
                    first and r == 0,
                    first,
                    sub.index,
                    f,
                    r,
                    c,
                    flagged,
                    cycles[c],
                    mask,
                    exact_length,
                )
            )
            first = False

    def _temporal_line(self, sub, r, config, f, centre_i, centre_q, centre_a, motion, saturated, columns):
        h = self.half
        i_filtered = centre_i << 4
        q_filtered = centre_q << 4
        flying_mask = np.zeros(COLUMNS, dtype=bool)
        if h <= r <= LINES - 1 - h:
            rows = sub.lines[r - h : r + h + 1]
            rows_i = np.stack([row.front[0] for row in rows])
            rows_q = np.stack([row.front[1] for row in rows])
            fi, fq, fly = filter_array(rows_i, rows_q, (centre_i, centre_q), config.eps, config.fly_gain, self.window_size)
            i_filtered = i_filtered.copy()
            q_filtered = q_filtered.copy()
            i_filtered[h : COLUMNS - h] = fi
            q_filtered[h : COLUMNS - h] = fq
            flying_mask[h : COLUMNS - h] = fly
        phase = cordic_array(i_filtered, q_filtered)

        memory = self.history
        valid0, valid1 = self.status.hist_valid
        phase0 = memory["phase0"][r]
        phase1 = memory["phase1"][r]
        age0 = memory["age0"][r] if valid0 else np.zeros(COLUMNS, dtype=np.int64)
        age1 = memory["age1"][r] if valid1 else np.zeros(COLUMNS, dtype=np.int64)
        conf = memory["conf"][r] if (valid0 or valid1) else np.zeros(COLUMNS, dtype=np.int64)
        cm = np.minimum(centre_a >> config.conf_shift, 15)
        new = blend_array(phase, phase0, phase1, age0, age1, conf, f, motion, flying_mask, cm, config)
        new_phase0, new_phase1, new_age0, new_age1, new_conf = new

        invalid = (new_age0 == 0) | (new_age1 == 0)
        depth, _, _ = unwrap_array(new_phase0, new_phase1)
        depth = np.where(invalid, 0, depth)
        data = (
            (depth << 18)
            | ((centre_a >> 4) << 10)
            | (new_conf << 6)
            | (np.minimum(new_age0, new_age1) << 4)
            | (motion.astype(np.int64) << 3)
            | (flying_mask.astype(np.int64) << 2)
            | (saturated.astype(np.int64) << 1)
            | invalid.astype(np.int64)
        )

        for name, values in zip(("phase0", "phase1", "age0", "age1", "conf"), new):
            memory[name][r, :columns] = values[:columns]
        return data

    # helpers for checks

    def history_word(self, row, column):
        return history_pack(tuple(int(self.history[name][row, column]) for name in ("phase0", "phase1", "age0", "age1", "conf")))

