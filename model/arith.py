from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

COLUMNS = 224
LINES = 172
WORDS_PER_LINE = COLUMNS // 2
HISTORY_WORDS = LINES * WORDS_PER_LINE
BANK_WORDS = 2048

PRODUCT_SHIFT = 2
EPS_FLOOR = 1 << (2 * PRODUCT_SHIFT)

MEAN_FACTOR = {3: 116508, 5: 41943, 7: 21400}

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# column word fields: name, width, signed, lowest bit
COLUMN_FIELDS = (
    ("cA", 15, False, 0),
    ("cI", 16, True, 15),
    ("cQ", 16, True, 31),
    ("cAA", 25, False, 47),
    ("cAI", 26, True, 72),
    ("cAQ", 26, True, 98),
)


@dataclass(frozen=True)
class Config:
    window_size: int = 5
    motion_limit: int = 0x0400
    sat_level: int = 0x0FFF
    eps: int = 0x0040
    fly_gain: int = 0x0030
    conf_shift: int = 0x0007
    blend_shift: int = 0x0002
    jump_limit: int = 0x0100
    residual_limit: int = 0x0100
    status_clear: bool = False

    def __post_init__(self):
        if self.window_size not in MEAN_FACTOR:
            raise ValueError(f"window_size {self.window_size} is not 3, 5 or 7")
        widths = {
            "motion_limit": 13,
            "sat_level": 12,
            "eps": 16,
            "fly_gain": 8,
            "conf_shift": 3,
            "blend_shift": 2,
            "jump_limit": 12,
            "residual_limit": 12,
        }
        for name, bits in widths.items():
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} = {value} does not fit {bits} bits")

    @property
    def half(self):
        return (self.window_size - 1) // 2


class FrontEnd(NamedTuple):
    I: int
    Q: int
    A: int
    residual: int
    motion: bool
    saturated: bool


class HistoryFields(NamedTuple):
    phase0: int = 0
    phase1: int = 0
    age0: int = 0
    age1: int = 0
    conf: int = 0


def _check(value, bits, signed, name):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# front end

def amplitude(i, q):
    return (abs(i) + abs(q)) >> 1


def front_end(t0, t1, t2, t3, motion_limit=0x0400, sat_level=0x0FFF):
    for tap in (t0, t1, t2, t3):
        _check(tap, 12, False, "tap")
    i = t0 - t2
    q = t1 - t3
    residual = (t0 + t2) - (t1 + t3)
    motion = abs(residual) > motion_limit
    saturated = max(t0, t1, t2, t3) >= sat_level
    return FrontEnd(i, q, amplitude(i, q), residual, motion, saturated)


def row_word_pack(i, q, motion, saturated):
    return (int(motion) << 27) | (int(saturated) << 26) | ((i & 0x1FFF) << 13) | (q & 0x1FFF)


def row_word_unpack(word):
    return (to_signed(word >> 13, 13), to_signed(word, 13), bool(word >> 27 & 1), bool(word >> 26 & 1))


# column and window sums

def products(a, i, q):
    return (a * a) >> PRODUCT_SHIFT, (a * i) >> PRODUCT_SHIFT, (a * q) >> PRODUCT_SHIFT


def column_sums(column_i, column_q):
    sums = [0] * 6
    for i, q in zip(column_i, column_q):
        a = amplitude(i, q)
        for index, value in enumerate((a, i, q) + products(a, i, q)):
            sums[index] += value
    for (name, bits, signed, _), value in zip(COLUMN_FIELDS, sums):
        _check(value, bits, signed, name)
    return tuple(sums)


def column_word_pack(sums):
    word = 0
    for (_, bits, _, low), value in zip(COLUMN_FIELDS, sums):
        word |= (value & ((1 << bits) - 1)) << low
    return word


def column_word_unpack(word):
    sums = []
    for _, bits, signed, low in COLUMN_FIELDS:
        field = (word >> low) & ((1 << bits) - 1)
        sums.append(to_signed(field, bits) if signed else field)
    return tuple(sums)


# guided filter

def guided_filter_from_sums(sums, centre_i, centre_q, eps, window_size):
    sa, si, sq, saa, sai, saq = sums
    factor = MEAN_FACTOR[window_size]
    r = {"SA": sa, "SI": si, "SQ": sq, "SAA": saa, "SAI": sai, "SAQ": saq}

    r["mA"] = _check((sa * factor) >> 16, 16, False, "mA")
    r["mI"] = _check((si * factor) >> 16, 18, True, "mI")
    r["mQ"] = _check((sq * factor) >> 16, 18, True, "mQ")
    r["mAA"] = _check((saa * factor) >> 18, 24, False, "mAA")
    r["mAI"] = _check((sai * factor) >> 18, 25, True, "mAI")
    r["mAQ"] = _check((saq * factor) >> 18, 25, True, "mAQ")

    r["var"] = _check(r["mAA"] - ((r["mA"] * r["mA"]) >> 8), 26, True, "var")
    r["covI"] = _check(r["mAI"] - ((r["mA"] * r["mI"]) >> 8), 27, True, "covI")
    r["covQ"] = _check(r["mAQ"] - ((r["mA"] * r["mQ"]) >> 8), 27, True, "covQ")
    r["den"] = _check(max(r["var"], 0) + max(eps, EPS_FLOOR), 25, False, "den")

    r["z"] = 25 - r["den"].bit_length()
    r["m"] = (r["den"] << r["z"]) >> 14
    r["rec"] = (1 << 22) // r["m"]
    r["aI"] = saturate((r["covI"] * r["rec"]) >> (24 - r["z"]), 16)
    r["aQ"] = saturate((r["covQ"] * r["rec"]) >> (24 - r["z"]), 16)

    centre_a = amplitude(centre_i, centre_q)
    r["Ac"] = centre_a
    r["dA"] = _check((centre_a << 4) - r["mA"], 17, True, "dA")
    r["I_filtered"] = saturate(r["mI"] + ((r["aI"] * r["dA"]) >> 12), 18)
    r["Q_filtered"] = saturate(r["mQ"] + ((r["aQ"] * r["dA"]) >> 12), 18)
    return r


def guided_filter(window_i, window_q, centre_i, centre_q, eps, window_size):
    if len(window_i) != window_size or len(window_q) != window_size:
        raise ValueError("window must be window_size rows")
    columns = []
    for column in range(window_size):
        columns.append(column_sums([row[column] for row in window_i], [row[column] for row in window_q]))
    sums = tuple(sum(column[index] for column in columns) for index in range(6))
    result = guided_filter_from_sums(sums, centre_i, centre_q, eps, window_size)
    result["columns"] = columns
    return result


def flying(centre_i, centre_q, mean_i, mean_q, mean_a, fly_gain):
    deviation = abs((centre_i << 4) - mean_i) + abs((centre_q << 4) - mean_q)
    return deviation > ((mean_a * fly_gain) >> 4)


def border_filtered(centre_i, centre_q):
    return centre_i << 4, centre_q << 4


# phase

def cordic_phase(i_filtered, q_filtered, trace=False):
    _check(i_filtered, 18, True, "I_filtered")
    _check(q_filtered, 18, True, "Q_filtered")
    if i_filtered < 0:
        x, y, base = -i_filtered, -q_filtered, 2048
    else:
        x, y, base = i_filtered, q_filtered, 0
    z = 0
    steps = []
    for i, angle in enumerate(ATAN_TABLE):
        x_old = x
        if y >= 0:
            x += y >> i
            y -= x_old >> i
            z += angle
        else:
            x -= y >> i
            y += x_old >> i
            z -= angle
        _check(x, 20, True, "x")
        _check(y, 20, True, "y")
        _check(z, 17, True, "z")
        steps.append((x, y, z))
    phase = (((base << 4) + z + 8) >> 4) & 0xFFF
    if trace:
        return phase, steps
    return phase


# temporal stage

def measurement_confidence(centre_a, conf_shift):
    return min(15, centre_a >> conf_shift)


def history_pack(fields):
    phase0, phase1, age0, age1, conf = fields
    return (conf << 28) | (age1 << 26) | (age0 << 24) | (phase1 << 12) | phase0


def history_unpack(word):
    return HistoryFields(word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 3, (word >> 26) & 3, (word >> 28) & 0xF)


def history_pair_pack(even, odd):
    return (history_pack(odd) << 32) | history_pack(even)


def history_pair_unpack(word):
    return history_unpack(word & 0xFFFFFFFF), history_unpack(word >> 32)


def history_address(row, column):
    address = row * WORDS_PER_LINE + column // 2
    return address, address // BANK_WORDS, address % BANK_WORDS


def history_read(fields, hist_valid):
    # conf is masked as well while both flags are clear, because a flying
    # pixel passes conf through unchanged and it reaches the output word
    phase0, phase1, age0, age1, conf = fields
    return HistoryFields(
        phase0,
        phase1,
        age0 if hist_valid[0] else 0,
        age1 if hist_valid[1] else 0,
        conf if (hist_valid[0] or hist_valid[1]) else 0,
    )


def unwrap(phase0, phase1):
    e = 3 * phase0 - 4 * phase1
    k = (e + 2048) >> 12
    u = e - 4096 * k
    depth = ((k & 3) * 4096 + phase0 - ((u * 31) >> 8)) % 16384
    return depth, k, u


def blend(p, fields, frequency, motion, flying_pixel, cm, config, trace=False):
    fields = HistoryFields(*fields)
    f = frequency
    phases = [fields.phase0, fields.phase1]
    ages = [fields.age0, fields.age1]
    phase_f = phases[f]
    age_f = ages[f]
    age_g = ages[1 - f]
    conf = fields.conf
    info = {"d": ((p - phase_f + 2048) % 4096) - 2048, "step": None, "u": None, "s": None}
    d = info["d"]

    if flying_pixel:
        info["step"] = 2
        return (fields, info) if trace else fields

    if age_f == 0 or motion:
        info["step"] = 3
        new_phase, new_age_f, new_age_g, new_conf = p, 1, age_g, cm
    elif abs(d) > config.jump_limit:
        info["step"] = 4
        new_phase, new_age_f, new_age_g, new_conf = p, 1, 0, cm
    else:
        info["step"] = 5
        s = min(age_f, max(config.blend_shift, 1))
        if cm > conf:
            s -= 1
        info["s"] = s
        new_phase = (phase_f + (d >> s)) % 4096
        new_age_f = min(age_f + 1, 3)
        new_age_g = age_g
        new_conf = conf + ((cm - conf) >> s)

    if info["step"] != 4 and new_age_g > 0:
        pair = [0, 0]
        pair[f] = new_phase
        pair[1 - f] = phases[1 - f]
        _, _, u = unwrap(pair[0], pair[1])
        info["u"] = u
        if abs(u) > config.residual_limit:
            info["step"] = 6
            new_phase, new_age_f, new_age_g, new_conf = p, 1, 0, cm

    new_phases = [0, 0]
    new_ages = [0, 0]
    new_phases[f] = new_phase
    new_phases[1 - f] = phases[1 - f]
    new_ages[f] = new_age_f
    new_ages[1 - f] = new_age_g
    result = HistoryFields(new_phases[0], new_phases[1], new_ages[0], new_ages[1], new_conf)
    return (result, info) if trace else result


def output_word(fields, centre_a, motion, flying_pixel, saturated, flagged=False):
    phase0, phase1, age0, age1, conf = fields
    invalid = bool(flagged) or age0 == 0 or age1 == 0
    depth = 0 if invalid else unwrap(phase0, phase1)[0]
    return (
        (depth << 18)
        | ((centre_a >> 4) << 10)
        | (conf << 6)
        | (min(age0, age1) << 4)
        | (int(bool(motion)) << 3)
        | (int(bool(flying_pixel)) << 2)
        | (int(bool(saturated)) << 1)
        | int(invalid)
    )


def temporal(p, stored, hist_valid, frequency, centre_a, motion, saturated, flying_pixel, config, flagged=False):
    if flagged:
        return output_word(HistoryFields(), centre_a, motion, flying_pixel, saturated, True), None
    if isinstance(stored, int):
        stored = history_unpack(stored)
    fields = history_read(stored, hist_valid)
    cm = measurement_confidence(centre_a, config.conf_shift)
    new = blend(p, fields, frequency, motion, flying_pixel, cm, config)
    return output_word(new, centre_a, motion, flying_pixel, saturated), new


# array forms of the same arithmetic, used by the timed model

def front_end_array(taps, motion_limit, sat_level):
    taps = np.asarray(taps, dtype=np.int64)
    t0, t1, t2, t3 = taps[..., 0], taps[..., 1], taps[..., 2], taps[..., 3]
    i = t0 - t2
    q = t1 - t3
    a = (np.abs(i) + np.abs(q)) >> 1
    residual = (t0 + t2) - (t1 + t3)
    motion = np.abs(residual) > motion_limit
    saturated = taps.max(axis=-1) >= sat_level
    return i, q, a, motion, saturated


def _bit_length_array(values):
    return np.frexp(values.astype(np.float64))[1].astype(np.int64)


def filter_array(rows_i, rows_q, centre_row, eps, fly_gain, window_size):
    # interior columns h to COLUMNS - 1 - h of one output line
    rows_i = np.asarray(rows_i, dtype=np.int64)
    rows_q = np.asarray(rows_q, dtype=np.int64)
    w = window_size
    rows_a = (np.abs(rows_i) + np.abs(rows_q)) >> 1

    def window(values):
        column = values.sum(axis=0)
        running = np.concatenate(([0], np.cumsum(column)))
        return running[w:] - running[:-w]

    sa = window(rows_a)
    si = window(rows_i)
    sq = window(rows_q)
    saa = window((rows_a * rows_a) >> PRODUCT_SHIFT)
    sai = window((rows_a * rows_i) >> PRODUCT_SHIFT)
    saq = window((rows_a * rows_q) >> PRODUCT_SHIFT)

    factor = MEAN_FACTOR[w]
    ma = (sa * factor) >> 16
    mi = (si * factor) >> 16
    mq = (sq * factor) >> 16
    maa = (saa * factor) >> 18
    mai = (sai * factor) >> 18
    maq = (saq * factor) >> 18

    var = maa - ((ma * ma) >> 8)
    cov_i = mai - ((ma * mi) >> 8)
    cov_q = maq - ((ma * mq) >> 8)
    den = np.maximum(var, 0) + max(eps, EPS_FLOOR)

    z = 25 - _bit_length_array(den)
    m = (den << z) >> 14
    rec = (1 << 22) // m
    a_i = np.clip((cov_i * rec) >> (24 - z), -32768, 32767)
    a_q = np.clip((cov_q * rec) >> (24 - z), -32768, 32767)

    h = (w - 1) // 2
    centre_i = np.asarray(centre_row[0], dtype=np.int64)[h:len(sa) + h]
    centre_q = np.asarray(centre_row[1], dtype=np.int64)[h:len(sa) + h]
    centre_a = (np.abs(centre_i) + np.abs(centre_q)) >> 1
    d_a = (centre_a << 4) - ma
    i_filtered = np.clip(mi + ((a_i * d_a) >> 12), -131072, 131071)
    q_filtered = np.clip(mq + ((a_q * d_a) >> 12), -131072, 131071)

    deviation = np.abs((centre_i << 4) - mi) + np.abs((centre_q << 4) - mq)
    flying_mask = deviation > ((ma * fly_gain) >> 4)
    return i_filtered, q_filtered, flying_mask


def cordic_array(i_filtered, q_filtered):
    i_filtered = np.asarray(i_filtered, dtype=np.int64)
    q_filtered = np.asarray(q_filtered, dtype=np.int64)
    negative = i_filtered < 0
    x = np.where(negative, -i_filtered, i_filtered)
    y = np.where(negative, -q_filtered, q_filtered)
    base = np.where(negative, 2048, 0)
    z = np.zeros_like(x)
    for i, angle in enumerate(ATAN_TABLE):
        up = y >= 0
        x, y = np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + angle, z - angle)
    return (((base << 4) + z + 8) >> 4) & 0xFFF


def unwrap_array(phase0, phase1):
    e = 3 * phase0 - 4 * phase1
    k = (e + 2048) >> 12
    u = e - 4096 * k
    depth = ((k & 3) * 4096 + phase0 - ((u * 31) >> 8)) % 16384
    return depth, k, u


def blend_array(p, phase0, phase1, age0, age1, conf, frequency, motion, flying_mask, cm, config):
    f = frequency
    phase_f = phase0 if f == 0 else phase1
    phase_g = phase1 if f == 0 else phase0
    age_f = age0 if f == 0 else age1
    age_g = age1 if f == 0 else age0
    d = ((p - phase_f + 2048) % 4096) - 2048

    restart_one = (age_f == 0) | motion
    restart_both = ~restart_one & (np.abs(d) > config.jump_limit)
    blending = ~restart_one & ~restart_both

    s = np.minimum(age_f, max(config.blend_shift, 1))
    s = np.where(cm > conf, s - 1, s)
    s = np.where(blending, s, 0)
    new_phase = np.where(blending, (phase_f + (d >> s)) % 4096, p)
    new_age_f = np.where(blending, np.minimum(age_f + 1, 3), 1)
    new_age_g = np.where(restart_both, 0, age_g)
    new_conf = np.where(blending, conf + ((cm - conf) >> s), cm)

    if f == 0:
        _, _, u = unwrap_array(new_phase, phase_g)
    else:
        _, _, u = unwrap_array(phase_g, new_phase)
    inconsistent = ~restart_both & (new_age_g > 0) & (np.abs(u) > config.residual_limit)
    new_phase = np.where(inconsistent, p, new_phase)
    new_age_f = np.where(inconsistent, 1, new_age_f)
    new_age_g = np.where(inconsistent, 0, new_age_g)
    new_conf = np.where(inconsistent, cm, new_conf)

    new_phase = np.where(flying_mask, phase_f, new_phase)
    new_age_f = np.where(flying_mask, age_f, new_age_f)
    new_age_g = np.where(flying_mask, age_g, new_age_g)
    new_conf = np.where(flying_mask, conf, new_conf)

    if f == 0:
        return new_phase, phase_g, new_age_f, new_age_g, new_conf
    return phase_g, new_phase, new_age_g, new_age_f, new_conf


__all__ = [
    "COLUMNS",
    "LINES",
    "WORDS_PER_LINE",
    "HISTORY_WORDS",
    "BANK_WORDS",
    "PRODUCT_SHIFT",
    "EPS_FLOOR",
    "MEAN_FACTOR",
    "ATAN_TABLE",
    "COLUMN_FIELDS",
    "Config",
    "FrontEnd",
    "HistoryFields",
    "saturate",
    "to_signed",
    "amplitude",
    "front_end",
    "row_word_pack",
    "row_word_unpack",
    "products",
    "column_sums",
    "column_word_pack",
    "column_word_unpack",
    "guided_filter_from_sums",
    "guided_filter",
    "flying",
    "border_filtered",
    "cordic_phase",
    "measurement_confidence",
    "history_pack",
    "history_unpack",
    "history_pair_pack",
    "history_pair_unpack",
    "history_address",
    "history_read",
    "unwrap",
    "blend",
    "output_word",
    "temporal",
    "front_end_array",
    "filter_array",
    "cordic_array",
    "unwrap_array",
    "blend_array",
]
