#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# loop_study.py  Loop stability, convergence and image figures
# ----------------------------------------------------------------------------

import math

import numpy as np

import calmodel as cal

BAND_GHZ = np.linspace(0.05, 1.55, 31)
PILOT_INCREMENTS = [26214, 29491, 32452, 32604]


def rms(values):
    return float(np.sqrt(np.mean(np.asarray(values, dtype=float) ** 2)))


def spectral_radius(step, delay):
    coefficients = np.zeros(delay + 1)
    coefficients[0] = 1
    coefficients[1] = -1
    coefficients[-1] += step
    return float(np.abs(np.roots(coefficients)).max())


def pilot_stream(cycles, increment, amplitude):
    phases = cal.lane_phases(np.full(cycles, increment))
    return np.round(amplitude * np.cos(2 * np.pi * phases / 65536 + 0.7)).astype(np.int64)


def sweeps_to_settle(history, target_dg, target_dt):
    for index, (dg16, dt16) in enumerate(zip(history["dg16"], history["dt16"])):
        if np.abs(dt16 - target_dt).max() <= 4 and np.abs(dg16 - target_dg).max() <= 16:
            return index + 1
    return None


# ============================================================================
# Tone loop step
# ============================================================================

def lms_table():
    print("1. Tone loop, delay 5 updates, pilot amplitude 512, residual rms over the last 600 words")
    print(f"{'MU':>3} {'step':>8} {'radius':>7}" + "".join(f"{inc:>9}" for inc in PILOT_INCREMENTS))
    cycles = 2400
    for mu in range(0, 7):
        step = 2.0 ** -(mu + 1)
        row = f"{mu:>3} {step:>8.4f} {spectral_radius(step, cal.LOOP_DELAY_UPDATES):>7.3f}"
        for increment in PILOT_INCREMENTS:
            data = pilot_stream(cycles, increment, 512)
            result = cal.run_datapath(data, np.ones(cycles, bool), [0] * 8, [0] * 8, 5,
                                      increments=increment, mu=mu)
            row += f"{rms(result['residual'][-cycles // 4:]):>9.1f}"
        print(row)
    print("   step = 2^-(MU+1) per update; radius < 1 is stable without the image term of a real pilot")
    print()


# ============================================================================
# Convergence and images
# ============================================================================

def convergence_table():
    rng = np.random.default_rng(5)
    gain = rng.uniform(-0.005, 0.005, 8)
    skew = rng.uniform(-0.004, 0.004, 8)
    target_dg, target_dt = cal.relative_targets(gain, skew)

    print("2. Sweeps until |DT16 - target| <= 4 and |DG16 - target| <= 16 (gain +-0.5 %, skew +-0.004 sample)")
    print(f"{'NTAPS':>5} {'gain 1/2':>9} {'gain 1/4':>9} {'1/2, late':>10} {'1/4, late':>10}")
    for ntaps in (3, 5, 7):
        row = f"{ntaps:>5}"
        for latency in (0, 2):
            for shift in (1, 2):
                _, history = cal.run_calibration(ntaps, gain, skew, 60, registers={"LOOP_SHIFT": shift},
                                                 solve_latency_hops=latency)
                settled = sweeps_to_settle(history, target_dg, target_dt)
                row += f"{settled if settled else '-':>{9 if latency == 0 else 10}}"
        print(row)
    print("   late: new taps reach the filter two hops into the next sweep")
    print()

    print("3. Mismatch image in dBc before and after 30 sweeps at gain 1/4 (pilots 1.80 to 1.98 GHz)")
    print(f"{'NTAPS':>5} {'pilot before':>13} {'pilot after':>12} {'1 GHz before':>13} {'1 GHz after':>12}"
          f" {'band worst after':>17}")
    pilot = cal.ghz_to_omega(1.9)
    signal = cal.ghz_to_omega(1.0)
    for ntaps in (3, 5, 7):
        engine, _ = cal.run_calibration(ntaps, gain, skew, 30, registers={"LOOP_SHIFT": 2})
        identity = cal.tap_table([0] * 8, [0] * 8, ntaps)
        taps = engine.taps()
        worst = max(cal.image_dbc(cal.ghz_to_omega(f), taps, gain, skew, ntaps) for f in BAND_GHZ)
        print(f"{ntaps:>5} {cal.image_dbc(pilot, identity, gain, skew, ntaps):>13.1f}"
              f" {cal.image_dbc(pilot, taps, gain, skew, ntaps):>12.1f}"
              f" {cal.image_dbc(signal, identity, gain, skew, ntaps):>13.1f}"
              f" {cal.image_dbc(signal, taps, gain, skew, ntaps):>12.1f} {worst:>17.1f}")
    print("   band: 0.05 to 1.55 GHz at 4 GS/s")


def main():
    lms_table()
    convergence_table()


if __name__ == "__main__":
    main()
