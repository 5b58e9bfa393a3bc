#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_solve_timing.py  Expected solves of the solve timing tests
# ----------------------------------------------------------------------------

"""Constants of the testbench's solve timing tests.

The reference model solves a sweep at the moment it ends, and the tests write
registers while a solve runs. Each expected value is therefore the model's
solve, fit and update with the plan, loop gain and integrators that the solve
must use. Zero input leaves every accumulator word at 0, so those fits see the
add-back alone.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
MODEL = ROOT / "build" / "eco2" / "src" / "model"
PACKAGE = ROOT / "build" / "eco2" / "src" / "rtl" / "cal_pkg.sv"
TESTBENCH = ROOT / "build" / "eco2" / "src" / "tb" / "alkalurops_cal_tb.sv"

# ============================================================================
# Cases
# ============================================================================

# Stimulus of each case as the testbench applies it
PLAN = {"dt_set": [-16051, 11290, -2798, -17184, -7008, -6349, 14781, -2765],
        "loop_shift": 4, "settle": 10, "window": 10, "hops": 9, "base": 27986, "step": 97,
        "new_base": 26318, "new_step": 528}
COUNT = {"dt_set": [-9324, 2194, 2713, -9607, -11684, -10966, -4002, -15807],
         "loop_shift": 1, "settle": 20, "window": 20, "hops": 8, "base": 29491, "step": 47, "new_hops": 3}
TAU_PILOT = {"amplitude": 1000.0, "skew": [0.0, 0.699, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0],
             "settle": 300, "window": 300, "loop_shift": 2, "hops": 4, "base": 27000, "step": 1200}
TAU_ZERO = {"dt_set": [1800, 30000, -4100, 700, 5200, -2600, -25000, 3300],
            "loop_shift": 2, "settle": 10, "window": 10, "hops": 4, "base": 9000, "step": 500}
GAIN = {"dt_set": [24000, -28000, 16000, -9000, 30000, -21000, 6000, -18000],
        "loop_shift": 3, "settle": 20, "window": 20, "hops": 2, "base": 27000, "step": 2000,
        "check_shifts": [3, 4, 4, 3]}
STOP = {"dt_set": [7383, -4120, 6118, -287, 1315, -7110, 3026, 7637],
        "loop_shift": 2, "settle": 10, "window": 10, "hops": 9, "base": 27986, "step": 97,
        "new_dt_set": [-6073, 5138, -2970, 6788, 4587, -32768, -2028, -32768],
        "new_loop_shift": 4, "new_hops": 12}


# ============================================================================
# Model steps
# ============================================================================

def plan(base, step, hops):
    return [(base + h * step) & 0xFFFF for h in range(hops)]


def zero_solve(cal, ntaps, dt, increments, loop_shift, saturate=True):
    """One solve of zero-input sums and its update; returns (dt, tau)."""
    zero = np.zeros((len(increments), cal.PHASES), dtype=np.int64)
    gain, angle = cal.solve(zero, zero)
    gbar, tau = fit(cal, ntaps, gain, angle, increments, dt, saturate)
    _, dt = cal.update([0] * cal.PHASES, dt, gbar, tau, loop_shift)
    return dt, tau


def fit(cal, ntaps, gain, angle, increments, dt, saturate):
    """The model's fit, or with saturate False the fit with tau kept to 24 bits."""
    dt16 = [value >> 8 for value in dt]
    gbar, tau = cal.fit(gain, angle, increments, dt16, ntaps)
    if saturate:
        return gbar, tau
    applied = (cal.pilot_response(increments, ntaps)[:, None] * np.asarray(dt16, dtype=np.int64)[None, :]) >> 16
    measured = cal.wrap(np.asarray(angle, dtype=np.int64) + applied, 16)
    increments = np.asarray(increments, dtype=np.int64)
    numerator = [int(v) << 16 for v in (increments[:, None] * measured).sum(axis=0)]
    denominator = int((increments * increments).sum())
    tau = [cal.saturate(int(cal.div_trunc(v, denominator)), 24) for v in numerator]
    return gbar, np.array(tau, dtype=np.int64)


def loaded(values):
    return [int(v) << 8 for v in values]


def to16(values):
    return [int(v) >> 8 for v in values]


# ============================================================================
# Expected values
# ============================================================================

def plan_case(cal, ntaps):
    case = PLAN
    first = plan(case["base"], case["step"], case["hops"])
    dt, _ = zero_solve(cal, ntaps, loaded(case["dt_set"]), first, case["loop_shift"])
    held, _ = zero_solve(cal, ntaps, dt, first, case["loop_shift"])
    live, _ = zero_solve(cal, ntaps, dt, plan(case["new_base"], case["new_step"], case["hops"]), case["loop_shift"])
    return {"PLAN_DT2": to16(held)}, {"plan held: second solve with the plan written during it": to16(live)}


def count_case(cal, ntaps):
    case = COUNT
    measured = plan(case["base"], case["step"], case["hops"])
    short = plan(case["base"], case["step"], case["new_hops"])
    dt, _ = zero_solve(cal, ntaps, loaded(case["dt_set"]), measured, case["loop_shift"])
    second, _ = zero_solve(cal, ntaps, dt, measured, case["loop_shift"])
    third, _ = zero_solve(cal, ntaps, second, short, case["loop_shift"])
    wrong, _ = zero_solve(cal, ntaps, dt, short, case["loop_shift"])
    return ({"COUNT_DT2": to16(second), "COUNT_DT3": to16(third)},
            {"count held: second solve with the count written while it waited": to16(wrong)})


def tau_cases(cal, ntaps):
    # Pilot: settled window sums of the sampled pilot, identity taps
    case = TAU_PILOT
    increments = plan(case["base"], case["step"], case["hops"])
    taps = cal.tap_table([0] * cal.PHASES, [0] * cal.PHASES, ntaps)
    adds = cal.window_adds(case["window"])
    sums_i, sums_q = [], []
    for h, increment in enumerate(increments):
        sum_i, sum_q = cal.pilot_window_sums(increment, taps, [0.0] * cal.PHASES, case["skew"], ntaps,
                                             case["amplitude"], 0.5 + h, adds, 0.0, None)
        sums_i.append(sum_i)
        sums_q.append(sum_q)
    gain, angle = cal.solve(np.array(sums_i), np.array(sums_q))
    expected = {}
    report = {}
    for saturate in (True, False):
        gbar, tau = fit(cal, ntaps, gain, angle, increments, [0] * cal.PHASES, saturate)
        _, dt = cal.update([0] * cal.PHASES, [0] * cal.PHASES, gbar, tau, case["loop_shift"])
        if saturate:
            expected["TAU_PILOT_DT1"] = to16(dt)
            report["tau, pilot: tau"] = [int(v) for v in tau]
        else:
            report["tau, pilot: tau kept to 24 bits"] = [int(v) for v in tau]
            report["tau, pilot: DT after an update with the 24-bit tau"] = to16(dt)

    # Zero input: the add-back alone drives tau past 16 bits
    case = TAU_ZERO
    increments = plan(case["base"], case["step"], case["hops"])
    dt, tau = zero_solve(cal, ntaps, loaded(case["dt_set"]), increments, case["loop_shift"])
    wide, wide_tau = zero_solve(cal, ntaps, loaded(case["dt_set"]), increments, case["loop_shift"], False)
    expected["TAU_ZERO_DT1"] = to16(dt)
    report["tau, zero input: tau"] = [int(v) for v in tau]
    report["tau, zero input: tau kept to 24 bits"] = [int(v) for v in wide_tau]
    report["tau, zero input: DT after an update with the 24-bit tau"] = to16(wide)
    return expected, report


def gain_case(cal, ntaps):
    case = GAIN
    increments = plan(case["base"], case["step"], case["hops"])
    dt = loaded(case["dt_set"])
    chain = []
    for shift in case["check_shifts"]:
        dt, _ = zero_solve(cal, ntaps, dt, increments, shift)
        chain += to16(dt)
    response = [int(v) for v in cal.pilot_response(increments, ntaps)]
    return {"GAIN_RESPONSE": response, "GAIN_CHAIN": chain}, {}


def stop_case(cal, ntaps):
    case = STOP
    first = plan(case["base"], case["step"], case["hops"])
    dt = loaded(case["dt_set"])
    for _ in range(2):
        dt, _ = zero_solve(cal, ntaps, dt, first, case["loop_shift"])
    restart = plan(case["base"], case["step"], case["new_hops"])
    after, _ = zero_solve(cal, ntaps, loaded(case["new_dt_set"]), restart, case["new_loop_shift"])
    kept, _ = zero_solve(cal, ntaps, loaded(case["new_dt_set"]), first, case["new_loop_shift"])
    return ({"STOP_DT2": to16(dt), "STOP_DT_RESTART": to16(after)},
            {"stop: update of the interrupted solve on the reloaded integrators": to16(kept)})


# ============================================================================
# Output
# ============================================================================

def sv_list(values):
    return "'{" + ", ".join(str(v) if isinstance(v, float) else str(int(v)) for v in values) + "}"


def inputs(prefix, case):
    return {f"{prefix}_{key.upper()}": value for key, value in case.items()}


def block(cal, ntaps):
    constants = {}
    report = {}
    for cases, builder in (({"PLAN": PLAN}, plan_case), ({"COUNT": COUNT}, count_case),
                           ({"TAU_PILOT": TAU_PILOT, "TAU_ZERO": TAU_ZERO}, tau_cases),
                           ({"GAIN": GAIN}, gain_case), ({"STOP": STOP}, stop_case)):
        for prefix, case in cases.items():
            constants.update(inputs(prefix, case))
        values, notes = builder(cal, ntaps)
        constants.update(values)
        report.update(notes)
    lines = [f"  // Generated by python3 scripts/gen_solve_timing.py for NTAPS {ntaps}; run it again",
             "  // after a change to the model, NTAPS or the cases"]
    names = [name + (f" [{len(value)}]" if isinstance(value, list) else "") for name, value in constants.items()]
    width = max(len(name) for name in names)
    for name, value in zip(names, constants.values()):
        kind = "real" if any(isinstance(v, float) for v in (value if isinstance(value, list) else [value])) else "int "
        text = sv_list(value) if isinstance(value, list) else str(value)
        lines.append(f"  localparam {kind} {name:<{width}} = {text};")
    return "\n".join(lines) + "\n", report


def main():
    parser = argparse.ArgumentParser(description="Write the constants of the solve timing tests.")
    parser.add_argument("--model", type=Path, default=MODEL, help="folder of calmodel.py (default: ECO 2's copy)")
    parser.add_argument("--package", type=Path, default=PACKAGE, help="cal_pkg.sv that gives NTAPS")
    parser.add_argument("--check", type=Path, nargs="?", const=TESTBENCH,
                        help="check that a testbench holds the current block (default: ECO 2's copy)")
    parser.add_argument("--report", action="store_true",
                        help="also print what the solves give without the held plan, count, limit or stop")
    args = parser.parse_args()

    sys.path.insert(0, str(args.model))
    import calmodel as cal

    ntaps = cal.read_ntaps(args.package)
    cal.check_ntaps(ntaps)
    text, report = block(cal, ntaps)

    if args.check:
        if text not in args.check.read_text():
            print(f"{args.check} does not hold the current block; run python3 scripts/gen_solve_timing.py")
            return 1
        print(f"{args.check} holds the current block for NTAPS {ntaps}")
        return 0

    sys.stdout.write(text)
    if args.report:
        for name, values in report.items():
            print(f"# {name}: {' '.join(str(v) for v in values)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
