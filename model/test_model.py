# ----------------------------------------------------------------------------
# test_model.py  Reference model checks of the calibration loop
# ----------------------------------------------------------------------------

import math

import numpy as np
import pytest

import calmodel as cal

NTAPS_ALL = [3, 5, 7]
BAND_GHZ = np.linspace(0.05, 1.55, 31)
PILOT_EDGES = [26214, 29491, 32452, 32604]


def mismatch(seed=5, gain_span=0.005, skew_span=0.004):
    rng = np.random.default_rng(seed)
    return rng.uniform(-gain_span, gain_span, 8), rng.uniform(-skew_span, skew_span, 8)


def identity_taps(ntaps):
    return cal.tap_table([0] * 8, [0] * 8, ntaps)


def band_images(taps, gain, skew, ntaps):
    return np.array([cal.image_dbc(cal.ghz_to_omega(f), taps, gain, skew, ntaps) for f in BAND_GHZ])


def pilot_stream(cycles, increment, amplitude, theta=0.0):
    phases = cal.lane_phases(np.full(cycles, increment))
    values = np.round(amplitude * np.cos(2 * np.pi * phases / 65536 + theta))
    return np.clip(values, -2048, 2047).astype(np.int64)


def rms(values):
    return float(np.sqrt(np.mean(np.asarray(values, dtype=float) ** 2)))


# ============================================================================
# Tone generator, taps and filter
# ============================================================================

def test_nco_table_and_phases():
    assert cal.QUARTER_TABLE[0] == 6 and cal.QUARTER_TABLE[255] == 2047
    phase = np.arange(0, 65536, 64)
    reference = 2047 * np.sin(2 * np.pi * (phase / 64 + 0.5) / 1024)
    assert np.abs(cal.nco_sin(phase) - reference).max() <= 0.5
    assert np.array_equal(cal.nco_cos(phase), cal.nco_sin(phase + 16384))

    phases = cal.lane_phases([1000, 1000, 3000])
    assert phases.tolist() == [[0, 1000, 2000, 3000], [4000, 5000, 6000, 7000], [8000, 11000, 14000, 17000]]


@pytest.mark.parametrize("ntaps", NTAPS_ALL)
def test_taps_follow_first_order_construction(ntaps):
    half = (ntaps - 1) // 2
    assert cal.build_taps(0, 0, ntaps) == [0] * half + [65536] + [0] * half
    taps = cal.build_taps(-300, 3000, ntaps)
    assert taps[half] == 65836
    for i, value in enumerate(taps):
        k = i - half
        if k:
            assert abs(value - (-1) ** (k + 1) / k * 3000) <= 1

    rng = np.random.default_rng(2)
    data = rng.integers(-2048, 2048, (300, 4))
    valid = rng.random(300) < 0.7
    out = cal.fir_stream(data, valid, identity_taps(ntaps), ntaps)
    assert np.array_equal(out[valid], data[valid])


def test_image_metric_matches_bit_exact_filter():
    ntaps = 5
    gain, skew = mismatch(seed=11, gain_span=0.01, skew_span=0.01)
    samples = 8192
    omega = 2 * np.pi * 1501 / samples
    n = np.arange(samples)
    phase = n % 8
    x = np.round(1500 * (1 + gain[phase]) * np.cos(omega * (n + skew[phase]))).astype(np.int64)
    data = x.reshape(-1, 4)
    valid = np.ones(len(data), bool)
    corrected = cal.tap_table(np.round(gain * 65536).astype(int), np.round(skew * 65536).astype(int), ntaps)
    for taps in (identity_taps(ntaps), corrected):
        y = cal.fir_stream(data, valid, taps, ntaps).reshape(-1)[64:-64].astype(float)
        spectrum = np.abs(np.fft.fft(y * np.hanning(len(y)))) ** 2
        bins = len(y)
        tone_bin = round(1501 * bins / samples)
        images = [(s * tone_bin + k * bins // 8) % bins for s in (1, -1) for k in range(1, 8)]

        def power(centre):
            return sum(spectrum[(centre + d) % bins] for d in range(-3, 4))
        measured = 10 * math.log10(sum(power(b) for b in images) / (2 * power(tone_bin)))
        expected = cal.image_dbc(omega, taps, gain, skew, ntaps)
        assert abs(measured - expected) < 1.0


# ============================================================================
# Timing fit against s_h with the applied correction added back (O1)
# ============================================================================

@pytest.mark.parametrize("ntaps", NTAPS_ALL)
def test_true_timing_correction_never_worsens_band(ntaps):
    gain = np.zeros(8)
    dt16 = np.array([-250, 180, 40, -90, 260, -30, 10, -120])
    dt16 = dt16 - int(round(dt16.mean()))
    skew = dt16 / 65536
    before = band_images(identity_taps(ntaps), gain, skew, ntaps)
    after = band_images(cal.tap_table([0] * 8, dt16, ntaps), gain, skew, ntaps)
    assert np.all(after <= before + 0.05)

    increments = [29491 + 47 * h for h in range(64)]
    angle = np.array([[round(inc * s) for s in skew] for inc in increments])
    zero = np.zeros_like(angle)
    _, tau = cal.fit(zero, angle, increments, [0] * 8, ntaps)
    assert np.abs(tau - dt16).max() <= 2

    _, pilot_only = cal.fit(zero, angle, increments, [0] * 8, ntaps, cal.options(addback=False))
    worse = band_images(cal.tap_table([0] * 8, pilot_only, ntaps), gain, skew, ntaps)
    assert np.max(worse - before) > 3.0


@pytest.mark.parametrize("ntaps", NTAPS_ALL)
def test_loop_converges_to_true_timing(ntaps):
    gain, skew = mismatch()
    target_dg, target_dt = cal.relative_targets(gain, skew)
    _, history = cal.run_calibration(ntaps, gain, skew, 16, registers={"LOOP_SHIFT": 1})
    assert np.abs(history["dt16"][-1] - target_dt).max() <= 4
    assert np.abs(history["dg16"][-1] - target_dg).max() <= 16

    engine_taps = cal.tap_table(history["dg16"][-1], history["dt16"][-1], ntaps)
    before = band_images(identity_taps(ntaps), gain, skew, ntaps)
    after = band_images(engine_taps, gain, skew, ntaps)
    assert np.all(after <= before + 0.1)
    assert after.max() < -48


# ============================================================================
# Error step near half a turn (O4)
# ============================================================================

def test_error_step_wraps_near_half_turn():
    offsets = np.radians([1.4, -1.4, 1.4, -1.4, 1.4, -1.4, 1.4, -1.4])
    common = math.radians(179.5)
    phasor = 900_000 * np.exp(1j * (common + offsets))
    acc_i = np.round(phasor.real).astype(np.int64)[None, :]
    acc_q = np.round(-phasor.imag).astype(np.int64)[None, :]
    gain, angle = cal.solve(acc_i, acc_q)
    expected = np.round(offsets / (2 * np.pi) * 65536)
    assert np.abs(angle[0] - expected).max() <= 2
    spread = (1 / math.cos(math.radians(1.4)) - 1) * 65536
    assert np.abs(gain[0] - spread).max() <= 2


def test_loop_converges_with_common_phase_near_half_turn():
    gain, skew = mismatch(seed=8)
    target_dg, target_dt = cal.relative_targets(gain, skew)
    _, history = cal.run_calibration(5, gain, skew, 16, registers={"LOOP_SHIFT": 1},
                                     phase0=math.radians(179.8))
    assert np.abs(history["dt16"][-1] - target_dt).max() <= 4
    assert np.abs(history["dg16"][-1] - target_dg).max() <= 16


# ============================================================================
# Tone loop step and saturation (L5)
# ============================================================================

def test_mu_register_clamps():
    assert [cal.register_write("MU", v) for v in (0, 1, 2, 3, 12, 13, 15)] == [3, 3, 3, 3, 12, 12, 12]
    assert [cal.register_write("LOOP_SHIFT", v) for v in (0, 1, 8, 9)] == [1, 1, 8, 8]
    assert [cal.register_write("HOP_COUNT", v) for v in (0, 1, 64, 100)] == [1, 1, 64, 64]


@pytest.mark.parametrize("increment", PILOT_EDGES)
def test_lms_stability_over_mu(increment):
    cycles = 2400
    data = pilot_stream(cycles, increment, 512, theta=0.7)
    valid = np.ones(cycles, bool)
    quarter = cycles // 4

    def residual(mu):
        result = cal.run_datapath(data, valid, [0] * 8, [0] * 8, 5, increments=increment, mu=mu)
        return result["residual"]

    assert rms(residual(0)[-quarter:]) > 500

    for mu in (cal.register_write("MU", 1), 3, 4, 6):
        settled = residual(mu)
        assert rms(settled[-quarter:]) < 1.5, mu

    slow = residual(12)
    assert rms(slow[-quarter:]) < rms(slow[:quarter])


def test_lms_mu_one_diverges_at_band_top():
    cycles = 2400
    data = pilot_stream(cycles, 32604, 512, theta=0.7)
    result = cal.run_datapath(data, np.ones(cycles, bool), [0] * 8, [0] * 8, 5, increments=32604, mu=1)
    assert rms(result["residual"][-cycles // 4:]) > 200


@pytest.mark.parametrize("increment", [26214, 29491, 32604])
def test_full_scale_pilot_at_smallest_mu(increment):
    cycles = 2400
    data = pilot_stream(cycles, increment, 2047)
    result = cal.run_datapath(data, np.ones(cycles, bool), [0] * 8, [0] * 8, 5, increments=increment, mu=3)
    assert rms(result["residual"][-cycles // 4:]) < 4
    assert abs(result["residual"][-cycles // 4:]).max() < 16


# ============================================================================
# Common gain held by mean removal
# ============================================================================

def test_common_gain_does_not_drift():
    registers = {"HOP_COUNT": 8, "LOOP_SHIFT": 2}
    _, history = cal.run_calibration(5, [0] * 8, [0] * 8, 800, registers=registers, noise=0.01, seed=3)
    common = history["dg16"].mean(axis=1)
    assert np.abs(common).max() <= 1
    assert np.abs(history["dt16"].mean(axis=1)).max() <= 1

    _, drifting = cal.run_calibration(5, [0] * 8, [0] * 8, 800, registers=registers, noise=0.01, seed=3,
                                      opts=cal.options(mean_removal=False))
    assert drifting["dg16"].mean(axis=1)[-1] > 200


# ============================================================================
# Accumulator clearing (L4)
# ============================================================================

def test_solved_bank_is_cleared_each_sweep():
    gain, skew = mismatch(seed=4)
    target_dg, target_dt = cal.relative_targets(gain, skew)
    _, history = cal.run_calibration(5, gain, skew, 24, registers={"LOOP_SHIFT": 1})
    for dg16, dt16 in zip(history["dg16"][-12:], history["dt16"][-12:]):
        assert np.abs(dt16 - target_dt).max() <= 4
        assert np.abs(dg16 - target_dg).max() <= 16


def test_banks_cleared_at_start():
    gain, skew = mismatch(seed=6)
    registers = {"HOP_COUNT": 16, "LOOP_SHIFT": 1}
    _, clean = cal.run_calibration(5, gain, skew, 2, registers=registers, noise=0.001, seed=9)

    engine = cal.Engine(5, registers)
    engine.acc[:] = np.random.default_rng(1).integers(-2 ** 31, 2 ** 31, engine.acc.shape)
    _, dirty = cal.run_calibration(5, gain, skew, 2, noise=0.001, seed=9, engine=engine)
    assert np.array_equal(clean["gbar"], dirty["gbar"])
    assert np.array_equal(clean["tau"], dirty["tau"])


def test_hop_count_change_leaves_no_stale_sums():
    engine = cal.Engine(5, {"HOP_COUNT": 64, "LOOP_SHIFT": 1})
    engine.start()
    zero = np.zeros(8, dtype=np.int64)
    old = np.full(8, -1_000_000, dtype=np.int64)
    old[3] = -1_020_000
    new = np.full(8, 1_010_000, dtype=np.int64)

    for _ in range(40):
        assert not engine.add_window(old, zero)
    engine.write("HOP_COUNT", 8)
    assert engine.add_window(new, zero)
    for _ in range(16):
        engine.add_window(new, zero)
    assert engine.sweeps == 3

    engine.write("HOP_COUNT", 64)
    for _ in range(2):
        ends = [engine.add_window(new, zero) for _ in range(64)]
        assert ends[-1] and not any(ends[:-1])
        gbar, tau = engine.last_fit
        assert np.abs(gbar).max() <= 1
        assert np.abs(tau).max() <= 1


# ============================================================================
# Valid gaps
# ============================================================================

@pytest.mark.parametrize("ntaps", NTAPS_ALL)
def test_gap_rule_on_both_sides(ntaps):
    half = (ntaps - 1) // 2
    cycles = 40
    n = np.arange(4 * cycles)
    data = np.round(2000 * np.cos(np.pi / 4 * n + 0.3)).astype(np.int64).reshape(cycles, 4)
    valid = np.ones(cycles, bool)
    valid[[0, 10, 20, 21, 22]] = False
    valid[30:36] = False
    dt16 = [1311] * 8
    dg16 = [-200, 100, 0, 50, -50, 0, 300, 0]
    taps = cal.tap_table(dg16, dt16, ntaps)

    got = cal.fir_stream(data, valid, taps, ntaps)

    samples = data.reshape(-1)
    centre_only = set()
    expected = np.zeros_like(got)
    for c in np.flatnonzero(valid):
        for j in range(4):
            position = 4 * c + j
            phase = 4 * (c & 1) + j
            window = range(position - half, position + half + 1)
            if all(0 <= m < 4 * cycles and valid[m // 4] for m in window):
                acc = sum(int(taps[phase, i]) * int(samples[position + half - i]) for i in range(ntaps))
            else:
                acc = int(taps[phase, half]) * int(samples[position])
                centre_only.add((c, j))
            expected[c, j] = min(max((acc + 32768) >> 16, -2048), 2047)
    assert np.array_equal(got[valid], expected[valid])

    for before, after in ((9, 11), (19, 23), (29, 36)):
        assert {j for j in range(4) if (before, j) in centre_only} == set(range(4 - half, 4))
        assert {j for j in range(4) if (after, j) in centre_only} == set(range(half))

    held = cal.fir_stream(data, valid, taps, ntaps, opts=cal.options(gap_rule=False))
    assert np.abs(held[valid] - expected[valid]).max() > 20


def test_chz_holds_while_invalid():
    rng = np.random.default_rng(3)
    data = rng.integers(-2048, 2048, (50, 4))
    valid = rng.random(50) < 0.5
    valid[0] = False
    result = cal.run_datapath(data, valid, [0] * 8, [0] * 8, 5, sub_en=False)
    assert np.all(result["chz_data"][0] == 0)
    last = np.zeros(4, dtype=np.int64)
    for c in range(50):
        if valid[c]:
            last = result["corrected"][c]
        assert np.array_equal(result["chz_data"][c], last)


# ============================================================================
# CORDIC and pilot response
# ============================================================================

def test_cordic_accuracy():
    rng = np.random.default_rng(0)
    x = rng.integers(-2 ** 21, 2 ** 21, 5000)
    y = rng.integers(-2 ** 21, 2 ** 21, 5000)
    magnitude, angle = cal.cordic_vector(x, y)
    reference = np.round(np.arctan2(y, x) / (2 * np.pi) * 65536).astype(np.int64)
    assert np.abs(cal.wrap(angle - reference, 16)).max() <= 2
    length = np.hypot(x, y)
    large = length > 2 ** 18
    assert np.abs(magnitude[large] / (length[large] * cal.CORDIC_GAIN) - 1).max() < 3e-5
    assert magnitude.max() < 2 ** 23

    turn = np.arange(0, 65536, 3)
    assert np.abs(cal.cordic_sin(turn) - 65536 * np.sin(2 * np.pi * turn / 65536)).max() <= 4

    for ntaps in NTAPS_ALL:
        increments = np.arange(0, 65536, 5)
        exact = cal.response_float(2 * np.pi * increments / 65536, ntaps) / (2 * np.pi) * 65536
        response = cal.pilot_response(increments, ntaps)
        assert np.abs(response - np.round(exact)).max() <= 2
        assert np.abs(response).max() < 32768


def test_cordic_guard_bits_and_angle_sign():
    # Guard bits keep the magnitude of a small vector within its last bits
    magnitude, angle = cal.cordic_vector([1000, -1000, 0], [0, 0, 1000])
    assert np.abs(magnitude - 1000 * cal.CORDIC_GAIN).max() <= 2
    assert np.abs(cal.wrap(angle - np.array([0, 32768, 16384]), 16)).max() <= 4

    # The lead of a phase over the sum is positive for a tone that is early
    lead = 300
    angle = 2 * np.pi * np.array([lead] + [0] * 7) / 65536
    acc_i = np.round(1e5 * np.cos(angle))[None, :]
    acc_q = np.round(-1e5 * np.sin(angle))[None, :]
    _, error = cal.solve(acc_i, acc_q)
    assert abs(error[0, 0] - 7 * lead // 8) <= 4
    _, flipped = cal.solve(acc_i, acc_q, cal.options(angle_sign=False))
    assert abs(flipped[0, 0] + 7 * lead // 8) <= 4


# ============================================================================
# Engine measurement
# ============================================================================

def test_estimate_history_matches_final_estimates():
    rng = np.random.default_rng(4)
    data = rng.integers(-800, 800, (400, 4))
    valid = rng.random(400) < 0.8
    valid[-20:] = False
    result = cal.run_datapath(data, valid, [0] * 8, [0] * 8, 3, mu=5)
    final = result["estimates"][-1]
    assert list(final[:, 0]) == list(result["estimate_i"])
    assert list(final[:, 1]) == list(result["estimate_q"])
    assert np.any(final != 0)


def test_engine_capture_takes_registers_before_the_edge():
    estimates = np.zeros((40, 8, 2), dtype=np.int64)
    estimates[10:, :, 0] = 256
    estimates[20:, :, 1] = -512
    # Phases 0-3 load on edge c + 1, phases 4-7 on edge c + 2
    assert list(cal.engine_capture(estimates, 11)[:, 0]) == [0] * 8
    assert list(cal.engine_capture(estimates, 12)[:, 0]) == [1] * 4 + [0] * 4
    assert list(cal.engine_capture(estimates, 13)[:, 0]) == [1] * 8
    assert list(cal.engine_capture(estimates, 23)[:, 1]) == [-2] * 8


def test_hop_windows_count_valid_words():
    settle, window, hops = 40, 16, 3
    valid = np.zeros(600, bool)
    valid[64:] = True
    result = cal.hop_windows(valid, settle, window, hops)
    assert len(result) == hops
    for edges in result:
        assert len(edges) == window // 4
        assert all(edge % 4 == 3 for edge in edges)
        assert np.all(np.diff(edges) == 4)
    # Settle, window and four read-modify-write cycles per hop
    spacing = [b[0] - a[0] for a, b in zip(result, result[1:])]
    assert spacing == [settle + window + 4 * cal.RMW_CYCLES] * (hops - 1)
    # The counter moves on E1 and is registered on clk_q, so the count starts late
    assert settle < result[0][0] - 64 <= settle + 12

    # A gap stretches the hop, and a window of 0 acts as 1
    gapped = valid.copy()
    gapped[100:180] = False
    later = cal.hop_windows(gapped, settle, window, hops)
    assert later[0][0] - result[0][0] == 80
    assert all(len(edges) == 1 for edges in cal.hop_windows(valid, settle, 0, hops))


def test_window_sums_add_captured_estimates():
    estimates = np.zeros((60, 8, 2), dtype=np.int64)
    estimates[:, :, 0] = np.arange(8)[None, :] * 256
    estimates[:, :, 1] = -256
    sum_i, sum_q = cal.window_sums(estimates, [19, 23, 27])
    assert list(sum_i) == [3 * p for p in range(8)]
    assert list(sum_q) == [-3] * 8


# ============================================================================
# Generated vectors
# ============================================================================

def test_cases_match_package(tmp_path):
    import gen_cases

    ntaps = cal.read_ntaps(gen_cases.PACKAGE)
    gen_cases.write_all(tmp_path, ntaps)
    for fresh in sorted(tmp_path.iterdir()):
        committed = gen_cases.CASES / fresh.name
        assert committed.exists() and committed.read_bytes() == fresh.read_bytes(), fresh.name
