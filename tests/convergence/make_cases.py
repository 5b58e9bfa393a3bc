#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py  Case lists of the convergence study
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
NYQUIST_INCREMENT = 28672
DRAWS = list(range(16))


def sweeps_needed(loop_shift):
    return 16 + 4 * (1 << loop_shift)


def clearance(mu):
    return 1 << (11 - mu)


def short_bound(mu):
    return 1 << (mu + 4)


def long_bound(mu):
    return 1 << (mu + 6)


class CaseList:
    def __init__(self, title):
        self.title = title
        self.cases = []

    def add(self, name, mu, shift, size, base, step, hops, steps, expect=None, draws=DRAWS, sweeps=None,
            windows=(), amplitude=1200, **extra):
        arguments = dict(mu=mu, loop_shift=shift, settle=size, window=size, hop_count=hops, hop_base=base,
                         hop_step=step, amplitude=amplitude, hop_jump=int(steps),
                         sweeps=sweeps or sweeps_needed(shift))
        arguments.update(extra)
        case = dict(name=name, expect=expect, draws=list(draws), arguments=arguments)
        if windows:
            case["windows"] = [list(window) for window in windows]
        self.cases.append(case)

    def text(self):
        # One case a line, so that a change shows as one line of a diff
        lines = [json.dumps(case) for case in self.cases]
        return ("{\n"
                '"generator": "python3 tests/convergence/make_cases.py",\n'
                f'"title": {json.dumps(self.title)},\n'
                '"cases": [\n' + ",\n".join(lines) + "\n]\n}\n")


# ============================================================================
# The plan 27717 + 1055 h
# ============================================================================

# Its hop 1 (28772) lies 100 increments from 28672, so every case here is
# outside the hop rule. Only the short-window cases are expected to miss.
def spread_cases():
    cases = CaseList("MU 3, five hops 27717 + 1055 h, 48 sweeps unless named")
    for size in (130, 256, 512):
        for shift in (1, 2, 3):
            expect = "miss" if size == 130 and shift == 1 else None
            cases.add(f"spread_{size}_shift{shift}", 3, shift, size, 27717, 1055, 5, False, expect=expect,
                      sweeps=48, windows=[(25, 32)])
    cases.add("spread_130_shift3_steps", 3, 3, 130, 27717, 1055, 5, True, expect="miss", sweeps=48)
    cases.add("spread_130_shift3_delay5", 3, 3, 130, 27717, 1055, 5, False, sweeps=48, pilot_delay=5)

    # Draws 0 and 5 over 32 sweeps, against the bit-exact model
    for shift in (1, 3):
        for steps in (False, True):
            suffix = "steps" if steps else "no_steps"
            cases.add(f"spread_130_shift{shift}_{suffix}_32", 3, shift, 130, 27717, 1055, 5, steps, draws=[0, 5],
                      sweeps=32)
    return cases


# ============================================================================
# Hops at the clearance, SETTLE = WINDOW at the bound
# ============================================================================

# Five hops spaced 2 d, the two nearest exactly d = 2^(11-MU) below and above
# 28672
def clearance_plan(mu, distance=None):
    distance = distance or clearance(mu)
    return NYQUIST_INCREMENT - 5 * distance, 2 * distance


def clearance_cases():
    cases = CaseList("five hops at 2^(11-MU) increments from 28672")
    for mu in range(3, 9):
        base, step = clearance_plan(mu)
        cases.add(f"clearance_mu{mu}_shift1_long", mu, 1, long_bound(mu), base, step, 5, True, expect="within")
        if mu <= 6:
            # Below the bound of LOOP_SHIFT 1, no verdict
            for steps in (True, False):
                cases.add(f"clearance_mu{mu}_shift1_short_{'steps' if steps else 'no_steps'}", mu, 1,
                          short_bound(mu), base, step, 5, steps)
        for shift in (2, 3, 8):
            for steps in (True, False):
                if mu >= 7 and (shift == 8 or (shift == 2 and not steps)):
                    continue
                cases.add(f"clearance_mu{mu}_shift{shift}_{'steps' if steps else 'no_steps'}", mu, shift,
                          short_bound(mu), base, step, 5, steps, expect="within")
    return cases


# ============================================================================
# Band edges, short plans, small pilot, hops nearer 28672, large MU
# ============================================================================

def edge_cases():
    cases = CaseList("MU 3 unless named, phase steps at every change of hop")
    for shift in (1, 2, 3):
        expect = "miss" if shift == 1 else "within"
        cases.add(f"bottom_one_hop_shift{shift}", 3, shift, 128, 26214, 0, 1, True, expect=expect)
        cases.add(f"bottom_two_hops_shift{shift}", 3, shift, 128, 26214, 400, 2, True,
                  expect=None if shift == 1 else "within")
        cases.add(f"bottom_one_hop_mu4_shift{shift}", 4, shift, 256, 26214, 0, 1, True,
                  expect=None if shift == 1 else "within")
    cases.add("bottom_one_hop_shift1_long", 3, 1, 512, 26214, 0, 1, True, expect="within")
    cases.add("bottom_two_hops_shift1_long", 3, 1, 512, 26214, 400, 2, True, expect="within")
    cases.add("bottom_one_hop_mu4_shift1_long", 4, 1, 1024, 26214, 0, 1, True, expect="within")
    for shift in (1, 2, 3):
        cases.add(f"top_one_hop_shift{shift}", 3, shift, 128, 32604, 0, 1, True,
                  expect="miss" if shift == 1 else "within")
    cases.add("top_one_hop_shift1_long", 3, 1, 512, 32604, 0, 1, True, expect="within")

    # At LOOP_SHIFT 1 these run below its bound, with no verdict
    base, step = clearance_plan(3)
    for shift in (1, 3):
        expect = None if shift == 1 else "within"
        cases.add(f"below_shift{shift}", 3, shift, 128, 26416, 500, 5, True, expect=expect)
        cases.add(f"above_shift{shift}", 3, shift, 128, 28928, 700, 5, True, expect=expect)
        cases.add(f"top_five_hops_shift{shift}", 3, shift, 128, 30204, 600, 5, True, expect=expect)
        cases.add(f"pilot256_shift{shift}", 3, shift, 128, base, step, 5, True, expect=expect, amplitude=256)

    # Half and a quarter of the clearance
    for mu in range(3, 9):
        base, step = clearance_plan(mu, clearance(mu) // 2)
        for shift in ((1, 2, 3) if mu == 3 else (1, 3) if mu <= 6 else (3,)):
            cases.add(f"half_mu{mu}_shift{shift}", mu, shift, short_bound(mu), base, step, 5, True,
                      expect="miss" if mu == 3 else None)
    base, step = clearance_plan(3, clearance(3) // 4)
    for shift in (2, 3):
        cases.add(f"quarter_shift{shift}", 3, shift, 128, base, step, 5, True, expect="miss")

    # MU 11 needs more than the testbench's 200,000 cycles per sweep
    for mu in (9, 10, 11):
        base, step = clearance_plan(mu)
        cases.add(f"clearance_mu{mu}_shift3_steps", mu, 3, short_bound(mu), base, step, 5, True,
                  expect="error" if mu == 11 else None, draws=range(4))
    return cases


LISTS = {"spread.json": spread_cases, "clearance.json": clearance_cases, "edges.json": edge_cases}


def main():
    parser = argparse.ArgumentParser(description="Write the case lists of the convergence study")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--dir", type=Path, default=HERE)
    arguments = parser.parse_args()

    stale = []
    for name, build in LISTS.items():
        path = arguments.dir / name
        text = build().text()
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
            print(f"make_cases: {name} written, {len(build().cases)} cases")
    # The study runs every list in the folder, so a list without a generator is stale too
    if arguments.check:
        stale += sorted(path.name for path in arguments.dir.glob("*.json") if path.name not in LISTS)
    if stale:
        sys.exit(f"make_cases: {', '.join(stale)} are not as the generator writes them; run python3 tests/convergence/make_cases.py")
    if arguments.check:
        print(f"make_cases: {len(LISTS)} case lists up to date")


if __name__ == "__main__":
    main()
