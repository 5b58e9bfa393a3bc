====================================================
Run 16: the last DRC windows of releases 1.0 and 1.1
====================================================

Run 15 left eleven of the die's 247 windows unchecked on release 1.0 and ten
on release 1.1. This run drew all of them by the method of runs 13 and 15: seeds
were screened by letting the sign-off command cut their windows and stopping
it there, and the seeds that took an unchecked window were run to the end,
each as ``signoff run CONFIG --only drc --seed N --out DIR`` with a folder
of its own, two side by side on five cores each. A screened seed is not
counted as checked.

Layouts
=======

Both GDS files were built for this run by ``make final eco1`` at commit
2db32f4. Its sources, constraints and flow are those of commit c40f427, from
which run 15 built its files: the commits between them changed the clip
cases testbench patch, its case list in checks.mk, scripts/drc_windows.py,
the README, the design review and run records only. The ECO stage gave run 10's figures: 1062 cells added, 779 removed and
47 flops added. Seed 423, cut again from this run's release 1.0 file, gave
the same 50 windows as run 15's draw of that seed. The sign-off command
reported the GDS files' SHA-256 sums as 0fe5989540613e2d... (release 1.0)
and 9f8c3891029174ca... (release 1.1) in every draw of this run.

Seeds
=====

Seeds from 450 to about 900 had been screened on release 1.0 on a machine
that was replaced before their window lists were saved. The seeds that had
taken one of the unchecked windows were kept, and they chose this run's full
draws:

.. table:: Seeds taken for the unchecked windows

   ==========  =============================================
   Seed        Unchecked window that its screen had taken
   ==========  =============================================
   455         (0, 0), on release 1.0 only
   564         (0, 8)
   847         (0, 10)
   474         (9, 9)
   466         (9, 12)
   472         (12, 11)
   635         (13, 11)
   709         (18, 12)
   478         (17, 0)
   796         (18, 0)
   ==========  =============================================

The lists of seeds 450 to 900 are not in this run's files and are not
counted below. Each seed's full draw took the window for which it was
chosen. Screening went on with the lists saved, for window (18, 10), which
none of the kept hits had taken: 691 seeds, 901 to 1591, up to eleven side
by side. Seed 1546 was the only one of them to take it, and was drawn in
full on both releases; it is counted with the draws, and the other 690 as
screened.

The same seed takes the same windows on both releases, or nearly: of the
ten seeds drawn here on both, four took the same 50 windows, and the
others 48 or 49 of the same. A seed screened on release 1.0 was therefore
drawn on release 1.1 as well.

Release 1.0
===========

The draws of this run on release 1.0's GDS, in the order in which they
ended, with the windows each added to those that runs 13 and 15 checked:

.. table:: Draws of run 16 on release 1.0

   ====================  =============  =======  =============  =======  ======
   Draw                  Windows added  Markers  Stock markers  Minutes  Result
   ====================  =============  =======  =============  =======  ======
   seed 455              (0, 0)         0        46801          15.2     pass
   seed 564              (0, 8)         0        46074          16.8     pass
   seed 847              (0, 10)        0        44818          15.9     pass
   seed 474              (9, 9)         0        46277          13.0     pass
   seed 466              (9, 12)        0        45994          15.3     pass
   seed 472              (12, 11)       0        45257          15.1     pass
   seed 635              (13, 11)       0        45584          13.2     pass
   seed 709              (18, 12)       0        44547          11.8     pass
   seed 478              (17, 0)        0        46685          12.5     pass
   seed 796              (18, 0)        0        46669          12.3     pass
   seed 1546             (18, 10)       0        47794          22.8     pass
   ====================  =============  =======  =============  =======  ======

Markers are those that the command judges; the stock markers lie in rules
that stock blocks break too (11 to 16 of them in a draw), which it counts
and does not judge.
Minutes are wall time, with two draws side by side, screening runs on the
other cores and, in the first hour and a half, two CI runs beside them.
Seed 1546's two draws ran beside eleven screening runs for their first ten
minutes.

Release 1.1
===========

.. table:: Draws of run 16 on release 1.1

   ====================  =============  =======  =============  =======  ======
   Draw                  Windows added  Markers  Stock markers  Minutes  Result
   ====================  =============  =======  =============  =======  ======
   seed 564              (0, 8)         0        47147          16.2     pass
   seed 847              (0, 10)        0        45932          15.7     pass
   seed 474              (9, 9)         0        47209          16.2     pass
   seed 466              (9, 12)        0        46668          14.6     pass
   seed 472              (12, 11)       0        46569          15.1     pass
   seed 635              (13, 11)       0        46496          16.0     pass
   seed 709              (18, 12)       0        44915          12.8     pass
   seed 478              (17, 0)        0        47460          13.2     pass
   seed 796              (18, 0)        0        47588          12.7     pass
   seed 1546             (18, 10)       0        48645          23.7     pass
   ====================  =============  =======  =============  =======  ======

Result
======

Every draw passed, with no marker that the command judges. With runs 13
and 15, 47 draws on release 1.0 and 45 draws on release 1.1 checked every
one of the 247 windows, each at least once. The last, (18, 10), column 18
from the west edge and row 10 from the south edge, at the east edge over an
accumulator memory, has no cell of any kind with its origin in it: it holds
the top's wires and vias over the memory, whose GDS cell is empty. It came
up in one of the 782 draws of release 1.0 whose windows are in the files of
runs 15 and 16, seed 1546, against 5, 6 and 7 for the cell-free windows
(18, 9), (18, 11) and (18, 12) beside it. The command gives no way to name
a window, so it took 691 screened seeds to reach it.

How the command draws
=====================

Over the 782 draws of release 1.0 whose windows were cut (run 13's 19
draws, run 15's 17 and its 45 screened seeds, this run's 11 draws and the
690 seeds that it only screened), the number of draws that took a window
has a correlation of 0.98 with the logic cells that the window holds, as
``scripts/drc_windows.py --frequency`` counts them from the DEF (fill,
decap, taps and memories left out). Run 15 found 0.92 over 81 draws.

.. table:: Draws that took a window of release 1.0, of 782

   ===========================  =======  ====================================
   Logic cells in the window    Windows  Draws that took one: mean (range)
   ===========================  =======  ====================================
   none                         22       5.5 (1 to 12)
   1 to 20                      21       13.2 (4 to 44)
   21 to 200                    50       81.4 (17 to 146)
   201 to 400                   116      212.1 (122 to 298)
   over 400                     38       263.9 (218 to 322)
   ===========================  =======  ====================================

Release 1.1's draws were not screened in this run, since a seed takes the
same windows there as on release 1.0 or all but one or two of them.

Files
=====

runs/r16_drc_draws_1_0.json and runs/r16_drc_draws_1_1.json hold the
windows of this run's draws, each under its name, and
runs/r16_drc_screened_1_0.json those of the 690 seeds from 901 to 1591
that were only screened. The
three files were written by ``scripts/drc_windows.py --json`` over lists
that the same script saved from each draw's folder, and each names that
command in its first entry. With run 15's files,
``scripts/drc_windows.py --def build/pnr/final.def
runs/r15_drc_draws_1_0.json runs/r16_drc_draws_1_0.json`` prints
``covered 247 of 247, unchecked 0`` for release 1.0, and the same with
``build/eco1/pnr/final.def`` and the 1_1 files for release 1.1.
