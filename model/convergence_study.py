#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# convergence_study.py  Loop convergence with the engine's own timing
# ----------------------------------------------------------------------------

import argparse
import math
import os
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, replace

import numpy as np

import calmodel as cal

NTAPS = cal.read_ntaps(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "cal_pkg.sv"))
HALF = cal.check_ntaps(NTAPS)
TOLERANCE = 128
SHIFTS = range(1, 9)

# ============================================================================
# Engine timing in clk_q cycles
# ============================================================================

# Counted in a simulation of release 1.1's engine at full rate.  A solve of
# H hops takes SOLVE_BASE + SOLVE_PER_HOP * H cycles plus one cycle for each
# step of the common shift of every hop.  The taps of phase p reach the
# filter COMMIT_FIRST + COMMIT_STEP * p cycles after the solve ends.
CLEAR_CYCLES = 129
HOP_END_CYCLES = 4
SOLVE_BASE = 834
SOLVE_PER_HOP = 578
COMMIT_FIRST = 32
COMMIT_STEP = 7
WORDS_PER_CYCLE = 4
SLOTS_PER_CYCLE = 2

# Measured on ECO 2's RTL: the tone generator takes a new hop 5 words after the
# pilot, which the convergence testbench retunes with hop_idx.
NCO_LAG_WORDS = 5
NYQUIST_INCREMENT = 28672


def addback_coupling(case):
    """c = sum(inc_h s_h) / sum(inc_h^2): how much of a stale DT16 the add-back puts into tau."""
    increments = np.array(case.increments(), dtype=float)
    response = np.array([cal.response_float(2 * math.pi * inc / 65536, NTAPS) for inc in increments])
    return float(np.sum(increments * response * 65536 / (2 * math.pi)) / np.sum(increments ** 2))


def loop_radius(gain, stale_share, coupling):
    """Largest root of e[k+1] = e[k] + g (c e[k] - (1 + c) e_seen), where the data saw the
    taps one update old, or two for the share stale_share."""
    seen = gain * (1 + coupling)
    return float(np.abs(np.roots([1, -(1 + gain * coupling), seen * (1 - stale_share), seen * stale_share])).max())


def solve_cycles(hops, shifts):
    return SOLVE_BASE + SOLVE_PER_HOP * hops + int(np.sum(shifts))


def bound(mu, loop_shift):
    """Smallest SETTLE and WINDOW in valid words under which convergence is promised.

    At LOOP_SHIFT 1 settling covers the commit of a solve, so no window sees it.
    """
    return 1 << (mu + 6) if loop_shift == 1 else 1 << (mu + 4)


def hop_clearance(mu):
    """Smallest distance in increments of every hop from 28672, where the pilot aliases to
    half the sub-ADC rate."""
    return 1 << max(11 - mu, 0)


def sweeps_needed(loop_shift):
    return 16 + 4 * (1 << loop_shift)


# ============================================================================
# Cases
# ============================================================================

@dataclass(frozen=True)
class Case:
    mu: int = 3
    settle: int = 130
    window: int = 130
    hops: int = 5
    base: int = 27717
    step: int = 1055
    amplitude: float = 1200.0
    span: float = 0.02
    rate: float = 1.0

    def increments(self):
        return [(self.base + h * self.step) & 0xFFFF for h in range(self.hops)]

    def label(self):
        rate = "" if self.rate == 1.0 else f" rate {self.rate:.2f}"
        return f"MU {self.mu:>2} H {self.hops:>2} plan {self.base} + {self.step} h, pilot {self.amplitude:.0f}{rate}"


def mismatch(seed, span, draws="model"):
    if draws == "bench":
        bench = BenchRandom(seed, span)
        return bench.gains, bench.skews
    rng = np.random.default_rng(1000 + seed)
    return rng.uniform(-span, span, cal.PHASES), rng.uniform(-span, span, cal.PHASES)


class BenchRandom:
    """The convergence testbench's own draw: xorshift32 seeded per draw.

    Draw N here is draw N of the testbench (+seed=N), so the two run the same
    mismatch, start phase and sequence of phase steps at hop changes.
    """

    def __init__(self, seed, span=0.02):
        self.state = 0x2545F491 ^ (((seed + 1) * 0x9E3779B9) & 0xFFFFFFFF)
        for _ in range(8):
            self.next()
        self.theta = 2 * math.pi * (self.next() % 65536) / 65536
        self.gains = np.array([self.span_value(span) for _ in range(cal.PHASES)])
        self.skews = np.array([self.span_value(span) for _ in range(cal.PHASES)])

    def next(self):
        state = self.state
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        self.state = state
        return state

    def span_value(self, span):
        return span * (2.0 * self.next() / 4294967295.0 - 1.0)

    def phase_step(self):
        return 2 * math.pi * (self.next() % 65536) / 65536


# ============================================================================
# Settling value
# ============================================================================

def settling_value(case, gain, skew, iterations=60):
    """Fixed point of the loop in real arithmetic, DG16 and DT16 units."""
    dg = np.zeros(cal.PHASES)
    dt = np.zeros(cal.PHASES)
    increments = np.array(case.increments(), dtype=float)
    squares = float(np.sum(increments ** 2))
    for _ in range(iterations):
        taps = cal.tap_table(np.zeros(8), np.zeros(8), NTAPS).astype(float)
        taps[:, HALF] = cal.TAP_ONE * (1 - dg)
        for i in range(NTAPS):
            k = i - HALF
            if k:
                magnitude = dt * cal.TAP_ONE / abs(k) * (1 if abs(k) % 2 else -1)
                taps[:, i] = magnitude if k > 0 else -magnitude
        gbar = np.zeros(cal.PHASES)
        fitted = np.zeros(cal.PHASES)
        for increment in increments:
            omega = 2 * math.pi * increment / 65536
            phasor = cal.phase_response(omega, taps, gain, skew, NTAPS)
            total = phasor.sum()
            gbar += (8 * np.abs(phasor) / abs(total) - 1) / case.hops
            lead = np.angle(phasor / total) + cal.response_float(omega, NTAPS) * dt
            fitted += increment * lead * 65536 / (2 * math.pi)
        dg = dg + gbar / 2
        dt = dt + (fitted / squares - dt) / 2
        dg -= dg.mean()
        dt -= dt.mean()
    return dg * cal.TAP_ONE, dt * cal.TAP_ONE


# ============================================================================
# Closed loop with the engine's timing
# ============================================================================

class Pilot:
    """Corrected pilot phasor of every phase for a batch of calibrations."""

    def __init__(self, gains, skews, amplitude):
        offset = np.arange(NTAPS) - HALF
        source = (np.arange(cal.PHASES)[:, None] - offset[None, :]) % cal.PHASES
        self.size = amplitude * (1 + gains[:, source]) / cal.TAP_ONE
        self.delay = skews[:, source] - offset[None, None, :]

    def phasors(self, taps, increment, common):
        omega = 2 * math.pi * increment / 65536
        terms = taps * self.size * np.exp(1j * omega * self.delay)
        return terms.sum(axis=2) * common[:, None]


class PhasorDatapath:
    """Estimates by the mean least-mean-squares recursion, step 2^-(MU+1) per update.

    Each phase takes one update per valid word of its group and sees its
    own residual LOOP_DELAY_UPDATES updates later.  A hop change turns the
    common pilot phase to a random value, which stands for the phase step
    between the tone generator and the NCO.
    """

    def __init__(self, case, gains, skews, rng):
        self.batch = len(gains)
        self.pilot = Pilot(gains, skews, case.amplitude)
        self.step = 2.0 ** -(case.mu + 1)
        self.rng = rng
        self.taps = np.repeat(cal.tap_table([0] * 8, [0] * 8, NTAPS)[None].astype(float), self.batch, axis=0)
        self.increment = case.base
        self.estimate = np.zeros((self.batch, cal.PHASES), dtype=complex)
        self.residual = np.zeros((cal.LOOP_DELAY_UPDATES, self.batch, cal.PHASES), dtype=complex)
        self.slot = 0
        self.set_hop(case.base)

    def refresh(self):
        self.target = self.pilot.phasors(self.taps, self.increment, self.common)

    def set_hop(self, increment):
        self.increment = increment
        self.common = np.exp(1j * self.rng.uniform(0, 2 * math.pi, self.batch))
        self.refresh()

    def set_taps(self, phase, values):
        self.taps[:, phase, :] = values
        self.refresh()

    def run(self, words):
        for half_cycle in range(SLOTS_PER_CYCLE):
            mask = np.repeat(words[2 * half_cycle:2 * half_cycle + 2], cal.LANES)
            self.estimate += self.step * self.residual[self.slot]
            self.residual[self.slot] = (self.target - self.estimate) * mask
            self.slot = (self.slot + 1) % cal.LOOP_DELAY_UPDATES

    def estimates16(self):
        return np.stack((np.floor(16 * self.estimate.real), np.floor(-16 * self.estimate.imag)),
                        axis=-1).astype(np.int64)

    def skip(self, cycles):
        if np.abs(self.target - self.estimate).max() < 1e-3 and np.abs(self.residual).max() < 1e-3:
            self.estimate = self.target.copy()
            return True
        return False


class ExactDatapath:
    """Bit-exact filter, tone, residual and demodulators of sections 3.2 to 3.4, cycle by cycle.

    The pilot is sampled by each sub-ADC with its own gain and delay and
    rounded to 12 bits.  Its frequency follows the hop at once, and the NCO
    takes the new increment nco_lag words later (5 in the RTL).  With
    phase_steps the pilot's phase also jumps by a random angle at every
    change of increment, as a retuned synthesizer may.
    """

    def __init__(self, case, gains, skews, rng, nco_lag=2, phase_steps=False, bench=None):
        self.batch = len(gains)
        self.case = case
        self.gains = gains
        self.skews = skews
        self.mu = case.mu
        self.taps = np.repeat(cal.tap_table([0] * 8, [0] * 8, NTAPS)[None], self.batch, axis=0)
        self.estimate = np.zeros((self.batch, cal.PHASES, 2), dtype=np.int64)
        self.history = []
        self.cycle = 0
        self.rng = rng
        self.bench = bench
        self.phase_steps = phase_steps
        if bench is None:
            self.theta = rng.uniform(0, 2 * math.pi, self.batch)
        else:
            # The testbench's pilot is a sine
            self.theta = np.array([draw.theta - math.pi / 2 for draw in bench])
        self.pilot_phase = 0.0
        self.pilot_increment = case.base
        self.nco_phase = 0
        self.nco_queue = [case.base] * (nco_lag + 1)
        self.generated = 0
        self.words = [self.pilot_word()]
        self.words.append(self.pilot_word())
        self.previous = np.zeros((self.batch, cal.LANES), dtype=np.int64)

    def pilot_word(self):
        lanes = np.arange(cal.LANES)
        phase = self.pilot_phase + lanes * self.pilot_increment
        sub_adc = (cal.LANES * self.generated + lanes) % cal.PHASES
        angle = 2 * math.pi * (phase[None, :] + self.pilot_increment * self.skews[:, sub_adc]) / 65536
        value = self.case.amplitude * (1 + self.gains[:, sub_adc]) * np.cos(angle + self.theta[:, None])
        self.pilot_phase = (self.pilot_phase + cal.LANES * self.pilot_increment) % 65536
        self.generated += 1
        return np.clip(np.round(value), cal.SAMPLE_MIN, cal.SAMPLE_MAX).astype(np.int64)

    def set_hop(self, increment):
        if self.phase_steps and increment != self.pilot_increment:
            if self.bench is None:
                self.theta = self.theta + self.rng.uniform(0, 2 * math.pi, self.batch)
            else:
                self.theta = self.theta + np.array([draw.phase_step() for draw in self.bench])
        self.pilot_increment = increment
        self.nco_queue[-1] = increment

    def set_taps(self, phase, values):
        self.taps[:, phase, :] = np.asarray(values, dtype=np.int64)

    def run(self, words):
        for j in range(WORDS_PER_CYCLE):
            self.step_word()

    def step_word(self):
        c = self.cycle
        group = c & 1
        phases = cal.LANES * group + np.arange(cal.LANES)

        if len(self.history) >= 10:
            residual, cos, sin = self.history.pop(0)
            for j, p in enumerate(phases):
                for part, trig in ((0, cos[j]), (1, sin[j])):
                    value = self.estimate[:, p, part] + (((residual[:, j] * int(trig)) << 1) >> self.mu)
                    self.estimate[:, p, part] = np.clip(value, -(1 << 23), (1 << 23) - 1)

        current, following = self.words
        window = np.concatenate((self.previous[:, -HALF:], current, following[:, :HALF]), axis=1)
        accumulator = np.zeros((self.batch, cal.LANES), dtype=np.int64)
        for i in range(NTAPS):
            accumulator += self.taps[:, phases, i] * window[:, 2 * HALF - i:2 * HALF - i + cal.LANES]
        corrected = np.clip((accumulator + 32768) >> 16, cal.SAMPLE_MIN, cal.SAMPLE_MAX)

        increment = self.nco_queue[0]
        lane_phase = (self.nco_phase + np.arange(cal.LANES) * increment) & 0xFFFF
        cos = cal.nco_cos(lane_phase)
        sin = cal.nco_sin(lane_phase)
        i16 = self.estimate[:, phases, 0] >> 8
        q16 = self.estimate[:, phases, 1] >> 8
        tone = (i16 * cos[None, :] + q16 * sin[None, :] + 16384) >> 15
        residual = np.clip(corrected - tone, cal.SAMPLE_MIN, cal.SAMPLE_MAX)
        self.history.append((residual, cos, sin))

        self.nco_phase = (self.nco_phase + cal.LANES * increment) & 0xFFFF
        self.nco_queue = self.nco_queue[1:] + [self.nco_queue[-1]]
        self.previous = current
        self.words = [following, self.pilot_word()]
        self.cycle += 1

    def estimates16(self):
        return self.estimate >> 8

    def skip(self, cycles):
        # The pilot and the NCO turn alike at one hop, so whole clk_q cycles can be skipped.
        if len(set(self.nco_queue)) != 1 or self.nco_queue[0] != self.pilot_increment:
            return False
        words = WORDS_PER_CYCLE * cycles
        self.pilot_phase = (self.pilot_phase + words * cal.LANES * self.pilot_increment) % 65536
        self.nco_phase = (self.nco_phase + words * cal.LANES * self.pilot_increment) & 0xFFFF
        self.generated += words
        self.cycle += words
        return True


def simulate(case, shifts, seeds, sweeps, phase_seed=7, exact=False, wait_cycles=64, commit_first=COMMIT_FIRST,
             nco_lag=2, phase_steps=False, draws="model"):
    """Runs one calibration per (shift, seed) pair from reset and returns the DG16 and DT16 history.

    The sequencer, the solve length, the wait at a sweep end and the commit
    of each phase's taps follow the engine's clk_q timing.  Window sums,
    solve, fit, update and taps are the reference model's arithmetic.  A
    sweep end that waits for the solver skips ahead once the estimates have
    settled (after wait_cycles in the exact datapath).
    """
    pairs = [(shift, seed) for shift in shifts for seed in seeds]
    batch = len(pairs)
    loop_shift = [shift for shift, _ in pairs]
    drawn = [mismatch(seed, case.span, draws) for _, seed in pairs]
    gains = np.array([g for g, _ in drawn])
    skews = np.array([s for _, s in drawn])
    rng = np.random.default_rng(phase_seed)
    if exact:
        bench = [BenchRandom(seed, case.span) for _, seed in pairs] if draws == "bench" else None
        datapath = ExactDatapath(case, gains, skews, rng, nco_lag, phase_steps, bench)
    else:
        datapath = PhasorDatapath(case, gains, skews, rng)
    increments = case.increments()

    dg = [[0] * cal.PHASES for _ in range(batch)]
    dt = [[0] * cal.PHASES for _ in range(batch)]
    hop = 0
    acc = np.zeros((2, case.hops, batch, cal.PHASES, 2), dtype=np.int64)
    sums = np.zeros((batch, cal.PHASES, 2), dtype=np.int64)
    bank = 0
    state, count, pause = "clear", 0, CLEAR_CYCLES
    window_len = max(case.window, 1)
    solve_end = -1
    waited = 0
    pending = None
    commits = []
    history_dg, history_dt = [], []
    cycle = 0
    valid_rng = np.random.default_rng(phase_seed + 1)

    while len(history_dg) < sweeps:
        # Tap commits of this cycle
        while commits and commits[0][0] <= cycle:
            _, phase, values = commits.pop(0)
            datapath.set_taps(phase, values)

        if case.rate < 1.0:
            words = valid_rng.random(WORDS_PER_CYCLE) < case.rate
        else:
            words = np.ones(WORDS_PER_CYCLE, dtype=bool)
        datapath.run(words)
        vdelta = int(words.sum())

        # Solve end: update, history and the commit schedule
        if cycle == solve_end and pending is not None:
            dg, dt = pending
            pending = None
            history_dg.append([[v >> 8 for v in row] for row in dg])
            history_dt.append([[v >> 8 for v in row] for row in dt])
            for phase in range(cal.PHASES):
                values = np.array([cal.build_taps(dg[b][phase] >> 8, dt[b][phase] >> 8, NTAPS)
                                   for b in range(batch)])
                commits.append((cycle + commit_first + COMMIT_STEP * phase, phase, values))

        # Sequencer
        if state == "clear":
            pause -= 1
            if pause == 0:
                state, count = "settle", 0
        elif state == "settle":
            count += vdelta
            if count >= case.settle:
                state, count = "window", 0
        elif state == "window":
            count += vdelta
            if vdelta:
                sums += datapath.estimates16()
                if count >= window_len:
                    state, pause = "hop_end", HOP_END_CYCLES
        elif state == "hop_end":
            pause -= 1
            if pause == 0:
                acc[bank, hop] = cal.wrap(acc[bank, hop] + sums, 32)
                sums[:] = 0
                count = 0
                if hop + 1 >= case.hops:
                    state, waited = "sweep_end", 0
                else:
                    hop += 1
                    datapath.set_hop(increments[hop])
                    state = "settle"
        elif state == "sweep_end" and cycle >= solve_end and pending is None:
            words_solved = acc[bank].copy()
            acc[bank] = 0
            bank ^= 1
            shifts_first = cal.normalise_shift(words_solved[:, 0, :, 0].sum(axis=1),
                                               words_solved[:, 0, :, 1].sum(axis=1))
            solve_end = cycle + solve_cycles(case.hops, shifts_first)
            flat_i = words_solved[..., 0].transpose(1, 0, 2).reshape(-1, cal.PHASES)
            flat_q = words_solved[..., 1].transpose(1, 0, 2).reshape(-1, cal.PHASES)
            gain_error, angle_error = cal.solve(flat_i, flat_q)
            gain_error = gain_error.reshape(batch, case.hops, cal.PHASES)
            angle_error = angle_error.reshape(batch, case.hops, cal.PHASES)
            new_dg, new_dt = [], []
            for b in range(batch):
                gbar, tau = cal.fit(gain_error[b], angle_error[b], increments,
                                    [v >> 8 for v in dt[b]], NTAPS)
                row_dg, row_dt = cal.update(dg[b], dt[b], gbar, tau, loop_shift[b])
                new_dg.append(row_dg)
                new_dt.append(row_dt)
            pending = (new_dg, new_dt)
            hop = 0
            datapath.set_hop(increments[0])
            state, count = "settle", 0

        # A sweep end that waits for the solver skips ahead once settled
        if state == "sweep_end" and pending is not None and not commits and cycle + 1 < solve_end:
            waited += 1
            if (not exact or waited >= wait_cycles) and datapath.skip(solve_end - 1 - cycle):
                cycle = solve_end - 1
        cycle += 1

    unique = {seed: settling_value(case, *mismatch(seed, case.span, draws)) for seed in set(seeds)}
    truths = [unique[seed] for _, seed in pairs]
    return pairs, np.array(history_dg), np.array(history_dt), truths


def distances(history_dg, history_dt, truths, last):
    """Worst distance of DG16 and DT16 from the settling value over the last sweeps, per calibration."""
    truth_dg = np.array([t[0] for t in truths])
    truth_dt = np.array([t[1] for t in truths])
    worst_dg = np.abs(history_dg[-last:] - truth_dg[None]).max(axis=(0, 2))
    worst_dt = np.abs(history_dt[-last:] - truth_dt[None]).max(axis=(0, 2))
    return worst_dg, worst_dt


def run_case(case, shifts, seeds, last=8, sweeps=None, exact=False, commit_first=COMMIT_FIRST, **options):
    """Worst DG and DT distance per loop shift, each over its own number of sweeps."""
    total = sweeps or max(sweeps_needed(shift) for shift in shifts)
    pairs, history_dg, history_dt, truths = simulate(case, shifts, seeds, total, exact=exact,
                                                      commit_first=commit_first, **options)
    result = {}
    for shift in shifts:
        rows = [i for i, (s, _) in enumerate(pairs) if s == shift]
        count = sweeps or sweeps_needed(shift)
        worst_dg, worst_dt = distances(history_dg[:count, rows], history_dt[:count, rows],
                                       [truths[i] for i in rows], last)
        result[shift] = (float(worst_dg.max()), float(worst_dt.max()), count)
    return result


# ============================================================================
# Study
# ============================================================================

def issue_case(settle=130, window=130):
    return Case(mu=3, settle=settle, window=window, hops=5, base=27717, step=1055, amplitude=1200.0)


def nyquist_case(mu, distance=None):
    """Five hops spaced 2 d around 28672, the two nearest exactly d away."""
    distance = hop_clearance(mu) if distance is None else distance
    return Case(mu=mu, hops=5, base=NYQUIST_INCREMENT - 5 * distance, step=2 * distance)


def edge_cases(quick):
    cases = [
        nyquist_case(3),
        replace(nyquist_case(3), amplitude=256.0),
        Case(mu=3, hops=16, base=28928, step=240),
        Case(mu=3, hops=64, base=29491, step=47, amplitude=256.0),
        Case(mu=4, hops=9, base=26214, step=760),
        Case(mu=4, hops=3, base=31000, step=800, amplitude=600.0, rate=0.6),
        Case(mu=5, hops=2, base=30000, step=2000),
        nyquist_case(6),
        Case(mu=6, hops=5, base=28001, step=803),
        Case(mu=7, hops=1, base=32452, step=0),
    ]
    if quick:
        cases = [cases[0], cases[4], cases[6]]
    return cases


def at_bound(case, shift):
    size = bound(case.mu, shift)
    return replace(case, settle=size, window=size)


def edge_job(args):
    case, shifts, seeds = args
    result = {}
    for shift in shifts:
        result.update(run_case(at_bound(case, shift), [shift], seeds))
    return case, result


def per_draw(case, shifts, seeds, sweeps, last=8, **options):
    """Worst DG and DT distance of every (shift, seed) calibration over the last sweeps."""
    pairs, history_dg, history_dt, truths = simulate(case, shifts, seeds, sweeps, **options)
    worst_dg, worst_dt = distances(history_dg, history_dt, truths, last)
    return {pair: (float(dg), float(dt)) for pair, dg, dt in zip(pairs, worst_dg, worst_dt)}


def exact_job(args):
    name, case, shifts, seeds, sweeps, options = args
    return name, case, per_draw(case, shifts, seeds, sweeps, exact=True, draws="bench", **options)


def exact_cases():
    """Bit-exact edge cases as NAME, CASE, LOOP_SHIFT, SWEEPS, EXPECTED (within or miss)."""
    cases = []
    for shift in (1, 2, 3):
        cases.append(("MU 3, hops 256 from 28672", at_bound(nyquist_case(3), shift), shift, "within"))
    cases += [
        ("MU 4, hops 128 from 28672", at_bound(nyquist_case(4), 3), 3, "within"),
        ("MU 5, hops 64 from 28672", at_bound(nyquist_case(5), 2), 2, "within"),
        ("MU 3, one hop at 26214", at_bound(Case(mu=3, hops=1, base=26214, step=0), 1), 1, "within"),
        ("MU 3, hops 128 from 28672", at_bound(nyquist_case(3, 128), 2), 2, "miss"),
        ("MU 3, one hop at 26214, 128 words", Case(mu=3, settle=128, window=128, hops=1, base=26214, step=0), 1,
         "miss"),
        ("item case, 130 words", issue_case(), 1, "miss"),
    ]
    return [(name, case, shift, sweeps_needed(shift), expected) for name, case, shift, expected in cases]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="fewer cases, loop shifts 1 to 4, four seeds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lag", type=int, default=NCO_LAG_WORDS,
                        help="words by which the tone generator takes a new hop after the pilot")
    parser.add_argument("--no-phase-steps", action="store_true",
                        help="no random pilot phase step at a change of hop in the bit-exact runs")
    arguments = parser.parse_args()
    started = time.time()
    seeds = range(4) if arguments.quick else range(16)
    shifts = range(1, 5) if arguments.quick else SHIFTS
    jobs = max(1, min(arguments.jobs, 4))
    steps = not arguments.no_phase_steps
    pool = ProcessPoolExecutor(max_workers=jobs)
    failed = 0

    print(f"1. Item case (MU 3, SETTLE = WINDOW = 130, H 5, plan 27717 + 1055 h, pilot 1200), bench draws 0 and 5,"
          f" 32 sweeps, bit-exact with a lag of {arguments.lag} words")
    work = [(f"steps {int(flag)}", issue_case(), [1, 3], [0, 5], 32, dict(nco_lag=arguments.lag, phase_steps=flag))
            for flag in (False, True)]
    print(f"{'phase steps':<12} {'shift':>5} {'draw':>5} {'DG':>6} {'DT':>6}")
    for name, _, result in pool.map(exact_job, work):
        for (shift, seed), (worst_dg, worst_dt) in sorted(result.items()):
            print(f"{name[-1]:<12} {shift:>5} {seed:>5} {worst_dg:>6.0f} {worst_dt:>6.0f}")
    print("   worst |DG16 - settling value| and |DT16 - settling value| over sweeps 25 to 32, in LSB")
    print()

    print("2. Radius of the sweep-to-sweep loop when every sweep end waits for the solver")
    couplings = (0.0, addback_coupling(Case(hops=1, base=26214)))
    print(f"{'gain':>6} {'c':>5}" + "".join(f"{'share ' + format(s, '.2f'):>12}" for s in (0, 0.25, 0.5, 0.75, 1)))
    for shift in (1, 2, 3):
        for coupling in couplings:
            print(f"{2.0 ** -shift:>6.3f} {coupling:>5.2f}" + "".join(
                f"{loop_radius(2.0 ** -shift, share, coupling):>12.3f}" for share in (0, 0.25, 0.5, 0.75, 1)))
    print("   c 0 is the gain integrator, c the add-back's coupling at the band bottom (26214) for the timing one;")
    print("   share: part of the data whose windows saw the taps of the update before last")
    print()

    exact_seeds = seeds[:4] if arguments.quick else seeds
    print(f"3. Bit-exact edge cases, lag {arguments.lag} words, phase steps {'on' if steps else 'off'},"
          f" bench draws 0 to {len(exact_seeds) - 1}, 16 + 4 * 2^LOOP_SHIFT sweeps")
    cases = exact_cases()
    if arguments.quick:
        cases = [cases[2], cases[6], cases[8]]
    work = [(name, case, [shift], exact_seeds, sweeps, dict(nco_lag=arguments.lag, phase_steps=steps))
            for name, case, shift, sweeps, _ in cases]
    print(f"{'case':<38} {'S = W':>6} {'shift':>5} {'DG':>6} {'DT':>6} {'misses':>7}  expected")
    for (name, case, shift, _, expected), (_, _, result) in zip(cases, pool.map(exact_job, work)):
        worst_dg = max(v[0] for v in result.values())
        worst_dt = max(v[1] for v in result.values())
        misses = sum(max(v) > TOLERANCE for v in result.values())
        verdict = "ok" if (misses == 0) == (expected == "within") else "FAIL"
        failed += verdict != "ok"
        print(f"{name:<38} {case.settle:>6} {shift:>5} {worst_dg:>6.0f} {worst_dt:>6.0f} {misses:>4}/{len(result):<2}"
              f"  {expected:<7} {verdict}")
    print("   DG/DT: worst distance in LSB over the last 8 sweeps of every draw; a miss case must miss in a draw")
    print()

    print("4. Mean LMS recursion at SETTLE = WINDOW = 2^(MU+6) at LOOP_SHIFT 1 and 2^(MU+4) above,"
          " worst distance in LSB over the last 8 sweeps")
    work = [(case, shifts, seeds) for case in edge_cases(arguments.quick)]
    results = list(pool.map(edge_job, work))
    print(f"{'case':<60}" + "".join(f"{'shift ' + str(s):>11}" for s in shifts))
    worst = 0.0
    for case, result in results:
        row = f"{case.label():<60}"
        for shift in shifts:
            worst_dg, worst_dt, _ = result[shift]
            worst = max(worst, worst_dg, worst_dt)
            row += f"{worst_dg:>6.0f}/{worst_dt:<4.0f}"
        print(row)
    pool.shutdown()
    failed += worst > TOLERANCE
    print(f"   DG/DT, {len(seeds)} calibrations each, 16 + 4 * 2^LOOP_SHIFT sweeps; worst {worst:.0f} LSB"
          f" against {TOLERANCE}; the recursion does not see a hop's distance from 28672")
    print(f"   run time {time.time() - started:.0f} s, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    raise SystemExit(main())
