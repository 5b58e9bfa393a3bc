#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import DEFAULT_MODELS, cell_models  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan_shift FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------ Trace ---
def trace_chain(netlist, loads, index, outputs):
    """Walks scan_in[index] to scan_out[index] through SI pins and buffers.

    Returns the flops in order as (name, edge) and the inversion of the path.
    """
    net = f"scan_in[{index}]"
    goal = f"scan_out[{index}]"
    inverted = 0
    stages = []
    seen = set()
    while True:
        # Follow buffers and inverters until a scan input or the output port
        frontier = [(net, inverted)]
        reached = []
        while frontier:
            current, parity = frontier.pop()
            if current == goal:
                reached.append(("port", None, parity))
            for alias, source in netlist.aliases:
                if source == current:
                    frontier.append((alias, parity))
            for cell, pin in loads.get(current, []):
                master, pins = netlist.cells[cell]
                if BUFFER.match(master) and pin == "A":
                    frontier.append((pins.get("Y"), parity))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((pins.get("Y"), parity ^ 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    reached.append(("flop", cell, parity))
        if not reached:
            raise NetlistError(f"chain {index} is cut after {len(stages)} flops at net {net}")
        if len(reached) > 1:
            names = ", ".join(str(item[1] or goal) for item in reached[:4])
            raise NetlistError(f"chain {index} forks after {len(stages)} flops: {names}")
        kind, cell, inverted = reached[0]
        if kind == "port":
            return stages, inverted
        if cell in seen:
            raise NetlistError(f"chain {index} loops at {cell}")
        seen.add(cell)
        master, pins = netlist.cells[cell]
        if outputs.get(cell):
            raise NetlistError(f"{cell} lies on two chains")
        outputs[cell] = index
        stages.append((cell, SCAN_FLOP.match(master).group(1)))
        net = pins.get("QN")
        if net is None:
            raise NetlistError(f"chain {index}: {cell} has no QN net")
        inverted ^= 1


def shift_latency(stages, drive_phase=0.25, sample_phase=0.75):
    """tst_clk cycles from a bit on scan_in to the same bit on scan_out.

    Inputs change at drive_phase of a cycle and outputs are sampled at
    sample_phase. A falling-edge flop (SDFL) captures half a cycle after a
    rising one, so chains that mix edges take fewer cycles than flops.
    """
    time = drive_phase
    for _, edge in stages:
        phase = 0.0 if edge == "H" else 0.5
        cycles = int(time - phase) + 1 if time >= phase else 0
        time = cycles + phase
    cycle = int(time - sample_phase)
    if cycle + sample_phase < time:
        cycle += 1
    return cycle


# -------------------------------------------------------------- Simulate ---
def run_simulation(args, chains):
    """Shifts through every chain in the simulator named by SIM_RUN."""
    simulator = os.environ.get("SIM_RUN", "").split()
    if not simulator:
        fail("SIM_RUN is not set")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    try:
        models = cell_models(args.cell_models, os.path.join(build, "cells"))
    except OSError as error:
        fail(f"cell models: {error}")
    models += [os.path.abspath(extra) for extra in args.model]
    cycles = max(latency for _, latency, _ in chains) + 64

    files = os.path.join(build, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([os.path.abspath(args.netlist)] + models
                               + [os.path.abspath(args.harness)]) + "\n")
    run_log = os.path.join(build, "run.log")
    flags = os.environ.get("SIM_NETLIST_FLAGS", "").split()
    command = simulator + flags + ["-f", files, "--top", "scan_shift_tb", "--seed", str(args.seed),
                                   f"-GTOP_CYCLES={cycles}"]
    with open(run_log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"simulation exited with {status}, see {run_log}")
    shifted = {}
    with open(run_log) as handle:
        for line in handle:
            match = re.match(r"SHIFT (\d+) ([0-9a-fA-F]+) ([01xzXZ]+)", line)
            if match:
                shifted[int(match.group(1))] = (int(match.group(2), 16), match.group(3))
    if len(shifted) != cycles:
        fail(f"simulation gave {len(shifted)} of {cycles} cycles, see {run_log}")
    return shifted, cycles


# ------------------------------------------------------------------- Main ---
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="alkalurops_cal")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--harness", default="tb/scan_shift_tb.sv")
    parser.add_argument("--cell-models", default=DEFAULT_MODELS)
    parser.add_argument("--model", action="append", default=[],
                        help="more simulation models, such as the memories")
    parser.add_argument("--build", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        loads = netlist.loads()
        owner = {}
        chains = []
        for index in range(args.chains):
            stages, inverted = trace_chain(netlist, loads, index, owner)
            chains.append((len(stages), shift_latency(stages), inverted))
    except (OSError, NetlistError) as error:
        fail(str(error))

    flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    traced = sum(length for length, _, _ in chains)
    for index, (length, latency, inverted) in enumerate(chains):
        print(f"chain {index}: {length} flops, {latency} shift cycles, "
              f"{'inverting' if inverted else 'non-inverting'}")
    if traced != flops:
        fail(f"chains hold {traced} of {flops} scan flops")
    if args.trace_only:
        print(f"scan_chains {args.chains} flops {traced} traced PASS")
        return

    shifted, cycles = run_simulation(args, chains)

    # Compare each chain against its own input delayed by its latency
    errors = []
    for index, (length, latency, inverted) in enumerate(chains):
        wrong = 0
        first = None
        for cycle in range(latency, cycles):
            sent = (shifted[cycle - latency][0] >> index) & 1
            word = shifted[cycle][1]
            got = word[len(word) - 1 - index] if index < len(word) else "x"
            if got not in "01" or int(got) != sent ^ inverted:
                wrong += 1
                first = cycle if first is None else first
        if wrong:
            errors.append(f"chain {index} wrong in {wrong} of {cycles - latency} cycles from cycle {first}")
    for error in errors:
        print(error)
    result = "FAIL" if errors else "PASS"
    print(f"scan_chains {args.chains} flops {traced} broken {len(errors)} limit 0 {result}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
