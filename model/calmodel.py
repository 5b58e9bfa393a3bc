# ----------------------------------------------------------------------------
# calmodel.py  Bit-exact reference model of the calibrator
# ----------------------------------------------------------------------------

import math
import os
import re
from dataclasses import dataclass, fields, replace

import numpy as np

# ============================================================================
# Sizes
# ============================================================================

LANES = 4
PHASES = 8
HOPS = 64
SAMPLE_MIN, SAMPLE_MAX = -2048, 2047
TAP_ONE = 1 << 16
CORDIC_ITERATIONS = 16
CORDIC_INPUT_BITS = 22
LOOP_DELAY_UPDATES = 5
SAMPLE_RATE_GHZ = 4.0


# ============================================================================
# Model options
# ============================================================================

@dataclass(frozen=True)
class Options:
    """Switches for the design fixes, all on by default.

    Each switch turns one fix off so that a test can be seen to fail on the
    faulty behaviour.  Set CALMODEL_ABLATE to a comma-separated list of field
    names to turn them off for a whole run, for example
    ``CALMODEL_ABLATE=mean_removal python3 -m pytest model``.
    """

    mean_removal: bool = True
    addback: bool = True
    angle_wrap: bool = True
    angle_sign: bool = True
    mu_clamp: bool = True
    sat24: bool = True
    clear_behind: bool = True
    clear_all_words: bool = True
    clear_at_start: bool = True
    gap_rule: bool = True


def options(**overrides):
    names = {field.name for field in fields(Options)}
    ablated = [name for name in os.environ.get("CALMODEL_ABLATE", "").split(",") if name]
    unknown = [name for name in ablated if name not in names]
    if unknown:
        raise ValueError(f"unknown ablation {unknown}, choose from {sorted(names)}")
    base = Options(**{name: False for name in ablated})
    return replace(base, **overrides)


# ============================================================================
# Integer helpers
# ============================================================================

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def div_trunc(numerator, denominator):
    """Signed division rounding toward zero, as a hardware divider does."""
    numerator = np.asarray(numerator, dtype=object)
    denominator = np.asarray(denominator, dtype=object)
    quotient = abs(numerator) // abs(denominator)
    negative = (numerator < 0) != (denominator < 0)
    return np.where(negative, -quotient, quotient)


def read_ntaps(package_path):
    text = open(package_path).read()
    match = re.search(r"parameter\s+int\s+NTAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no NTAPS parameter in {package_path}")
    return int(match.group(1))


def check_ntaps(ntaps):
    if ntaps not in (3, 5, 7):
        raise ValueError(f"NTAPS must be 3, 5 or 7, not {ntaps}")
    return (ntaps - 1) // 2


# ============================================================================
# Register map
# ============================================================================

# name: (address, reset, field bits, minimum, maximum)
REGISTERS = {
    "CTRL":       (0x02, 0x0002, 2, 0, 3),
    "MU":         (0x03, 6, 4, 3, 12),
    "LOOP_SHIFT": (0x04, 2, 4, 1, 8),
    "HOP_COUNT":  (0x05, 64, 7, 1, 64),
    "SETTLE":     (0x06, 1024, 16, 0, 65535),
    "WINDOW":     (0x07, 4096, 16, 0, 65535),
    "HOP_BASE":   (0x08, 29491, 16, 0, 65535),
    "HOP_STEP":   (0x09, 47, 16, 0, 65535),
}
ADDR_DG_SET = 0x10
ADDR_DT_SET = 0x18


def register_write(name, value, opts=None):
    """Value a register holds after a ring write: the field is masked, then clamped."""
    opts = opts or options()
    _, _, bits, low, high = REGISTERS[name]
    value &= (1 << bits) - 1
    if name == "MU" and not opts.mu_clamp:
        return value
    return min(max(value, low), high)


def register_resets():
    return {name: entry[1] for name, entry in REGISTERS.items()}


# ============================================================================
# Tone generator
# ============================================================================

QUARTER_TABLE = np.array(
    [math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(256)],
    dtype=np.int64)


def nco_sin(phase):
    """Table sine of a 16-bit phase, 12-bit signed Q1.11."""
    address = (np.asarray(phase, dtype=np.int64) & 0xFFFF) >> 6
    quadrant = address >> 8
    index = address & 0xFF
    mirrored = np.where(quadrant & 1, 255 - index, index)
    value = QUARTER_TABLE[mirrored]
    return np.where(quadrant >= 2, -value, value)


def nco_cos(phase):
    return nco_sin(np.asarray(phase, dtype=np.int64) + 16384)


def lane_phases(increments):
    """Lane phases per cycle from the increment register value of each cycle.

    The accumulator is 0 for the first word after reset and advances by four
    increments every cycle, valid or not.
    """
    increments = np.asarray(increments, dtype=np.int64) & 0xFFFF
    start = np.concatenate(([0], np.cumsum(4 * increments)[:-1])) & 0xFFFF
    lanes = np.arange(LANES, dtype=np.int64)
    return (start[:, None] + lanes[None, :] * increments[:, None]) & 0xFFFF


# ============================================================================
# Correction filter
# ============================================================================

def build_taps(dg16, dt16, ntaps):
    """Taps of one phase, index i multiplies x[n + HALF - i], Q2.16."""
    half = check_ntaps(ntaps)
    dg16 = int(dg16)
    dt16 = int(dt16)
    by_offset = {0: TAP_ONE - dg16, 1: dt16, 2: -(dt16 >> 1), 3: (dt16 * 21845 + 32768) >> 16}
    taps = []
    for i in range(ntaps):
        offset = i - half
        magnitude = by_offset[abs(offset)]
        taps.append(-magnitude if offset < 0 else magnitude)
    return taps


def tap_table(dg16, dt16, ntaps):
    return np.array([build_taps(dg16[p], dt16[p], ntaps) for p in range(PHASES)], dtype=np.int64)


def held_words(data, valid):
    """Content of the input register, which loads only on valid cycles (reset 0)."""
    data = np.asarray(data, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    last = np.maximum.accumulate(np.where(valid, np.arange(len(valid)), -1))
    held = np.where((last >= 0)[:, None], data[np.maximum(last, 0)], 0)
    return held


def fir_stream(data, valid, taps, ntaps, first_group=0, opts=None):
    """Corrected samples of every cycle, shape (cycles, 4).

    Cycles before and after the stream count as invalid.  A sample whose
    window reaches a sample of an invalid word gets the centre tap alone.
    """
    opts = opts or options()
    half = check_ntaps(ntaps)
    valid = np.asarray(valid, dtype=bool)
    cycles = len(valid)
    samples = held_words(data, valid).reshape(-1)
    sample_valid = np.repeat(valid, LANES)
    padded = np.concatenate((np.zeros(half, np.int64), samples, np.zeros(half, np.int64)))
    padded_valid = np.concatenate((np.zeros(half, bool), sample_valid, np.zeros(half, bool)))

    group = (first_group + np.arange(cycles)) & 1
    phase = (LANES * group[:, None] + np.arange(LANES)[None, :]).reshape(-1)
    taps = np.asarray(taps, dtype=np.int64)

    count = cycles * LANES
    full = np.zeros(count, dtype=np.int64)
    window_ok = np.ones(count, dtype=bool)
    for i in range(ntaps):
        start = 2 * half - i
        full += taps[phase, i] * padded[start:start + count]
        window_ok &= padded_valid[start:start + count]
    centre = taps[phase, half] * samples

    accumulator = np.where(window_ok, full, centre) if opts.gap_rule else full
    result = np.clip((accumulator + 32768) >> 16, SAMPLE_MIN, SAMPLE_MAX)
    return result.reshape(cycles, LANES)


# ============================================================================
# Tone subtraction and demodulators
# ============================================================================

def tone(estimate_i, estimate_q, cos, sin):
    return (int(estimate_i >> 8) * int(cos) + int(estimate_q >> 8) * int(sin) + 16384) >> 15


def lms_step(estimate, residual, trig, mu, opts):
    value = estimate + (((int(residual) * int(trig)) << 1) >> mu)
    return saturate(value, 24) if opts.sat24 else wrap(value, 24)


def run_datapath(data, valid, dg16, dt16, ntaps, increments=29491, sub_en=True, mu=6,
                 first_group=0, loop_delay=LOOP_DELAY_UPDATES, opts=None):
    """Cycle model from adc_* to chz_* with the tone loop closed.

    Row c of every result belongs to the word on adc_* in cycle c; chz_* show
    that row after seven clk_smp edges, and estimates[c] holds every phase's
    (I, Q) after the updates that the tone of word c sees.  Cycle 0 is the
    first after reset, and clk_h rises on the edge that ends the reset.  The residual of a word
    then reaches the tone of the same phase exactly loop_delay updates (two
    cycles each) later, and an invalid word makes no update.
    """
    opts = opts or options()
    valid = np.asarray(valid, dtype=bool)
    cycles = len(valid)
    if np.isscalar(increments):
        increments = np.full(cycles, increments, dtype=np.int64)
    taps = tap_table(dg16, dt16, ntaps)
    corrected = fir_stream(data, valid, taps, ntaps, first_group, opts)
    phases = lane_phases(increments)
    cos = nco_cos(phases)
    sin = nco_sin(phases)

    estimate_i = [0] * PHASES
    estimate_q = [0] * PHASES
    residual = np.zeros((cycles, LANES), dtype=np.int64)
    chz_data = np.zeros((cycles, LANES), dtype=np.int64)
    history_i = np.zeros((cycles, LANES), dtype=object)
    estimates = np.zeros((cycles, PHASES, 2), dtype=np.int64)
    held = [0] * LANES
    word_delay = 2 * loop_delay
    for c in range(cycles):
        group = (first_group + c) & 1
        before = c - word_delay
        if before >= 0 and valid[before]:
            for j in range(LANES):
                p = LANES * group + j
                estimate_i[p] = lms_step(estimate_i[p], residual[before, j], cos[before, j], mu, opts)
                estimate_q[p] = lms_step(estimate_q[p], residual[before, j], sin[before, j], mu, opts)
        for j in range(LANES):
            p = LANES * group + j
            value = tone(estimate_i[p], estimate_q[p], cos[c, j], sin[c, j])
            residual[c, j] = saturate(int(corrected[c, j]) - value, 12)
            history_i[c, j] = estimate_i[p]
        if valid[c]:
            held = list(residual[c] if sub_en else corrected[c])
        chz_data[c] = held
        estimates[c, :, 0] = estimate_i
        estimates[c, :, 1] = estimate_q
    return {
        "corrected": corrected,
        "residual": residual,
        "chz_data": chz_data,
        "chz_valid": valid.copy(),
        "estimate_i": estimate_i,
        "estimate_q": estimate_q,
        "history_i": history_i,
        "estimates": estimates,
        "cos": cos,
        "sin": sin,
    }


def pack_word(lanes):
    word = 0
    for j, value in enumerate(lanes):
        word |= (int(value) & 0xFFF) << (12 * j)
    return word


# ============================================================================
# CORDIC
# ============================================================================

# Arctangents in units of 2^-20 turn, four guard bits below the 16-bit angle
ATAN_TABLE = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 20) + 0.5))
              for i in range(CORDIC_ITERATIONS)]
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_ITERATIONS))

# x and y carry two guard bits in both modes
CORDIC_GUARD_BITS = 2
ROTATION_START = int(math.floor((1 << (16 + CORDIC_GUARD_BITS)) / CORDIC_GAIN + 0.5))


def cordic_vector(x, y):
    """Magnitude and angle of (x, y) by 16 vectoring iterations.

    x and y enter shifted left by the two guard bits.  A vector with x < 0
    is first turned by half a turn (x, y negated, angle starts at 2^19).
    Iteration i = 0..15: if y >= 0 then x += y >>> i, y -= x >>> i,
    z += ATAN_TABLE[i], else the opposite signs; both shifts use the values
    from before the iteration.  z is in units of 2^-20 turn.  The magnitude
    is x >>> 2, which carries the CORDIC gain of about 1.6468, and the angle
    is ((z + 8) >>> 4) mod 65536, a 16-bit binary angle.
    """
    x = np.array(x, dtype=np.int64) << CORDIC_GUARD_BITS
    y = np.array(y, dtype=np.int64) << CORDIC_GUARD_BITS
    turn = x < 0
    x = np.where(turn, -x, x)
    y = np.where(turn, -y, y)
    z = np.where(turn, 1 << 19, 0).astype(np.int64)
    for i in range(CORDIC_ITERATIONS):
        down = y >= 0
        x_shift = x >> i
        y_shift = y >> i
        x = np.where(down, x + y_shift, x - y_shift)
        y = np.where(down, y - x_shift, y + x_shift)
        z = np.where(down, z + ATAN_TABLE[i], z - ATAN_TABLE[i])
    return x >> CORDIC_GUARD_BITS, ((z + 8) >> 4) & 0xFFFF


def cordic_sin(angle):
    """Sine of a 16-bit binary angle by 16 rotation iterations, about 65536 * sin.

    An angle in the far half turn is moved by half a turn, with x starting
    negated.  z = angle << 4 (2^-20 turn), x = 159188 (2^16 over the CORDIC
    gain, two guard bits), y = 0.  Iteration i: if z >= 0 then
    x -= y >>> i, y += x >>> i, z -= ATAN_TABLE[i], else the opposite signs.
    The result is y >>> 2.
    """
    angle = wrap(np.array(angle, dtype=np.int64), 16)
    flip = (angle >= 16384) | (angle < -16384)
    angle = np.where(flip, wrap(angle + 32768, 16), angle)
    z = angle << 4
    x = np.where(flip, -ROTATION_START, ROTATION_START).astype(np.int64)
    y = np.zeros(angle.shape, dtype=np.int64)
    for i in range(CORDIC_ITERATIONS):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x = np.where(up, x - y_shift, x + y_shift)
        y = np.where(up, y + x_shift, y - x_shift)
        z = np.where(up, z - ATAN_TABLE[i], z + ATAN_TABLE[i])
    return y >> CORDIC_GUARD_BITS


# Differentiator weights (-1)^(k+1) / (k pi), scaled by 2^16, for k = 1..3
RESPONSE_WEIGHTS = [20861, -10430, 6954]


_RESPONSE_CACHE = {}


def pilot_response(increments, ntaps):
    """s_h: the filter's timing response at each hop in binary angle per sample.

    s_h = (sum over k = 1..HALF of RESPONSE_WEIGHTS[k-1] * cordic_sin(k * inc_h)
    + 32768) >>> 16, which is round(S(w_h) / (2 pi) * 65536) within 2 LSB.
    """
    half = check_ntaps(ntaps)
    increments = np.asarray(increments, dtype=np.int64) & 0xFFFF
    key = (increments.tobytes(), increments.shape, ntaps)
    if key not in _RESPONSE_CACHE:
        total = np.zeros(increments.shape, dtype=np.int64)
        for k in range(1, half + 1):
            total += RESPONSE_WEIGHTS[k - 1] * cordic_sin((k * increments) & 0xFFFF)
        _RESPONSE_CACHE[key] = (total + 32768) >> 16
    return _RESPONSE_CACHE[key].copy()


def response_float(omega, ntaps):
    half = check_ntaps(ntaps)
    return sum(2 * (-1) ** (k + 1) * np.sin(k * omega) / k for k in range(1, half + 1))


# ============================================================================
# Solver, fit and update
# ============================================================================

def normalise_shift(sum_i, sum_q):
    """Smallest right shift that brings both components of S into 22-bit signed."""
    sum_i = np.asarray(sum_i, dtype=np.int64)
    sum_q = np.asarray(sum_q, dtype=np.int64)
    high = (1 << (CORDIC_INPUT_BITS - 1)) - 1
    low = -(1 << (CORDIC_INPUT_BITS - 1))
    shift = np.zeros(sum_i.shape, dtype=np.int64)
    for _ in range(40):
        outside = ((sum_i >> shift) > high) | ((sum_i >> shift) < low) \
            | ((sum_q >> shift) > high) | ((sum_q >> shift) < low)
        if not outside.any():
            break
        shift += outside
    return shift


def solve(acc_i, acc_q, opts=None):
    """Gain and angle errors per hop and phase from the accumulator words.

    acc_i, acc_q: shape (hops, 8), signed 32-bit.  The nine vectors of a hop
    share one shift, which brings S into 22 bits.  The CORDIC vectors
    (AI, AQ), whose angle is minus the tone phase, because the tone is
    rebuilt as I cos + Q sin, so the phase lead of phase p is
    a = ang_S - ang_p.  S is 35-bit signed; e_p's numerator is 43-bit signed
    and mag_S 23-bit.  Without angle_sign the lead takes the wrong sign.
    Without angle_wrap the errors are taken from the plain mean of the eight
    signed angles, which is the fault that the sum phasor avoids.
    Returns (e, a), 16-bit signed each, shape (hops, 8).
    """
    opts = opts or options()
    acc_i = np.asarray(acc_i, dtype=np.int64)
    acc_q = np.asarray(acc_q, dtype=np.int64)
    sum_i = acc_i.sum(axis=1)
    sum_q = acc_q.sum(axis=1)
    shift = normalise_shift(sum_i, sum_q)
    sign = -1 if opts.angle_sign else 1

    vector_i = np.concatenate(((acc_i >> shift[:, None]), (sum_i >> shift)[:, None]), axis=1)
    vector_q = np.concatenate(((acc_q >> shift[:, None]), (sum_q >> shift)[:, None]), axis=1)
    magnitude, angle = cordic_vector(vector_i, vector_q)
    angle = (sign * angle) & 0xFFFF

    mag_p = magnitude[:, :PHASES]
    mag_s = magnitude[:, PHASES:]
    zero = mag_s == 0
    gain = div_trunc((8 * mag_p - mag_s) << 16, np.where(zero, 1, mag_s))
    gain = saturate(gain.astype(np.int64), 16)

    if opts.angle_wrap:
        error = wrap(angle[:, :PHASES] - angle[:, PHASES:], 16)
    else:
        signed = wrap(angle[:, :PHASES], 16)
        mean = div_trunc(signed.sum(axis=1), PHASES).astype(np.int64)
        error = saturate(signed - mean[:, None], 16)

    gain = np.where(zero, 0, gain)
    error = np.where(zero, 0, error)
    return gain.astype(np.int64), error.astype(np.int64)


def fit(gain_error, angle_error, increments, dt16, ntaps, opts=None):
    """Mean gain error and timing error per phase over the hops given.

    gbar_p = trunc(sum_h e / H).  With add-back, u = a + ((s_h * DT16) >>> 16)
    (no wrap) and tau = trunc((sum_h inc_h u) << 16 / sum_h inc_h^2),
    saturated to 16-bit signed.  Without add-back, the angle
    error alone is fitted against s_h: tau = trunc((sum s a) << 16 / sum s^2).
    Widths: u 18-bit, the numerator 56-bit signed, the denominator 39-bit.
    """
    opts = opts or options()
    gain_error = np.asarray(gain_error, dtype=np.int64)
    angle_error = np.asarray(angle_error, dtype=np.int64)
    hops = gain_error.shape[0]
    increments = (np.asarray(increments, dtype=np.int64) & 0xFFFF)[:hops]
    response = pilot_response(increments, ntaps)

    gbar = div_trunc(gain_error.sum(axis=0), hops)

    if opts.addback:
        applied = (response[:, None] * np.asarray(dt16, dtype=np.int64)[None, :]) >> 16
        measured = angle_error + applied
        numerator = [int(v) << 16 for v in (increments[:, None] * measured).sum(axis=0)]
        denominator = int((increments * increments).sum())
    else:
        numerator = [int(v) << 16 for v in (response[:, None] * angle_error).sum(axis=0)]
        denominator = int((response * response).sum())
    if denominator == 0:
        tau = np.zeros(PHASES, dtype=np.int64)
    else:
        tau = div_trunc(np.array(numerator, dtype=object), denominator)
    tau = np.array([saturate(int(v), 16) for v in tau], dtype=np.int64)
    return np.array([int(v) for v in gbar], dtype=np.int64), tau


def update(dg, dt, gbar, tau, loop_shift, opts=None):
    """One integrator step, mean removal and 24-bit saturation (LSB 2^-24)."""
    opts = opts or options()
    new_dg = [int(dg[p]) + ((int(gbar[p]) << 8) >> loop_shift) for p in range(PHASES)]
    if opts.addback:
        new_dt = [int(dt[p]) + (((int(tau[p]) << 8) - int(dt[p])) >> loop_shift) for p in range(PHASES)]
    else:
        new_dt = [int(dt[p]) + ((int(tau[p]) << 8) >> loop_shift) for p in range(PHASES)]
    if opts.mean_removal:
        mean_dg = sum(new_dg) >> 3
        mean_dt = sum(new_dt) >> 3
        new_dg = [value - mean_dg for value in new_dg]
        new_dt = [value - mean_dt for value in new_dt]
    return [saturate(v, 24) for v in new_dg], [saturate(v, 24) for v in new_dt]


# ============================================================================
# Engine
# ============================================================================

class Engine:
    """Hop sequencer, accumulator banks, solve and update at hop granularity.

    A sweep ends after hop h when h + 1 >= HOP_COUNT, so lowering the count
    below the current hop ends the sweep after the hop in progress.  The solve
    and tap update are instantaneous here.
    """

    def __init__(self, ntaps, registers=None, opts=None):
        self.ntaps = ntaps
        check_ntaps(ntaps)
        self.opts = opts or options()
        self.registers = register_resets()
        self.registers["CTRL"] = 3
        self.acc = np.zeros((2, HOPS, PHASES, 2), dtype=np.int64)
        self.bank = 0
        self.hop = 0
        self.dg = [0] * PHASES
        self.dt = [0] * PHASES
        self.sweeps = 0
        self.tapsets = 0
        self.error_table = np.zeros((HOPS, PHASES, 2), dtype=np.int64)
        self.last_fit = None
        for name, value in (registers or {}).items():
            self.write(name, value)

    def write(self, name, value):
        self.registers[name] = register_write(name, value, self.opts)

    def start(self):
        if self.opts.clear_at_start:
            self.acc[:] = 0
        self.bank = 0
        self.hop = 0

    def increment(self, hop=None):
        hop = self.hop if hop is None else hop
        return (self.registers["HOP_BASE"] + hop * self.registers["HOP_STEP"]) & 0xFFFF

    def dg16(self):
        return [v >> 8 for v in self.dg]

    def dt16(self):
        return [v >> 8 for v in self.dt]

    def taps(self):
        return tap_table(self.dg16(), self.dt16(), self.ntaps)

    def add_window(self, sum_i, sum_q):
        word = self.acc[self.bank, self.hop]
        word[:, 0] = wrap(word[:, 0] + np.asarray(sum_i, dtype=np.int64), 32)
        word[:, 1] = wrap(word[:, 1] + np.asarray(sum_q, dtype=np.int64), 32)
        if self.hop + 1 >= self.registers["HOP_COUNT"]:
            solved = self.bank
            self.bank ^= 1
            self.hop = 0
            self.solve_bank(solved)
            return True
        self.hop += 1
        return False

    def solve_bank(self, bank):
        hops = self.registers["HOP_COUNT"]
        words = self.acc[bank].copy()
        if self.opts.clear_behind:
            cleared = HOPS if self.opts.clear_all_words else hops
            self.acc[bank, :cleared] = 0
        gain, angle = solve(words[:hops, :, 0], words[:hops, :, 1], self.opts)
        self.error_table[:hops, :, 0] = gain
        self.error_table[:hops, :, 1] = angle
        increments = [self.increment(h) for h in range(hops)]
        gbar, tau = fit(gain, angle, increments, self.dt16(), self.ntaps, self.opts)
        self.last_fit = (gbar, tau)
        if self.registers["CTRL"] & 1:
            self.dg, self.dt = update(self.dg, self.dt, gbar, tau, self.registers["LOOP_SHIFT"], self.opts)
            self.sweeps += 1
        self.tapsets += 1

    def load_manual(self, dg_set, dt_set):
        self.dg = [wrap(int(v), 16) << 8 for v in dg_set]
        self.dt = [wrap(int(v), 16) << 8 for v in dt_set]
        self.tapsets += 1


# ============================================================================
# Engine measurement, cycle by cycle
# ============================================================================

# clk_smp edge n samples the word of cycle n.  The converter reset ends on
# edge -1, a clk_q edge, so clk_q rises on every edge n with n % 4 == 3.
# An estimate update that the tone of word c sees is loaded into the
# demodulator register on edge c + 1 (phases 0-3) or c + 2 (phases 4-7).
RMW_CYCLES = 4


def engine_capture(estimates, edge):
    """(I16, Q16) of every phase as the engine registers them on clk_q edge `edge`.

    estimates is run_datapath's per-cycle (I, Q) state.  The engine takes the
    demodulator registers as they were before the edge.
    """
    estimates = np.asarray(estimates, dtype=np.int64)
    sample = np.zeros((PHASES, 2), dtype=np.int64)
    for p in range(PHASES):
        row = edge - 2 - (p >= LANES)
        if row >= 0:
            sample[p] = estimates[min(row, len(estimates) - 1), p]
    return sample >> 8


def hop_windows(valid, settle, window, hop_count, sweeps=1):
    """clk_q edges whose estimate samples make up each hop's window sums.

    The sequencer waits at the settle of hop 0 with a zero count before
    cycle 0.  vdelta on clk_q edge k counts the valid words of cycles k - 5
    to k - 2 (the valid-word counter moves on E1 and is registered on clk_q).
    A settle cycle adds vdelta to its count and ends once the count reaches
    SETTLE; a window cycle with vdelta != 0 adds the estimates and vdelta and
    ends once the count reaches WINDOW (0 acts as 1).  The hop then spends
    RMW_CYCLES on the accumulator, and a sweep end one more cycle, in which
    valid words are not counted.  Returns a list with one list of edges per
    hop, in order, for the given number of sweeps.
    """
    valid = np.asarray(valid, dtype=bool)
    counts = np.concatenate(([0], np.cumsum(valid)))
    window_len = max(window, 1)
    hops = []
    edges = []
    state = "settle"
    count = 0
    pause = 0
    hop = 0
    for edge in range(3, len(valid) + 8, 4):
        first = max(edge - 5, 0)
        last = min(max(edge - 1, 0), len(valid))
        vdelta = int(counts[last] - counts[first]) if last > first else 0
        if pause:
            pause -= 1
            if pause == 0:
                state = "settle"
            continue
        if state == "settle":
            count += vdelta
            if count >= settle:
                state = "window"
                count = 0
        else:
            count += vdelta
            if vdelta:
                edges.append(edge)
                if count >= window_len:
                    hops.append(edges)
                    edges = []
                    count = 0
                    pause = RMW_CYCLES
                    if hop + 1 >= hop_count:
                        hop = 0
                        pause += 1
                        if len(hops) >= sweeps * hop_count:
                            break
                    else:
                        hop += 1
    return hops


def window_sums(estimates, edges):
    """SI_p and SQ_p of one window, 32-bit wrap, from the captured estimates."""
    total = np.zeros((PHASES, 2), dtype=np.int64)
    for edge in edges:
        total += engine_capture(estimates, edge)
    return wrap(total[:, 0], 32), wrap(total[:, 1], 32)


# ============================================================================
# Loop-level simulation
# ============================================================================

def phase_response(omega, taps, gain, skew, ntaps):
    """Complex response of each output phase to a tone exp(j omega n), shape (8,).

    Sub-ADC q samples at n + skew[q] with gain 1 + gain[q]; the filter of
    phase p weights x[n - k] by taps[p][HALF + k] / 2^16 (tap 0 is k = -HALF).
    """
    half = check_ntaps(ntaps)
    taps = np.asarray(taps, dtype=float) / TAP_ONE
    gain = np.asarray(gain, dtype=float)
    skew = np.asarray(skew, dtype=float)
    offset = np.arange(ntaps) - half
    source = (np.arange(PHASES)[:, None] - offset[None, :]) % PHASES
    terms = taps * (1 + gain[source]) * np.exp(1j * omega * (skew[source] - offset[None, :]))
    return terms.sum(axis=1)


def image_dbc(omega, taps, gain, skew, ntaps):
    """Total mismatch image power of a tone relative to the tone, in dB."""
    spectrum = np.fft.fft(phase_response(omega, taps, gain, skew, ntaps)) / PHASES
    image = np.sum(np.abs(spectrum[1:]) ** 2)
    return 10 * math.log10(max(image, 1e-30) / abs(spectrum[0]) ** 2)


def ghz_to_omega(ghz):
    return 2 * math.pi * ghz / SAMPLE_RATE_GHZ


def pilot_window_sums(increment, taps, gain, skew, ntaps, amplitude, phase0, adds, noise, rng):
    """Window sums of I[23:8] and Q[23:8] for one hop, settled estimates assumed.

    The estimate of phase p is the corrected pilot phasor Y_p = I - jQ in
    units of 1/16 code; each of the adds window cycles adds it once.  noise
    is the rms estimate error per window relative to the pilot amplitude.
    """
    omega = 2 * math.pi * increment / 65536
    phasor = amplitude * phase_response(omega, taps, gain, skew, ntaps) * np.exp(1j * phase0)
    if noise:
        phasor = phasor + amplitude * noise * (rng.standard_normal(PHASES) + 1j * rng.standard_normal(PHASES))
    sum_i = np.round(adds * 16 * phasor.real).astype(np.int64)
    sum_q = np.round(-adds * 16 * phasor.imag).astype(np.int64)
    return sum_i, sum_q


def window_adds(window):
    """clk_q cycles that add estimates in a window at full rate (four words each)."""
    return max(1, -(-max(window, 1) // LANES))


def run_calibration(ntaps, gain, skew, sweeps, registers=None, amplitude=64.0, noise=0.0,
                    phase0=None, seed=1, opts=None, solve_latency_hops=0, engine=None):
    """Closed-loop calibration over whole sweeps; returns the engine and per-sweep history.

    phase0: None for a random common pilot phase at every hop, or a fixed
    value in radians.  solve_latency_hops delays the new taps into the next
    sweep, as the hardware's solve and tap copy do.
    """
    rng = np.random.default_rng(seed)
    engine = engine or Engine(ntaps, registers, opts)
    if engine.sweeps == 0 and engine.hop == 0:
        engine.start()
    adds = window_adds(engine.registers["WINDOW"])
    applied = engine.taps()
    pending = None
    history = {"dg16": [], "dt16": [], "tau": [], "gbar": []}
    done = 0
    while done < sweeps:
        angle = rng.uniform(0, 2 * math.pi) if phase0 is None else phase0
        sum_i, sum_q = pilot_window_sums(engine.increment(), applied, gain, skew, ntaps,
                                         amplitude, angle, adds, noise, rng)
        if pending is not None:
            pending[0] -= 1
            if pending[0] <= 0:
                applied = pending[1]
                pending = None
        if engine.add_window(sum_i, sum_q):
            done += 1
            history["dg16"].append(engine.dg16())
            history["dt16"].append(engine.dt16())
            history["gbar"].append(list(engine.last_fit[0]))
            history["tau"].append(list(engine.last_fit[1]))
            if solve_latency_hops:
                pending = [solve_latency_hops, engine.taps()]
            else:
                applied = engine.taps()
    return engine, {key: np.array(value) for key, value in history.items()}


def relative_targets(gain, skew):
    """DG16 and DT16 that the loop should reach: mismatch less its mean, 2^-16 units."""
    gain = np.asarray(gain, dtype=float)
    skew = np.asarray(skew, dtype=float)
    return (gain - gain.mean()) * TAP_ONE, (skew - skew.mean()) * TAP_ONE
