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
ROW_SLOTS = 7

# a word leaves at most this many clocks after its centre event (h + P <= 40)
LEAVE_REACH = 40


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
    timer_start: Optional[int] = None
    latency_exempt: bool = False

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
        self.dropped_rows = set()
        self.emitted = 0
        self.closed = False
        self.timer = None

    def flag(self, row):
        self.flag_from = min(self.flag_from, max(row, 0))


class _TimerLines:
    # the last h lines of a complete subframe, from the start of its line 171
    # until the last word of its last timer line
    def __init__(self, sub, start, period, count):
        self.sub = sub
        self.start = start
        self.period = period
        self.count = count
        self.starts = []
        self.end = None
        self.later_starts = []
        self.config_marks = []
        self.valid_before = None

    @property
    def waiting(self):
        return self.end is None and len(self.starts) < self.count

    def next_own(self):
        return (self.starts[-1] if self.starts else self.start) + self.period

    def running(self, cycle):
        return bool(self.starts) and cycle < self.starts[-1] + COLUMNS

    def outstanding(self, cycle):
        return cycle > self.start and (self.end is None or cycle <= self.end)


class PixelModel:
    def __init__(self, config=None, memory_seed=0, memory_fill=None):
        self.config = config or Config()
        self.window_size = self.config.window_size
        self.half = self.config.half
        self.cycle = 0
        self.outputs = []

        # lines of later subframes that give way to timer lines, as
        # (subframe index, row, columns dropped)
        self.dropped = []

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

        # history written by words whose contents are not specified
        self.unknown = np.zeros((LINES, COLUMNS), dtype=bool)

        self.programmed = self.config
        self.pending = self.config
        self.applied = Config(window_size=self.window_size)
        self.status = Status()
        self.subframe_total = 0
        self.timer_lines = None
        self.cut_lines = None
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
        timer = self.timer_lines
        if timer is not None and (timer.end is None or timer.end >= self.cycle):
            self._stop_timer(self.cycle - 1)
        self._end_cut_lines(self.cycle, exact_length=False)
        sub = self.current
        if sub is not None and not sub.closed and sub.lines:
            self._emit_partial(sub)
        self.timer_lines = None
        self.cut_lines = None
        self.unknown[:] = False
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

    def _next_due(self):
        due = []
        sub = self.current
        if sub is not None and sub.timer is not None and not sub.closed:
            due.append(sub.timer)
        timer = self.timer_lines
        if timer is not None and timer.waiting:
            due.append(timer.next_own())
        return min(due) if due else None

    def _advance(self, cycle):
        timer = self.timer_lines
        while timer is not None and timer.waiting and timer.next_own() <= cycle:
            self._fire(timer.next_own())

    def idle(self, count):
        if count <= 0:
            return
        last = self.cycle + count - 1
        sub = self.current
        if sub is not None and sub.timer is not None and not sub.closed and last >= sub.timer:
            self._close(sub, sub.timer)
        self._advance(last)
        self.cycle += count

    def clock(self, valid, frame_start=False, subframe_start=False, line_start=False, taps=(0, 0, 0, 0)):
        cycle = self.cycle
        self.cycle = cycle + 1
        sub = self.current
        if sub is not None and sub.timer is not None and not sub.closed and cycle >= sub.timer:
            self._close(sub, sub.timer)
        self._advance(cycle)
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
        due = self._next_due()
        if due is not None and first + count - 1 >= due:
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
        self._read_port_taken(sub, first, line.count, take)
        line.taps.extend(taps[:take])
        line.cycles.extend(range(first, first + take))
        previous = line.count
        line.count += count
        if previous <= COLUMNS < line.count:
            self._error()
            if not sub.closed:
                sub.flag(len(sub.lines) - self.half)

    def _pixel(self, cycle, taps):
        sub = self.current
        self.last_valid = cycle
        if sub is None or not sub.lines:
            return
        line = sub.lines[-1]
        line.count += 1
        if line.count > COLUMNS:
            # a closed subframe has judged its last line already
            if line.count == COLUMNS + 1:
                self._error()
                if not sub.closed:
                    sub.flag(len(sub.lines) - self.half)
            return
        self._read_port_taken(sub, cycle, line.count - 1, 1)
        line.taps.append(taps)
        line.cycles.append(cycle)

    def _start_subframe(self, cycle, frame_start):
        previous = self.current
        cut = previous is not None and not previous.closed and len(previous.lines) < LINES
        if previous is not None and not previous.closed:
            self._close(previous, cycle)
        if cut:
            self._later_event(cycle)
        if previous is not None:
            self.previous = previous

        if frame_start:
            self._apply_pending()
            timer = self.timer_lines
            if timer is not None and timer.outstanding(cycle) and self.applied != timer.sub.config:
                timer.config_marks.append(cycle)
                self._forget_timer_words(cycle - LEAVE_REACH)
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
        self._later_line(sub, 0, cycle)

    def _start_line(self, cycle):
        sub = self.current
        if sub is None:
            return False
        j = len(sub.lines)
        if j >= LINES:
            # a line beyond the last one without a subframe mark
            self._error()
            if not sub.closed:
                self._close(sub, cycle)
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

            # the timer is armed again for this subframe, so the earlier
            # one's words from this clock on are lost, while this line
            # still counts as starting inside its outstanding time
            timer = self.timer_lines
            if timer is not None and timer.sub is not sub and timer.outstanding(cycle):
                self._stop_timer(cycle - 1)
                timer.end = cycle
        self._later_line(sub, j, cycle)
        return True

    def _later_line(self, sub, j, cycle):
        if j >= self.half:
            self._end_cut_lines(cycle)
        timer = self.timer_lines
        if timer is None or sub.index <= timer.sub.index or not timer.waiting:
            return
        timer.later_starts.append(cycle)
        if j >= self.half:
            self._later_event(cycle)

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

    def _close(self, sub, cycle):
        n = len(sub.lines)
        h = self.half
        self._finish_line(sub)
        if n < LINES:
            self._error()
            first_timer = n - min(h, n)
            sub.flag(first_timer)
            while sub.emitted < first_timer:
                self._emit_line(sub, sub.emitted)
                sub.emitted += 1

            # a cut while a complete subframe's timer lines are outstanding
            # produces none of the cut subframe's own
            timer = self.timer_lines
            dropped = timer is not None and sub.index > timer.sub.index and timer.outstanding(cycle)
            period = sub.lines[-1].start - sub.lines[-2].start if n >= 2 else 0
            self._end_cut_lines(cycle)
            for k, r in enumerate(range(first_timer, n)):
                if dropped:
                    self.dropped.append((sub.index, r, COLUMNS))
                    sub.dropped_rows.add(r)
                else:
                    self._emit_line(sub, r, timer_start=cycle + k * period)
            if not dropped:
                self.cut_lines = (sub, first_timer, cycle + (n - 1 - first_timer) * period + COLUMNS - 1)
            sub.emitted = n
        else:
            while sub.emitted < n - h:
                self._emit_line(sub, sub.emitted)
                sub.emitted += 1
            start = sub.lines[-1].start
            self.timer_lines = _TimerLines(sub, start, start - sub.lines[-2].start, h)
        sub.closed = True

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

    # timer lines of a complete subframe

    def _later_event(self, cycle):
        # a later line from row h on, or a cut, starts the next timer line at
        # once unless one is running
        timer = self.timer_lines
        if timer is None or not timer.waiting or not timer.outstanding(cycle) or timer.running(cycle):
            return
        self._fire(cycle)

    def _fire(self, cycle):
        timer = self.timer_lines
        sub = timer.sub
        row = LINES - timer.count + len(timer.starts)
        timer.starts.append(cycle)
        if len(timer.starts) == timer.count:
            timer.end = cycle + COLUMNS - 1

        # later line k writes the row slot of row LINES - 7 + k, so a line that
        # started before this timer line leaves it reading the new pixels
        overwriting = row - (LINES - ROW_SLOTS)
        overwritten = overwriting < len(timer.later_starts) and timer.later_starts[overwriting] < cycle
        if row == LINES - 1:
            timer.valid_before = self.status.hist_valid[sub.frequency]
        self._emit_line(sub, row, timer_start=cycle, unspecified=overwritten or bool(timer.config_marks))
        sub.emitted = row + 1

    def _timer_words(self):
        # positions of the timer words in the output, which later words never precede
        timer = self.timer_lines
        index = timer.sub.index
        first_row = LINES - timer.count
        position = len(self.outputs)
        found = []
        while position > 0:
            position -= 1
            word = self.outputs[position]
            if word.subframe_index < index or (word.subframe_index == index and word.row < first_row):
                break
            if word.subframe_index == index:
                found.append(position)
        return found[::-1]

    def _forget_timer_words(self, first_cycle):
        for position in self._timer_words():
            word = self.outputs[position]
            if word.timer_start + word.column >= first_cycle and word.mask == FULL_MASK:
                word.mask = 0
                self.unknown[word.row, word.column] = True

    def _read_port_taken(self, sub, first, column, count):
        # a later pixel from row W on reads its leaving row on the port that
        # the timer word of the clock before needs for its centre pixel, and
        # wins when both columns have the same parity
        timer = self.timer_lines
        if (timer is None or sub.index <= timer.sub.index or len(sub.lines) <= self.window_size or count <= 0
                or not timer.starts or not timer.running(first - 1)):
            return
        for position in self._timer_words():
            word = self.outputs[position]
            offset = word.timer_start + word.column + 1 - first
            if 0 <= offset < count and (column + offset - word.column) % 2 == 0 and not word.flagged:
                word.mask = 0
                self.unknown[word.row, word.column] = True

    def _stop_timer(self, last_cycle):
        # words whose centre event came after last_cycle never leave, nor do
        # the lines that had not started
        timer = self.timer_lines
        timer.end = last_cycle if timer.end is None else min(timer.end, last_cycle)
        lost = [position for position in self._timer_words()
                if self.outputs[position].timer_start + self.outputs[position].column > last_cycle]
        short_lines = {self.outputs[position].row for position in lost}
        for position in reversed(lost):
            word = self.outputs[position]
            self.unknown[word.row, word.column] = True
            if word.row == LINES - 1 and word.column == COLUMNS - 1 and timer.valid_before is not None:
                self.status.hist_valid[word.frequency] = timer.valid_before
            del self.outputs[position]
        for position in self._timer_words():
            word = self.outputs[position]
            if word.row in short_lines:
                word.exact_length = False

    def _end_cut_lines(self, cycle, exact_length=True):
        # a later line from row h on, the next cut or a reset ends the timer
        # lines of a cut subframe, and their words from that clock on are lost
        if self.cut_lines is None:
            return
        sub, first_row, last_cycle = self.cut_lines
        self.cut_lines = None
        if cycle > last_cycle:
            return
        tail = len(self.outputs)
        while tail > 0 and self.outputs[tail - 1].subframe_index == sub.index and self.outputs[tail - 1].row >= first_row:
            tail -= 1
        words = self.outputs[tail:]
        kept = [word for word in words if word.timer_start + word.column < cycle]
        if not exact_length:
            short_rows = {word.row for word in words if word.timer_start + word.column >= cycle}
            for word in kept:
                if word.row in short_rows:
                    word.exact_length = False
        self.outputs[tail:] = kept

    def _gives_way(self, sub, r):
        # a later subframe's line that starts while the timer lines are
        # outstanding makes no centre event at all, so the temporal unit never
        # gets an odd column without its even one
        timer = self.timer_lines
        entering = r + self.half
        if timer is None or sub.index <= timer.sub.index or entering >= len(sub.lines):
            return False
        return timer.outstanding(sub.lines[entering].start)

    # output

    def _emit_line(self, sub, r, columns=COLUMNS, exact_length=True, timer_start=None, unspecified=False):
        h = self.half
        config = sub.config
        f = sub.frequency
        line = sub.lines[r]
        if line.front is None:
            self._front(sub, line)
        flagged = r >= sub.flag_from
        if r in sub.short_rows:
            exact_length = False
        if r in sub.unspecified_rows:
            columns = min(columns, max(len(sub.lines[r + h].taps) - h, 0))
            unspecified = True
        if self._gives_way(sub, r):
            self.dropped.append((sub.index, r, COLUMNS))
            sub.dropped_rows.add(r)
            return
        if flagged:
            self.status.hist_valid[f] = False
        cycles = line.cycles + [None] * (COLUMNS - len(line.cycles))
        centre_i, centre_q, centre_a, motion, saturated = line.front

        if flagged:
            data = np.ones(COLUMNS, dtype=np.int64)
            masks = [FLAGGED_MASK] * COLUMNS
        else:
            data, unknown = self._temporal_line(sub, r, config, f, centre_i, centre_q, centre_a, motion, saturated,
                                                columns, unspecified)
            masks = np.where(unknown, 0, FULL_MASK).tolist()

        words = data.tolist()
        exempt = timer_start is not None
        for c in range(columns):
            self.outputs.append(
                OutputWord(
                    words[c],
                    c == 0 and r == 0 and sub.frame_start,
                    c == 0 and r == 0,
                    c == 0,
                    sub.index,
                    f,
                    r,
                    c,
                    flagged,
                    cycles[c],
                    masks[c],
                    exact_length,
                    timer_start,
                    exempt,
                )
            )

        # the last word of a complete subframe without a flagged or dropped row
        if (r == LINES - 1 and len(sub.lines) == LINES and not flagged and columns == COLUMNS
                and not sub.dropped_rows):
            self.status.hist_valid[f] = True

    def _temporal_line(self, sub, r, config, f, centre_i, centre_q, centre_a, motion, saturated, columns, unspecified):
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

        # with both valid flags clear the read fields do not matter, so the
        # write makes the history known again
        if valid0 or valid1:
            unknown = self.unknown[r].copy()
        else:
            unknown = np.zeros(COLUMNS, dtype=bool)
        unknown |= unspecified
        self.unknown[r, :columns] = unknown[:columns]

        for name, values in zip(("phase0", "phase1", "age0", "age1", "conf"), new):
            memory[name][r, :columns] = values[:columns]
        return data, unknown

    # helpers for checks

    def history_word(self, row, column):
        return history_pack(tuple(int(self.history[name][row, column]) for name in ("phase0", "phase1", "age0", "age1", "conf")))

