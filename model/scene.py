from dataclasses import dataclass

import numpy as np

from .arith import COLUMNS, LINES

SPEED_OF_LIGHT = 299_792_458.0
BEAT_FREQUENCY = 20e6
RANGE = SPEED_OF_LIGHT / (2 * BEAT_FREQUENCY)
TURNS = (4, 3)


def depth_code(depth):
    return np.round(np.asarray(depth, dtype=np.float64) / RANGE * 16384).astype(np.int64) % 16384


def subframe_taps(depth, amplitude, frequency, offset=2000.0, noise=0.0, seed=0, depth_end=None, amplitude_end=None):
    # tap k sees the scene k/3 of the way from the start to the end map, so
    # pixels that change inside the subframe break the four-tap consistency
    shape = (LINES, COLUMNS)
    depth = np.broadcast_to(np.asarray(depth, dtype=np.float64), shape)
    amplitude = np.broadcast_to(np.asarray(amplitude, dtype=np.float64), shape)
    depth_end = depth if depth_end is None else np.broadcast_to(np.asarray(depth_end, dtype=np.float64), shape)
    amplitude_end = amplitude if amplitude_end is None else np.broadcast_to(np.asarray(amplitude_end, dtype=np.float64), shape)
    offset = np.broadcast_to(np.asarray(offset, dtype=np.float64), shape)
    rng = np.random.default_rng(seed)

    taps = np.empty(shape + (4,), dtype=np.int64)
    for k in range(4):
        share = k / 3
        x = (depth + (depth_end - depth) * share) / RANGE
        turns = TURNS[frequency] * x
        phi = 2 * np.pi * (turns - np.floor(turns))
        level = amplitude + (amplitude_end - amplitude) * share
        value = offset + level * np.cos(phi - k * np.pi / 2)
        if noise:
            value = value + rng.normal(0.0, noise, shape)
        taps[..., k] = np.clip(np.floor(value + 0.5), 0, 4095).astype(np.int64)
    return taps


# depth maps in metres

def flat_field(depth):
    return np.full((LINES, COLUMNS), float(depth))


def planar_ramp(near=0.3, far=7.3, axis=1):
    if axis == 1:
        return np.broadcast_to(np.linspace(near, far, COLUMNS), (LINES, COLUMNS)).copy()
    return np.broadcast_to(np.linspace(near, far, LINES)[:, None], (LINES, COLUMNS)).copy()


def boxes(background, items):
    # items are (row0, row1, column0, column1, depth) with half-open bounds
    depth = flat_field(background)
    for row0, row1, column0, column1, value in items:
        depth[row0:row1, column0:column1] = value
    return depth


def depth_step(base, patch, before, after, count, step_at, back_at=None):
    row0, row1, column0, column1 = patch
    maps = []
    for index in range(count):
        depth = np.array(base, dtype=np.float64, copy=True)
        stepped = index >= step_at and (back_at is None or index < back_at)
        depth[row0:row1, column0:column1] = after if stepped else before
        maps.append(depth)
    return maps


def motion_patches(base, count, patches=4, size=24, near=1.0, far=6.5, speed=6, seed=0):
    # each patch moves by speed columns during a subframe
    rng = np.random.default_rng(seed)
    rows = rng.integers(0, LINES - size, patches)
    columns = rng.integers(0, COLUMNS - size, patches)
    depths = rng.uniform(near, far, patches)
    directions = rng.choice([-1, 1], patches)

    def draw(position):
        depth = np.array(base, dtype=np.float64, copy=True)
        for row, column, value in zip(rows, position, depths):
            column = int(np.clip(column, 0, COLUMNS - size))
            depth[row:row + size, column:column + size] = value
        return depth

    frames = []
    for index in range(count):
        start = columns + directions * speed * index
        end = columns + directions * speed * (index + 1)
        frames.append((draw(start), draw(end)))
    return frames


def sequence_taps(depths, amplitude=1000.0, offset=2000.0, noise=0.0, seed=0, first_frequency=0):
    result = []
    for index, entry in enumerate(depths):
        frequency = (first_frequency + index) % 2
        if isinstance(entry, tuple):
            start, end = entry
        else:
            start, end = entry, None
        result.append(subframe_taps(start, amplitude, frequency, offset, noise, seed * 1_000_003 + index, depth_end=end))
    return result


# tap stream

@dataclass
class Stream:
    valid: np.ndarray
    frame_start: np.ndarray
    subframe_start: np.ndarray
    line_start: np.ndarray
    taps: np.ndarray

    def __len__(self):
        return len(self.valid)

    def cycles(self):
        taps = self.taps.tolist()
        for index in range(len(self.valid)):
            yield (bool(self.valid[index]), bool(self.frame_start[index]), bool(self.subframe_start[index]),
                   bool(self.line_start[index]), tuple(taps[index]))


def build_stream(subframes, window_size=5, hblank=8, vblank=None, lead=16, tail=None, frame_every=2,
                 cut=None, missing_mark=(), vblank_at=None, hblank_at=None, line_length=None):
    # hblank is in clocks and vblank in idle line periods (h + 1 unless given).
    # Faults are keyed by subframe or (subframe, line). A cut subframe sends n
    # lines and the next mark follows one line period later unless vblank_at
    # says otherwise, and a long line repeats its last pixel.
    h = (window_size - 1) // 2
    vblank = h + 1 if vblank is None else vblank
    cut = cut or {}
    vblank_at = vblank_at or {}
    hblank_at = hblank_at or {}
    line_length = line_length or {}
    period = COLUMNS + hblank

    # line schedule
    lines = []
    cycle = lead
    previous_start = None
    for index, taps in enumerate(subframes):
        count = min(cut.get(index, len(taps)), len(taps))
        for row in range(count):
            if row == 0 and previous_start is not None:
                last_cut = (index - 1) in cut
                periods = vblank_at.get(index, 0 if last_cut else vblank)
                cycle = previous_start + (periods + 1) * period
            elif row > 0:
                cycle = previous_start + COLUMNS + hblank_at.get((index, row), hblank)
                if (index, row - 1) in line_length:
                    cycle = previous_start + line_length[(index, row - 1)] + hblank_at.get((index, row), hblank)
            length = line_length.get((index, row), COLUMNS)
            lines.append((cycle, index, row, length))
            previous_start = cycle
    end = lines[-1][0] + lines[-1][3] if lines else lead
    tail = (h + 2) * period if tail is None else tail
    total = end + tail

    valid = np.zeros(total, dtype=bool)
    frame_start = np.zeros(total, dtype=bool)
    subframe_start = np.zeros(total, dtype=bool)
    line_start = np.zeros(total, dtype=bool)
    stream_taps = np.zeros((total, 4), dtype=np.int64)
    for start, index, row, length in lines:
        source = subframes[index][row]
        if length > COLUMNS:
            source = np.concatenate([source, np.repeat(source[-1:], length - COLUMNS, axis=0)])
        valid[start:start + length] = True
        stream_taps[start:start + length] = source[:length]
        line_start[start] = True
        if row == 0:
            if index % frame_every == 0:
                frame_start[start] = True
                subframe_start[start] = True
            elif index not in missing_mark:
                subframe_start[start] = True
    return Stream(valid, frame_start, subframe_start, line_start, stream_taps)
