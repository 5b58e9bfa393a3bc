#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Reference model vectors for the testbench
# ----------------------------------------------------------------------------

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

import calmodel as cal

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "cal_pkg.sv"
CASES = ROOT / "tests" / "cases"
FLUSH_CYCLES = 8
START_WORD = 8192


# ============================================================================
# Stimulus
# ============================================================================

def gap_pattern(rng, cycles, lengths, gap_chance):
    valid = np.ones(cycles, bool)
    c = 0
    while c < cycles:
        if rng.random() < gap_chance:
            length = int(rng.choice(lengths))
            valid[c:c + length] = False
            c += length
        c += 1 + int(rng.integers(0, 12))
    return valid


def tone_words(cycles, cycles_per_turn, amplitude, phase):
    n = np.arange(cycles * cal.LANES)
    values = np.round(amplitude * np.cos(2 * np.pi * n / cycles_per_turn + phase))
    return np.clip(values, cal.SAMPLE_MIN, cal.SAMPLE_MAX).astype(np.int64).reshape(cycles, cal.LANES)


def fir_identity(rng):
    cycles = 2000
    data = rng.integers(cal.SAMPLE_MIN, cal.SAMPLE_MAX + 1, (cycles, cal.LANES))
    valid = np.ones(cycles, bool)
    return {"data": data, "valid": valid, "dg_set": [0] * 8, "dt_set": [0] * 8}


def fir_taps(rng):
    dg_set = [-20000, 12000, -3000, 517, 0, 32767, -32768, 7001]
    dt_set = [3001, -2500, 15000, -32768, 32767, 101, -7003, 0]

    blocks = [
        rng.integers(cal.SAMPLE_MIN, cal.SAMPLE_MAX + 1, (1200, cal.LANES)),
        tone_words(900, 13.7, 1900, 0.4),
        tone_words(600, 3.1, 1200, 1.1) + rng.integers(-300, 301, (600, cal.LANES)),
    ]
    data = np.clip(np.concatenate(blocks), cal.SAMPLE_MIN, cal.SAMPLE_MAX)
    cycles = len(data)
    valid = gap_pattern(rng, cycles, [1, 1, 1, 2, 3, 5, 7, 9, 40], 0.12)

    # Leading gap, an isolated word and a long gap
    valid[:3] = False
    valid[3] = True
    valid[4] = False
    valid[5:40] = True
    valid[40:41] = False
    valid[41] = True
    valid[42:45] = False
    valid[1500:1563] = False
    return {"data": data, "valid": valid, "dg_set": dg_set, "dt_set": dt_set}


def fir_sat(rng):
    dg_set = [-32768, -32768, -16384, -32768, 32767, -32768, -30000, -32768]
    dt_set = [32767, -32768, 32767, 20000, -32768, 32767, -32768, -20000]
    patterns = [
        np.full((150, cal.LANES), 2047),
        np.full((150, cal.LANES), -2048),
        np.tile([2047, -2048, 2047, -2048], (150, 1)),
        np.tile([-2048, -2048, 2047, 2047], (150, 1)),
        np.where(rng.random((400, cal.LANES)) < 0.5, 2047, -2048),
        rng.integers(cal.SAMPLE_MIN, cal.SAMPLE_MAX + 1, (400, cal.LANES)),
    ]
    data = np.concatenate(patterns)
    valid = gap_pattern(rng, len(data), [1, 3, 20], 0.05)
    valid[:2] = False
    return {"data": data, "valid": valid, "dg_set": dg_set, "dt_set": dt_set}


# One sweep of three hops at one increment, whose solve the bench reads back.
# HOP_BASE keeps its reset value and HOP_STEP is 0, so the tone generator
# phase follows from the cycle count since the converter reset alone.
SOLVE_HOPS = 3
SOLVE_SETTLE = 512
SOLVE_WINDOW = 64
SOLVE_REGISTERS = {"MU": 4, "LOOP_SHIFT": 1, "HOP_COUNT": SOLVE_HOPS, "SETTLE": SOLVE_SETTLE,
                   "WINDOW": SOLVE_WINDOW, "HOP_STEP": 0}


def solve_sweep(rng):
    gain = [0.020, -0.012, 0.008, -0.018, 0.014, -0.004, 0.000, -0.010]
    skew = [0.015, -0.010, 0.020, -0.005, 0.000, 0.012, -0.018, 0.008]
    common = [0.35, 2.45, 4.40]
    amplitude = [1200.0, 1500.0, 900.0]
    dg_set = [200, -150, 0, 90, -60, 30, -110, 0]
    dt_set = [120, -80, 40, 0, -30, 60, -90, -20]

    increment = cal.REGISTERS["HOP_BASE"][1]
    hop_words = SOLVE_SETTLE + SOLVE_WINDOW + 4 * cal.RMW_CYCLES
    cycles = SOLVE_HOPS * hop_words + 40
    sample = START_WORD * cal.LANES + np.arange(cycles * cal.LANES)
    phase = sample % cal.PHASES
    hop = np.minimum(np.arange(cycles * cal.LANES) // (hop_words * cal.LANES), SOLVE_HOPS - 1)
    angle = 2 * np.pi * (sample * increment + increment * np.take(skew, phase)) / 65536 + np.take(common, hop)
    values = np.take(amplitude, hop) * (1 + np.take(gain, phase)) * np.cos(angle)
    values = np.round(values) + rng.integers(-3, 4, values.shape)
    data = np.clip(values, cal.SAMPLE_MIN, cal.SAMPLE_MAX).astype(np.int64).reshape(cycles, cal.LANES)
    valid = np.ones(cycles, bool)
    ring = [(name, value) for name, value in SOLVE_REGISTERS.items()]
    return {"data": data, "valid": valid, "dg_set": dg_set, "dt_set": dt_set,
            "ring": ring, "ctrl": 1, "solve": True}


CASE_BUILDERS = {
    "fir_identity": fir_identity,
    "fir_taps": fir_taps,
    "fir_sat": fir_sat,
    "solve_sweep": solve_sweep,
}

ADDR_SWEEPS = 0x21
ADDR_HOP = 0x22
ADDR_DG = 0x30
ADDR_DT = 0x38
ADDR_EST_I = 0x40
ADDR_EST_Q = 0x48


# ============================================================================
# Files
# ============================================================================

def expected_solve(case, full_valid, estimates, ntaps):
    """DG and DT after the sweep that the case streams, from the window sums."""
    registers = dict(case["ring"])
    engine = cal.Engine(ntaps)
    for name, value in registers.items():
        engine.write(name, value)
    engine.write("CTRL", case["ctrl"])
    engine.load_manual(case["dg_set"], case["dt_set"])
    engine.start()
    hops = cal.hop_windows(full_valid, registers["SETTLE"], registers["WINDOW"], registers["HOP_COUNT"])
    if len(hops) != registers["HOP_COUNT"]:
        raise ValueError(f"the stream ends after {len(hops)} hops")
    if hops[-1][-1] + 4 * (cal.RMW_CYCLES + 2) > len(full_valid):
        raise ValueError("the stream ends before the last hop is written")
    for edges in hops:
        sum_i, sum_q = cal.window_sums(estimates, edges)
        engine.add_window(sum_i, sum_q)
    if engine.sweeps != 1:
        raise ValueError("the sweep did not end")
    return engine


def write_case(folder, name, case, ntaps, rng):
    data = np.asarray(case["data"], dtype=np.int64)
    valid = np.asarray(case["valid"], dtype=bool)
    dg_set = case["dg_set"]
    dt_set = case["dt_set"]
    ctrl = case.get("ctrl", 0)

    # Invalid cycles carry random data, which the input register must ignore
    data = np.where(valid[:, None], data, rng.integers(cal.SAMPLE_MIN, cal.SAMPLE_MAX + 1, data.shape))
    data = np.concatenate((data, rng.integers(cal.SAMPLE_MIN, cal.SAMPLE_MAX + 1, (FLUSH_CYCLES, cal.LANES))))
    valid = np.concatenate((valid, np.zeros(FLUSH_CYCLES, bool)))

    # Cycle 0 of the model is the first word after the converter reset
    tail = 2 * FLUSH_CYCLES
    full_data = np.concatenate((np.zeros((START_WORD, cal.LANES), np.int64), data, np.zeros((tail, cal.LANES), np.int64)))
    full_valid = np.concatenate((np.zeros(START_WORD, bool), valid, np.zeros(tail, bool)))
    registers = cal.register_resets()
    registers.update(dict(case.get("ring", [])))
    result = cal.run_datapath(full_data, full_valid, dg_set, dt_set, ntaps,
                              increments=registers["HOP_BASE"], sub_en=bool(ctrl & 2), mu=registers["MU"])
    stream = slice(START_WORD, START_WORD + len(valid))
    output = result["chz_data"][stream]

    ring = [f"{cal.REGISTERS[item][0]:02x}{value & 0xFFFF:04x}" for item, value in case.get("ring", [])]
    ring += [f"{cal.ADDR_DG_SET + p:02x}{dg_set[p] & 0xFFFF:04x}" for p in range(cal.PHASES)]
    ring += [f"{cal.ADDR_DT_SET + p:02x}{dt_set[p] & 0xFFFF:04x}" for p in range(cal.PHASES)]
    ring.append(f"{cal.REGISTERS['CTRL'][0]:02x}{ctrl:04x}")
    stream_lines = [f"{(int(v) << 48) | cal.pack_word(words):013x}" for words, v in zip(data, valid)]
    expected = [f"{cal.pack_word(words):012x}" for words in output[valid]]

    final = result["estimates"][-1] >> 8
    reads = []
    if case.get("solve"):
        engine = expected_solve(case, full_valid, result["estimates"], ntaps)
        reads.append((ADDR_SWEEPS, engine.sweeps))
        reads += [(ADDR_DG + p, value) for p, value in enumerate(engine.dg16())]
        reads += [(ADDR_DT + p, value) for p, value in enumerate(engine.dt16())]
    else:
        reads.append((ADDR_SWEEPS, 0))
    reads.append((ADDR_HOP, 0))
    reads += [(ADDR_EST_I + p, int(final[p, 0])) for p in range(cal.PHASES)]
    reads += [(ADDR_EST_Q + p, int(final[p, 1])) for p in range(cal.PHASES)]
    reads = [f"{addr:02x}{value & 0xFFFF:04x}" for addr, value in reads]

    (folder / f"{name}.ring.hex").write_text("\n".join(ring) + "\n")
    (folder / f"{name}.in.hex").write_text("\n".join(stream_lines) + "\n")
    (folder / f"{name}.out.hex").write_text("\n".join(expected) + "\n")
    (folder / f"{name}.reg.hex").write_text("\n".join(reads) + "\n")
    return len(ring), len(stream_lines), len(expected), len(reads)


def write_all(folder, ntaps):
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for index, (name, builder) in enumerate(CASE_BUILDERS.items()):
        rng = np.random.default_rng(1000 + index)
        rows.append((name,) + write_case(folder, name, builder(rng), ntaps, rng))

    lines = [
        "The files below are generated by python3 model/gen_cases.py (run from the repository root).",
        "Do not edit them; run the command again after any change to NTAPS or to the model.",
        "",
        f"NTAPS {ntaps}",
        "",
        f"{'file':<24}{'lines':>8}",
    ]
    for name, writes, cycles, words, reads in rows:
        lines.append(f"{name + '.ring.hex':<24}{writes:>8}")
        lines.append(f"{name + '.in.hex':<24}{cycles:>8}")
        lines.append(f"{name + '.out.hex':<24}{words:>8}")
        lines.append(f"{name + '.reg.hex':<24}{reads:>8}")
    lines += [
        "",
        "NAME.ring.hex holds the ring writes made before the stream, {addr, data}, in order.",
        "Line 0 of NAME.in.hex is the word presented " + str(START_WORD) + " cycles after the first word",
        "that the converter takes after its reset, so its phase-group bit is 0. Before it only",
        "zero words are valid, none in the 16 cycles before it and none after a write that sets",
        "CAL_EN. HOP_BASE keeps its reset value, so the tone generator phase follows from that",
        "cycle count.",
        "NAME.out.hex holds chz_data of every valid output word, in order.",
        "NAME.reg.hex holds ring reads, {addr, expected data}, made once the stream has ended",
        "and every clock gate has closed. SWEEPS counts from the start of the stream.",
    ]
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the correction filter vectors.")
    parser.add_argument("--ntaps", type=int, help="taps per phase (default: NTAPS in rtl/cal_pkg.sv)")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files in the output folder")
    args = parser.parse_args()

    ntaps = args.ntaps or cal.read_ntaps(PACKAGE)
    cal.check_ntaps(ntaps)

    if not args.check:
        write_all(args.out, ntaps)
        print(f"wrote {args.out} for NTAPS {ntaps}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        write_all(fresh, ntaps)
        names = sorted(path.name for path in fresh.iterdir())
        _, mismatch, missing = filecmp.cmpfiles(fresh, args.out, names, shallow=False)
        stale = mismatch + missing
        if stale:
            print(f"stale for NTAPS {ntaps}: {' '.join(stale)}; run python3 model/gen_cases.py")
            return 1
    print(f"{args.out} is current for NTAPS {ntaps}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
