#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_pairs.py  Clock skew over every connected register pair
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

SCAN_PORTS = {"SI"}


def fail(message):
    print(f"clock_pairs error: {message}")
    sys.exit(1)


# ================================================================ Input ===
def read_tree(work):
    node_late = {}
    node_early = {}
    with open(work / "nodes.tsv") as handle:
        for line in handle:
            index, _name, late, early = line.rstrip("\n").split("\t")
            node_late[int(index)] = float(late)
            node_early[int(index)] = float(early)
    count = max(node_late) + 1 if node_late else 0
    credit = np.full(count, np.nan)
    for index, late in node_late.items():
        credit[index] = late - node_early[index]

    names, clocks, late, early, paths = [], [], [], [], []
    with open(work / "sinks.tsv") as handle:
        for number, line in enumerate(handle):
            index, name, clock, sink_late, sink_early, path = line.rstrip("\n").split("\t")
            if int(index) != number:
                fail(f"sink list out of order at {name}")
            names.append(name)
            clocks.append(clock)
            late.append(float(sink_late))
            early.append(float(sink_early))
            paths.append([int(node) for node in path.split()])
    if not names:
        fail("no register clock pins")
    depth = max(len(path) for path in paths)
    tree = np.full((len(paths), depth), -1, dtype=np.int64)
    for index, path in enumerate(paths):
        if not path:
            fail(f"no clock path to {names[index]}")
        tree[index, : len(path)] = path
    if np.isnan(credit[tree[tree >= 0]]).any():
        fail("a clock tree pin has no arrival")
    return names, clocks, np.array(late), np.array(early), tree, credit


def read_graph(work, sink_count):
    sources, targets = [], []
    launches = []
    checks = {"S": [], "H": []}
    pins = {}
    vertex_count = 0
    with open(work / "graph.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "E":
                sources.append(int(fields[1]))
                targets.append(int(fields[2]))
            elif kind == "L":
                launches.append((int(fields[1]), int(fields[2])))
            elif kind in checks:
                checks[kind].append((int(fields[1]), int(fields[2])))
            elif kind == "P":
                pins[int(fields[1])] = (fields[2], fields[3])
            elif kind == "V":
                vertex_count = int(fields[1])
            else:
                fail(f"unread graph line: {line.strip()}")
    if not vertex_count:
        fail("graph export is incomplete")
    for sink, _ in launches + checks["S"] + checks["H"]:
        if sink >= sink_count:
            fail(f"graph names sink {sink} of {sink_count}")
    return vertex_count, np.array(sources, dtype=np.int64), np.array(targets, dtype=np.int64), \
        launches, checks, pins


# ============================================================ Launch sets ===
# Every vertex carries the launch registers that reach it as a bit set,
# filled in topological order of the data edges
def launch_sets(vertex_count, sources, targets, launches):
    order = np.argsort(targets, kind="stable")
    sorted_sources = sources[order]
    starts = np.searchsorted(targets[order], np.arange(vertex_count + 1))
    indegree = np.diff(starts)

    out_order = np.argsort(sources, kind="stable")
    out_targets = targets[out_order]
    out_starts = np.searchsorted(sources[out_order], np.arange(vertex_count + 1))

    bits = [0] * vertex_count
    for sink, vertex in launches:
        bits[vertex] |= 1 << sink

    remaining = indegree.copy()
    ready = list(np.flatnonzero(remaining == 0))
    visited = 0
    while ready:
        vertex = ready.pop()
        visited += 1
        value = bits[vertex]
        for source in sorted_sources[starts[vertex]:starts[vertex + 1]]:
            value |= bits[source]
        bits[vertex] = value
        for target in out_targets[out_starts[vertex]:out_starts[vertex + 1]]:
            remaining[target] -= 1
            if remaining[target] == 0:
                ready.append(target)
    if visited != vertex_count:
        fail(f"{vertex_count - visited} vertices lie on a loop that the timer did not cut")
    return bits


# ================================================================= Pairs ===
def main():
    parser = argparse.ArgumentParser(description="Clock skew of every connected register pair")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    names, clocks, late, early, tree, credit = read_tree(args.work)
    sink_count = len(names)
    vertex_count, sources, targets, launches, checks, pins = read_graph(args.work, sink_count)
    bits = launch_sets(vertex_count, sources, targets, launches)

    clock_names = sorted(set(clocks))
    clock_index = np.array([clock_names.index(clock) for clock in clocks])
    nbytes = (sink_count + 7) // 8

    def members(value):
        packed = np.frombuffer(value.to_bytes(nbytes, "little"), dtype=np.uint8)
        return np.flatnonzero(np.unpackbits(packed, bitorder="little")[:sink_count])

    # Launch sets of each capture register, by check kind, and without the
    # scan inputs for the count of scan links
    reach = {"S": [0] * sink_count, "H": [0] * sink_count}
    functional = [0] * sink_count
    check_pins = {"S": {}, "H": {}}
    for kind, entries in checks.items():
        for sink, vertex in entries:
            reach[kind][sink] |= bits[vertex]
            check_pins[kind].setdefault(sink, []).append(vertex)
            if pins.get(vertex, ("", ""))[1] not in SCAN_PORTS:
                functional[sink] |= bits[vertex]

    counts = {}
    scan_only = {}
    worst = {}
    candidates = {}
    for capture in range(sink_count):
        connected = reach["S"][capture] | reach["H"][capture]
        if not connected:
            continue
        launch = members(connected)
        setup_mask = np.isin(launch, members(reach["S"][capture])) if reach["S"][capture] else \
            np.zeros(len(launch), dtype=bool)
        hold_mask = np.isin(launch, members(reach["H"][capture])) if reach["H"][capture] else \
            np.zeros(len(launch), dtype=bool)
        scan_mask = ~np.isin(launch, members(functional[capture])) if functional[capture] else \
            np.ones(len(launch), dtype=bool)

        # Last common clock pin: the longest shared prefix of the two paths.
        # Trees that share no pin earn no credit.
        path = tree[capture]
        same = (tree[launch] == path[None, :]) & (path[None, :] >= 0)
        shared = np.cumprod(same, axis=1).sum(axis=1)
        pair_credit = np.where(shared > 0, credit[path[np.maximum(shared - 1, 0)]], 0.0)

        setup = late[launch] - early[capture] - pair_credit
        hold = early[launch] - late[capture] + pair_credit
        setup = np.where(setup_mask, setup, np.nan)
        hold = np.where(hold_mask, hold, np.nan)
        magnitude = np.fmax(np.abs(setup), np.abs(hold))

        to_clock = clocks[capture]
        for from_index in np.unique(clock_index[launch]):
            key = (clock_names[from_index], to_clock)
            rows = np.flatnonzero(clock_index[launch] == from_index)
            counts[key] = counts.get(key, 0) + len(rows)
            scan_only[key] = scan_only.get(key, 0) + int(scan_mask[rows].sum())
            for check, values in (("setup", setup), ("hold", hold)):
                chosen = rows[~np.isnan(values[rows])]
                if not len(chosen):
                    continue
                best = chosen[np.argmax(np.abs(values[chosen]))]
                if key not in worst or abs(values[best]) > abs(worst[key][1]):
                    worst[key] = (check, float(values[best]), int(launch[best]), capture,
                                  float(pair_credit[best]))
            top = rows[np.argsort(-magnitude[rows], kind="stable")[: args.top]]
            for row in top:
                candidates.setdefault(key, []).append(
                    (float(magnitude[row]), int(launch[row]), capture, float(setup[row]),
                     float(hold[row]), float(pair_credit[row])))

    # A check pin of the capture register that the launch reaches, for the
    # timer's own path of the pair
    def reached_pin(kind, launch, capture):
        for vertex in check_pins[kind].get(capture, []):
            if bits[vertex] >> launch & 1:
                return pins[vertex][0]
        return "-"

    def number(value):
        return "-" if np.isnan(value) else f"{value:.4f}"

    with open(args.work / "pairs.tsv", "w") as handle:
        for key in sorted(counts):
            check, skew, launch, capture, pair_credit = worst[key]
            handle.write("\t".join(["count", *key, str(counts[key]), str(scan_only[key])]) + "\n")
            handle.write("\t".join(["worst", *key, check, f"{skew:.4f}", f"{pair_credit:.4f}",
                                    names[launch], names[capture]]) + "\n")
            ranked = sorted(candidates[key], key=lambda entry: -entry[0])[: args.top]
            for _, launch, capture, setup, hold, pair_credit in ranked:
                handle.write("\t".join([
                    "top", *key, names[launch], names[capture], number(setup), number(hold),
                    f"{pair_credit:.4f}",
                    reached_pin("S", launch, capture) if not np.isnan(setup) else "-",
                    reached_pin("H", launch, capture) if not np.isnan(hold) else "-"]) + "\n")
    print(f"clock_pairs {sum(counts.values())} pairs over {len(counts)} clock pairs, "
          f"{vertex_count} vertices, {len(sources)} data edges")


if __name__ == "__main__":
    main()
