#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# convergence_runs.py  Convergence testbench over lists of cases
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 128
MAX_JOBS = 4

RESULT = re.compile(r"^RESULT .*worst DG (\d+) DT (\d+) LSB over sweeps (\d+) to (\d+), (within|outside)$")
SWEEP = re.compile(r"^SWEEP (\d+) cycle \d+ .* distance (\d+) (\d+)$")


# ============================================================================
# One calibration
# ============================================================================

def simulate(job):
    command, case, draw, log, reuse = job
    started = time.time()
    if not (reuse and log.exists() and "\nRESULT " in log.read_text()):
        plus = [f"+{key}={value}" for key, value in case["arguments"].items()] + [f"+seed={draw}"]
        with open(log, "w") as out:
            subprocess.run(command + plus, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    return read_log(case, log), time.time() - started


def read_log(case, log):
    """Worst distances per window of sweeps, or an error text."""
    sweeps = {}
    result = None
    others = []
    for line in log.read_text().splitlines():
        found = SWEEP.match(line)
        if found:
            sweeps[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
        found = RESULT.match(line)
        if found:
            result = tuple(int(found.group(i)) for i in range(1, 5))
        # The bench fails a draw outside the tolerance, which is a result here
        if "STUDY FAIL at" in line and "distance above" not in line:
            others.append(line.strip())
    if others:
        return {"error": others[0]}
    if result is None:
        return {"error": "no RESULT line"}

    worst_dg, worst_dt, first, last = result
    windows = [(first, last)] + [tuple(window) for window in case.get("windows", [])]
    figures = []
    for low, high in windows:
        seen = [sweeps[n] for n in range(low, high + 1) if n in sweeps]
        if len(seen) != high - low + 1:
            return {"error": f"sweeps {low} to {high} not all in the log"}
        figures.append((max(dg for dg, _ in seen), max(dt for _, dt in seen)))

    # The bench rounds the same distances, so a difference is a parse fault
    if figures[0] != (worst_dg, worst_dt):
        return {"error": f"RESULT {worst_dg}/{worst_dt} against sweep lines {figures[0][0]}/{figures[0][1]}"}
    return {"windows": windows, "figures": figures}


# ============================================================================
# One case over its draws
# ============================================================================

def summarize(case, outcomes):
    errors = [draw for draw, outcome in outcomes if "error" in outcome]
    good = [outcome for _, outcome in outcomes if "error" not in outcome]
    misses = [draw for draw, outcome in outcomes
              if "error" not in outcome and max(outcome["figures"][0]) > TOLERANCE]
    windows = good[0]["windows"] if good else []
    worst = [(max(o["figures"][i][0] for o in good), max(o["figures"][i][1] for o in good))
             for i in range(len(windows))]

    expect = case.get("expect")
    if expect == "error":
        verdict = "listed error" if len(errors) == len(outcomes) else "FAIL"
    elif errors:
        verdict = "FAIL"
    elif expect == "within":
        verdict = "ok" if not misses else "FAIL"
    elif expect == "miss":
        verdict = "ok" if misses else "FAIL"
    elif expect is None:
        verdict = "-"
    else:
        verdict = f"FAIL (expectation {expect!r})"
    return {
        "name": case["name"],
        "expect": expect or "-",
        "arguments": case["arguments"],
        "draws": len(outcomes),
        "windows": [list(window) for window in windows],
        "worst": [list(pair) for pair in worst],
        "misses": misses,
        "errors": {draw: outcome["error"] for draw, outcome in outcomes if "error" in outcome},
        "verdict": verdict,
    }


def row(summary):
    figures = "  ".join(f"{dg}/{dt} ({low}-{high})"
                        for (dg, dt), (low, high) in zip(summary["worst"], summary["windows"])) or "none"
    misses = f"{len(summary['misses'])}/{summary['draws']}"
    if summary["errors"]:
        misses += f", {len(summary['errors'])} errors"
    return f"{summary['name']:<36} {summary['expect']:<7} {misses:<14} {figures:<34} {summary['verdict']}"


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run the convergence testbench over lists of cases")
    parser.add_argument("lists", nargs="+", type=Path, help="case lists (JSON)")
    parser.add_argument("--filelist", required=True, help="file list of the testbench, relative to the repository")
    parser.add_argument("--out", required=True, type=Path, help="folder for logs and summaries")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulations at a time, at most {MAX_JOBS}")
    parser.add_argument("--reuse", action="store_true", help="keep every log that already has a RESULT line")
    arguments = parser.parse_args()

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        sys.exit("convergence_runs: SIM_RUN is not set (make exports it)")
    command = shlex.split(simulator) + ["-f", arguments.filelist, "--top", "convergence_tb", "--seed", "1"]
    jobs = max(1, min(arguments.jobs, MAX_JOBS))
    out = arguments.out if arguments.out.is_absolute() else ROOT / arguments.out
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    started = time.time()
    lists = []
    work = []
    for path in arguments.lists:
        document = json.loads(path.read_text())
        lists.append((path, document))
        for case in document["cases"]:
            for draw in case["draws"]:
                work.append((command, case, draw, logs / f"{case['name']}_d{draw}.log", arguments.reuse))
    names = [case["name"] for _, document in lists for case in document["cases"]]
    if len(set(names)) != len(names):
        sys.exit("convergence_runs: a case name appears twice")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(simulate, work))
    simulated = sum(seconds for _, seconds in results)

    outcomes = {}
    for (_, case, draw, _, _), (outcome, _) in zip(work, results):
        outcomes.setdefault(case["name"], []).append((draw, outcome))

    failed = 0
    listed = 0
    everything = {}
    for path, document in lists:
        summaries = [summarize(case, outcomes[case["name"]]) for case in document["cases"]]
        lines = [document["title"],
                 f"{'case':<36} {'expect':<7} {'misses':<14} {'worst DG/DT (sweeps)':<34} verdict"]
        lines += [row(summary) for summary in summaries]
        text = "\n".join(lines) + "\n"
        (out / f"{path.stem}.txt").write_text(text)
        print(text)
        failed += sum(summary["verdict"].startswith("FAIL") for summary in summaries)
        listed += sum(summary["verdict"] == "listed error" for summary in summaries)
        everything[path.stem] = summaries

    (out / "summary.json").write_text(json.dumps(everything, indent=1) + "\n")
    total = sum(len(document["cases"]) for _, document in lists)
    closing = (f"convergence study: {total} cases, {len(work)} calibrations, {listed} listed errors, {failed} failed;"
               f" {time.time() - started:.0f} s wall, {simulated:.0f} s simulated, {jobs} at a time")
    (out / "summary.txt").write_text(closing + "\n")
    print(closing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
