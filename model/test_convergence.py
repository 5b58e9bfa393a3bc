# ----------------------------------------------------------------------------
# test_convergence.py  Loop convergence at the bound of SETTLE and WINDOW
# ----------------------------------------------------------------------------

import pytest

import convergence_study as study

SEEDS = range(3)
BENCH_DRAWS = [0, 5]


def worst(case, shift, seeds, sweeps, **options):
    result = study.per_draw(case, [shift], seeds, sweeps, **options)
    return max(max(values) for values in result.values())


# ============================================================================
# Mean recursion
# ============================================================================

@pytest.mark.parametrize("shift", [1, 2, 3])
def test_settles_at_the_bound(shift):
    case = study.at_bound(study.nyquist_case(3), shift)
    worst_dg, worst_dt, _ = study.run_case(case, [shift], SEEDS)[shift]
    assert worst_dg <= study.TOLERANCE and worst_dt <= study.TOLERANCE


def test_settles_at_the_bound_with_one_hop():
    case = study.at_bound(study.Case(mu=4, hops=1, base=32452, step=0), 1)
    worst_dg, worst_dt, _ = study.run_case(case, [1], SEEDS)[1]
    assert worst_dg <= study.TOLERANCE and worst_dt <= study.TOLERANCE


def test_taps_two_updates_late_miss_at_loop_shift_1():
    # Commits a whole solve late put every window two updates behind.
    case = study.at_bound(study.nyquist_case(3), 1)
    late = study.solve_cycles(case.hops, [2] * case.hops) + study.COMMIT_FIRST
    worst_dg, worst_dt, _ = study.run_case(case, [1], SEEDS, sweeps=40, commit_first=late)[1]
    assert max(worst_dg, worst_dt) > study.TOLERANCE


# ============================================================================
# Bit-exact datapath, 5-word lag, phase steps at every hop, bench draws
# ============================================================================

EXACT = dict(exact=True, draws="bench", nco_lag=study.NCO_LAG_WORDS, phase_steps=True)


def test_exact_settles_with_hops_at_the_clearance():
    case = study.at_bound(study.nyquist_case(3), 3)
    assert worst(case, 3, BENCH_DRAWS, 24, **EXACT) <= study.TOLERANCE


def test_exact_misses_the_item_case():
    assert worst(study.issue_case(), 1, BENCH_DRAWS, 16, **EXACT) > study.TOLERANCE


def test_exact_one_hop_misses_at_loop_shift_1_without_the_longer_settling():
    # The taps of a solve land in the only window, so the gain loop's root is near 0.94.
    case = study.Case(mu=3, settle=128, window=128, hops=1, base=26214, step=0)
    assert worst(case, 1, BENCH_DRAWS, 16, **EXACT) > study.TOLERANCE


def test_loop_radius():
    coupling = study.addback_coupling(study.Case(hops=1, base=26214))
    assert 0.46 < coupling < 0.48
    assert study.loop_radius(0.5, 0.0, 0.0) == pytest.approx(0.5 ** 0.5, abs=1e-6)
    assert study.loop_radius(0.5, 1.0, 0.0) > 0.9
    assert study.loop_radius(0.5, 1.0, coupling) > 1
    for shift in range(2, 9):
        assert max(study.loop_radius(2.0 ** -shift, share / 4, coupling) for share in range(5)) < 1


def test_bench_draw_matches_the_testbench():
    # Draw 0 of the convergence testbench prints GAIN 0.018076 ... and SKEW -0.010536 ...
    gains, skews = study.mismatch(0, 0.02, "bench")
    assert gains[0] == pytest.approx(0.018076, abs=1e-6)
    assert skews[0] == pytest.approx(-0.010536, abs=1e-6)
