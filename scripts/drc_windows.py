#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py  Die windows covered by several DRC draws
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import math
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
VIA_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def die_size(def_file):
    units = 1000.0
    for line in open(def_file):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
            return numbers[2] - numbers[0], numbers[3] - numbers[1]
    raise SystemExit("no DIEAREA in %s" % def_file)


# The window that a cut file stands for, by the vias of every layer that lie
# in it. A cut keeps a margin of about 0.6 um around its window, and over a
# memory the lower vias may sit in that margin only, so the window is the one
# that holds most vias rather than the middle of the lower ones.
def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    votes = {}
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            centre = polygon.bbox().center().to_dtype(layout.dbu)
            column = min(max(int(centre.x / (width / columns)), 0), columns - 1)
            row = min(max(int(centre.y / (height / rows)), 0), rows - 1)
            votes[(column, row)] = votes.get((column, row), 0) + 1
    if not votes:
        raise SystemExit("no vias in %s" % path)
    return max(sorted(votes), key=votes.get)


# Logic cells of each window, counted by their origin in the DEF. Fill,
# decap and tap cells and the memories are left out.
def logic_cells(def_file, width, height, columns, rows):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    counts = {}
    place = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    for match in place.finditer(text, start, end):
        master = match.group(2)
        if master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")):
            continue
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        column = min(int(x / (width / columns)), columns - 1)
        row = min(int(y / (height / rows)), rows - 1)
        counts[(column, row)] = counts.get((column, row), 0) + 1
    return counts


# Window lists saved by --json: a mapping of run to windows, or one with the
# lists under "runs" beside a line that names the generator
def saved_lists(path):
    data = json.load(open(path))
    if "runs" in data:
        data = data["runs"]
    lists = {}
    for run, windows in data.items():
        if not isinstance(windows, list) or not all(isinstance(w, list) and len(w) == 2 for w in windows):
            raise SystemExit("drc_windows %s: %s is not a window list" % (path, run))
        lists[run] = {tuple(window) for window in windows}
    return lists


# The windows of each run: a sign-off run's folder with its cut files, or a
# JSON file of lists saved earlier
def run_lists(runs, width, height):
    lists = {}
    for run in runs:
        if os.path.isfile(run) and run.endswith(".json"):
            for name, windows in saved_lists(run).items():
                if name in lists:
                    raise SystemExit("drc_windows %s: run %s is listed twice" % (run, name))
                lists[name] = windows
            continue
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            raise SystemExit("drc_windows %s: no window files" % run)
        lists[run] = {window_of(path, width, height) for path in files}
    return lists


# How often each window came up in draws whose window lists were saved
# (--json), against the logic cells it holds
def frequency(lists, def_file, width, height, columns, rows):
    draws = {}
    for name in lists:
        for run, windows in saved_lists(name).items():
            draws[name + ":" + run] = windows
    counts = logic_cells(def_file, width, height, columns, rows)
    taken = {}
    for windows in draws.values():
        for window in windows:
            taken[window] = taken.get(window, 0) + 1
    cells = [(column, row) for row in range(rows) for column in range(columns)]
    correlation = statistics.correlation([counts.get(w, 0) for w in cells], [taken.get(w, 0) for w in cells])
    print("drc_windows frequency over %d draws, correlation with logic cells %.2f" % (len(draws), correlation))
    for window in sorted(cells, key=lambda w: (taken.get(w, 0), counts.get(w, 0), w)):
        print("drc_windows drawn %3d times  column %2d row %2d  logic cells %4d" % (
            taken.get(window, 0), window[0], window[1], counts.get(window, 0)))
    return 0


# Coverage of a given window list, such as the windows that an ECO changed
def given_coverage(path, covered, columns, rows):
    data = json.load(open(path))
    listed = data.get("changed") if isinstance(data, dict) else data
    if not isinstance(listed, list) or not listed:
        raise SystemExit("drc_windows %s: no window list" % path)
    wanted = set()
    for window in listed:
        if not (isinstance(window, list) and len(window) == 2 and 0 <= window[0] < columns
                and 0 <= window[1] < rows):
            raise SystemExit("drc_windows %s: %s is not a window of this die" % (path, window))
        wanted.add(tuple(window))
    missed = sorted(wanted - covered, key=lambda w: (w[1], w[0]))
    print("drc_windows listed %d, covered %d, unchecked %d" % (len(wanted), len(wanted) - len(missed), len(missed)))
    for column, row in missed:
        print("drc_windows unchecked listed column %d row %d" % (column, row))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Count the die windows that DRC runs covered")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--json", action="store_true", help="print the windows of each run as JSON")
    parser.add_argument("--frequency", action="store_true", help="runs are JSON window lists; count draws")
    parser.add_argument("--windows", help="JSON list of windows that must be covered, as "
                        "gds_changed_windows.py --json writes; exit 1 if any is not")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a drc check, "
                        "or JSON window lists that --json wrote")
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    total = math.ceil(width / WINDOW_UM) * math.ceil(height / WINDOW_UM)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    if args.frequency:
        return frequency(args.runs, args.def_file, width, height, columns, rows)
    lists = run_lists(args.runs, width, height)
    if args.json:
        # One run a line, so that a change to a committed list shows as one line
        print("{")
        print(' "generated_by": %s,' % json.dumps("scripts/drc_windows.py --json " + " ".join(args.runs)))
        print(' "runs": {')
        lines = ['  %s: %s' % (json.dumps(run), json.dumps(sorted(windows))) for run, windows in lists.items()]
        print(",\n".join(lines))
        print(" }")
        print("}")
        return 0
    covered = set()
    for run, windows in lists.items():
        covered |= windows
        print("drc_windows %-40s %3d windows" % (run, len(windows)))
    if args.windows:
        return given_coverage(args.windows, covered, columns, rows)
    print("drc_windows covered %d of %d, unchecked %d" % (len(covered), total, total - len(covered)))
    for row in range(rows):
        for column in range(columns):
            if (column, row) not in covered:
                print("drc_windows unchecked column %d row %d, x %.1f to %.1f um, y %.1f to %.1f um" % (
                    column, row, column * width / columns, (column + 1) * width / columns,
                    row * height / rows, (row + 1) * height / rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
