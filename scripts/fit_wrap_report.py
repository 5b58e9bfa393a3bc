#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_wrap_report.py  DT reads of the vector case solve_wrap, fit by fit
# ----------------------------------------------------------------------------

"""DT reads that the case solve_wrap gives under four fits.

The case's angle error a_1 lies just under half a turn and the add-back
carries u_1 over it (specification, section 3.6). The reads depend on
whether u wraps to 16 bits and on whether tau saturates to 16 bits (release
1.3) or to 24 bits (releases 1.0 to 1.2). The error table comes from the
reference model's bit-exact datapath and solve; the fit and update are
repeated here for each variant.

With --log, the DT reads that a vectors run reports in its failures of
solve_wrap ("register 3X reads YYYY") must all be there and equal those of
the variant given by --expect; any other outcome exits 1.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
MODEL = ROOT / "build" / "eco2" / "src" / "model"
VARIANTS = ("wrap,tau16", "wrap,tau24", "nowrap,tau16", "nowrap,tau24")
ADDR_DT = 0x38
READ = re.compile(r"BENCH FAIL .*case solve_wrap: register ([0-9a-f]{2}) reads ([0-9a-f]{4})")


def reads(cal, gen_cases):
    """DT16 after the case's solve, for each variant, as 16-bit words."""
    rng = np.random.default_rng(1000 + list(gen_cases.CASE_BUILDERS).index("solve_wrap"))
    case = gen_cases.solve_wrap(rng)
    registers = dict(case["ring"])
    pad = 2 * gen_cases.FLUSH_CYCLES
    data = np.concatenate((np.zeros((gen_cases.START_WORD, cal.LANES), np.int64), case["data"],
                           np.zeros((pad, cal.LANES), np.int64)))
    valid = np.concatenate((np.zeros(gen_cases.START_WORD, bool), case["valid"], np.zeros(pad, bool)))
    increment = cal.REGISTERS["HOP_BASE"][1]
    result = cal.run_datapath(data, valid, case["dg_set"], case["dt_set"], 3, increments=increment,
                              sub_en=False, mu=registers["MU"])

    engine = cal.Engine(3)
    for name, value in registers.items():
        engine.write(name, value)
    engine.write("CTRL", case["ctrl"])
    engine.load_manual(case["dg_set"], case["dt_set"])
    engine.start()
    for edges in cal.hop_windows(valid, registers["SETTLE"], registers["WINDOW"], registers["HOP_COUNT"]):
        engine.add_window(*cal.window_sums(result["estimates"], edges))
    if engine.sweeps != 1:
        raise SystemExit("fit_wrap_report: the case's sweep did not end in the model")

    hops = registers["HOP_COUNT"]
    gain = engine.error_table[:hops, :, 0]
    angle = engine.error_table[:hops, :, 1]
    dg0 = [cal.wrap(int(v), 16) << 8 for v in case["dg_set"]]
    dt0 = [cal.wrap(int(v), 16) << 8 for v in case["dt_set"]]
    increments = np.full(hops, increment, dtype=np.int64)
    applied = (cal.pilot_response(increments, 3)[:, None] * np.array([v >> 8 for v in dt0])[None, :]) >> 16
    gbar = [int(v) for v in cal.div_trunc(gain.sum(axis=0), hops)]
    denominator = int((increments * increments).sum())

    out = {"a_1": [int(v) for v in angle[:, 1]], "add-back_1": [int(v) for v in applied[:, 1]]}
    for variant in VARIANTS:
        wrapped, limit = variant.split(",")
        u = angle + applied
        if wrapped == "wrap":
            u = cal.wrap(u, 16)
        numerator = [int(v) << 16 for v in (increments[:, None] * u).sum(axis=0)]
        tau = [cal.saturate(int(cal.div_trunc(v, denominator)), 16 if limit == "tau16" else 24)
               for v in numerator]
        _, dt = cal.update(dg0, dt0, gbar, tau, registers["LOOP_SHIFT"])
        out[variant] = {"tau_1": tau[1], "dt": [(v >> 8) & 0xFFFF for v in dt]}
    return out


def check_log(path, expected):
    found = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = READ.search(line)
        if match:
            found[int(match.group(1), 16)] = int(match.group(2), 16)
    wanted = {ADDR_DT + p: value for p, value in enumerate(expected)}
    if set(found) != set(wanted):
        print(f"{path}: DT reads of solve_wrap for registers {sorted(f'{a:02x}' for a in found)}, "
              f"all of {sorted(f'{a:02x}' for a in wanted)} expected")
        return 1
    wrong = [f"{a:02x} reads {found[a]:04x}, {wanted[a]:04x} expected" for a in sorted(wanted) if found[a] != wanted[a]]
    if wrong:
        print(f"{path}: " + "; ".join(wrong))
        return 1
    print(f"{path}: the eight DT reads of solve_wrap equal the expected variant")
    return 0


def main():
    parser = argparse.ArgumentParser(description="DT reads of solve_wrap under four fits.")
    parser.add_argument("--model", type=Path, default=MODEL, help="folder of calmodel.py (default: ECO 2's copy)")
    parser.add_argument("--log", type=Path, help="vectors run log whose failed DT reads are compared")
    parser.add_argument("--expect", choices=VARIANTS, help="variant that the log's reads must equal")
    args = parser.parse_args()
    if bool(args.log) != bool(args.expect):
        parser.error("--log and --expect go together")

    sys.path.insert(0, str(args.model))
    import calmodel as cal
    import gen_cases

    out = reads(cal, gen_cases)
    print(f"solve_wrap: a_1 {out['a_1']}, add-back_1 {out['add-back_1']}")
    for variant in VARIANTS:
        words = " ".join(f"{v:04x}" for v in out[variant]["dt"])
        print(f"{variant:<13} tau_1 {out[variant]['tau_1']:>7}  DT0..7 {words}")
    if args.log:
        return check_log(args.log, out[args.expect]["dt"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
