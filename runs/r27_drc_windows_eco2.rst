=====================================================
Run 27: DRC draws on the changed windows of ECO 2
=====================================================

Release 1.3 is ECO 2 on two routed layouts: build/eco2/pnr/final.gds at
1.0 GHz, which starts from release 1.1 (build/eco1/pnr/final.gds), and
build/f1250_eco2/pnr/final.gds on the grade, which starts from
build/f1250/pnr/final.gds. Release run 26 checked only the default draw of
50 windows on each. This run drew more windows where the ECO changed the
layout, with the sign-off command version 1.6d.

1. Changed windows
==================

scripts/gds_changed_windows.py compares the top cell of the two GDS files:
every instance by master and placement (cells and the via cells of the
routing), and the shapes of every layer (wires, vias and pins) by XOR. A
small case with one metal-2 wire moved and no cell changed gave two changed
windows, so a change of routing alone is found. The script now also writes
its list as JSON (``--json``), with its command line in the first entry.

.. table:: Windows that ECO 2 changed, of 247

   ===========  ===================  ======================  ===============
   Layout       Instances differing  Shape pieces differing  Changed windows
   ===========  ===================  ======================  ===============
   1.0 GHz      134348               104298                  136
   grade        121716               90400                   135
   ===========  ===================  ======================  ===============

The lists are runs/r27_changed_windows_eco2.json and
runs/r27_changed_windows_f1250_eco2.json. The other 111 and 112 windows hold
the same instances and shapes as the start layouts, so they keep the checks
of runs 13 to 16 (release 1.1, every window) and of runs 20 and 21 (the
grade, every window).

2. Draws
========

Each draw ran as ``signoff run CONFIG --only drc -j 4 --seed N --out
build/h8/NAME``, up to three side by side. Only one seed was screened (seed
3 of the 1.0 GHz configuration, cut and stopped before the deck, 10 changed
windows not yet checked). Seed 2 on both layouts and seed 3 on the grade
were run without a screen, because the time left allowed no more than three
draws after the first two. The full draw of seed 3 at 1.0 GHz cut the same
50 windows as its screen. The default draw counts as checked by run 26.

.. table:: Full draws of run 27

   ==========  =======  =============  ===============  =============  =======  ======
   Layout      Draw     Windows added  Changed windows  Stock markers  Minutes  Result
   ==========  =======  =============  ===============  =============  =======  ======
   1.0 GHz     default  50             33               48616          9.1      pass
   1.0 GHz     seed 2   38             21               49595          7.5      pass
   1.0 GHz     seed 3   19             10               49762          7.5      pass
   grade       default  50             36               47294          12.5     pass
   grade       seed 2   40             25               47731          7.4      pass
   grade       seed 3   22             11               48331          7.7      pass
   ==========  =======  =============  ===============  =============  =======  ======

Every draw passed with no marker that the command judges (gds/wires,
gds/cells and deck). Stock markers lie in rules that stock blocks break
too (11 to 16 in a draw), which the command counts and does not judge.
Minutes are the check's own time from its report; the default draws ran
in run 26.

3. Coverage
===========

scripts/drc_windows.py takes ``--windows LIST`` and reports which listed
windows the draws cover, exiting 1 if any is left::

   python3 scripts/drc_windows.py --def build/eco2/pnr/final.def \
     --windows runs/r27_changed_windows_eco2.json runs/r27_drc_draws_eco2.json
   drc_windows listed 136, covered 64, unchecked 72

   python3 scripts/drc_windows.py --def build/f1250_eco2/pnr/final.def \
     --windows runs/r27_changed_windows_f1250_eco2.json runs/r27_drc_draws_f1250_eco2.json
   drc_windows listed 135, covered 72, unchecked 63

It fails on tests/cases/drc_windows_uncovered.json, whose window (7, 0) no
draw of this run took, and the own-faults target expects that failure.
Without ``--windows`` the script prints what it did before (runs 20 and 21
still give 247 of 247).

4. What stays unchecked
=======================

72 changed windows of the 1.0 GHz layout and 63 of the grade have not been
checked by any draw on release 1.3; the command's output names them. The
run stopped at its time limit with these open, so release 1.3's DRC holds
for 64 and 72 of the changed windows only. Greedy choice by screening was
hardly used: two of the three draws on each layout were not screened.

runs/r27_drc_draws_eco2.json, runs/r27_drc_draws_f1250_eco2.json and
runs/r27_drc_screened_eco2.json were written by ``scripts/drc_windows.py
--json`` and the changed-window lists by ``scripts/gds_changed_windows.py
--json``; each names its command in its first entry.
