====================================================
Run 21: the last DRC draws on the F1250 grade's GDS
====================================================

The grade's GDS was built again by ``make f1250-layout`` at commit 83d8e18
on a new build machine. Its DEF and netlist have the SHA-256 sums of runs
18, 19 and 20 (28fb77ed... and 6e0e5224...); the GDS's sum was
ec13e663.... The sign-off command was version 1.6d.

Run 20 left 53 of the 247 windows unchecked. Its screened seeds
(runs/r20_drc_screened_f1250.json) list the windows of each seed, so no
seed was screened again: a set of 25 screened seeds that together take all
53 windows was chosen from that list by a greedy choice with random ties,
repeated, keeping the smallest set found (29 seeds by the plain greedy
choice, 25 by this). Each was run to the end as ``signoff run
signoff/alkalurops_cal_f1250.toml --only drc -j 4 --seed N --out DIR``,
three side by side. For each of the three seeds that ran first, the
windows that the full draw cut were compared with its screened list and
were equal.

.. table:: Full draws of run 21, in the order run

   ==========  ======================  =============  =============  =======  ======
   Draw        Windows added           Stock markers  Stock rules    Minutes  Result
   ==========  ======================  =============  =============  =======  ======
   seed 137    6                       46296          13             8.9      pass
   seed 349    4                       44572          12             8.7      pass
   seed 308    4                       45480          11             8.8      pass
   seed 275    3                       46199          15             9.1      pass
   seed 26     3                       46456          15             9.4      pass
   seed 1119   3                       44840          12             9.6      pass
   seed 100    3                       46129          11             9.2      pass
   seed 215    2                       45606          15             9.0      pass
   seed 635    2                       45223          15             8.7      pass
   seed 229    2                       45442          12             9.2      pass
   seed 97     2                       44770          14             8.7      pass
   seed 345    2                       45213          14             9.1      pass
   seed 39     2                       45888          15             8.9      pass
   seed 564    1                       45711          13             9.3      pass
   seed 146    1                       46400          13             9.0      pass
   seed 466    1                       44982          12             9.4      pass
   seed 328    3                       47013          14             9.2      pass
   seed 376    1                       46519          15             9.5      pass
   seed 15     1                       47046          15             9.2      pass
   seed 478    2                       46310          16             9.4      pass
   seed 77     1                       44502          13             8.9      pass
   seed 406    1                       46658          16             8.5      pass
   seed 225    1                       44577          15             8.3      pass
   seed 138    1                       47240          11             8.7      pass
   seed 404    1                       45266          15             9.2      pass
   ==========  ======================  =============  =============  =======  ======

Windows added are counted in the order run, against run 20's 194 and the
draws before it in this run. Every draw passed with no marker that the
command judges (its drc check, 3 of 3 items). Stock markers lie in rules
that stock blocks break too, which the command counts and does not judge.
Minutes are the check's own time, from its log.

Result
======

With run 20's seven draws, the 32 full draws checked every one of the 247
windows of the grade's GDS, each draw with no judged marker::

   python3 scripts/drc_windows.py --def build/f1250/pnr/final.def \
     runs/r20_drc_draws_f1250.json runs/r21_drc_draws_f1250.json
   drc_windows covered 247 of 247, unchecked 0

runs/r21_drc_draws_f1250.json was written by ``scripts/drc_windows.py
--json`` from the 25 draw folders and names that command in its first
entry.

Timing on the same build
========================

Before the draws, ``signoff run signoff/alkalurops_cal_f1250.toml --only
timing -j 2`` ran on the same build with version 1.6d: corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions passed, with
setup slack 0.016928 ns and hold slack 0.008333 ns, the figures of run 18
in runs/signoff.csv.
