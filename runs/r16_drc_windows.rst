====================================================
Run 16: the last DRC windows of releases 1.0 and 1.1
====================================================

Run 15 left eleven of the die's 247 windows unchecked on release 1.0 and ten
on release 1.1. This run drew them by the method of runs 13 and 15: seeds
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
none of the kept hits had taken: 542 seeds, 901 to 1442, eleven side by
side.

The same seed takes the same windows on both releases, or nearly: of the
nine seeds drawn here on both, three took the same 50 windows, and the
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
   ====================  =============  =======  =============  =======  ======

Markers are those that the command judges; the stock markers lie in the 16
rules that stock blocks break too, which it counts and does not judge.
Minutes are wall time, with two draws side by side, screening runs on the
other cores and, in the first hour and a half, two CI runs beside them.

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
   ====================  =============  =======  =============  =======  ======

Result
======

Every draw passed, with no marker that the command judges. With runs 13
and 15, 46 draws on release 1.0 checked 246 of the 247 windows, and 44
draws on release 1.1 checked the same 246. One window is checked on neither
release: (18, 10), column 18 from the west edge and row 10 from the south
edge, x 175.3 to 185.1 um and y 95.1 to 104.6 um, at the east edge over an
accumulator memory, which covers 90% of it. No cell of any kind has its
origin in it: it holds the top's wires and vias over the memory, whose GDS
cell is empty.

No draw took it, and no screen did: none of the 633 draws of release 1.0
whose windows are in the files of runs 15 and 16, nor any of the screens of
seeds 450 to 900, as far as their hits were kept. At 95% confidence its
chance of coming up in one draw is below 3/633, under 0.5%, and the command
gives no way to name a window. The 21 other windows that hold no logic cell
came up 2 to 11 times in the same 633 draws, (18, 9), (18, 11) and (18, 12)
beside it 4, 6 and 6 times. Screening stopped at seed 1442 for lack of
machine time.

The router's own check at the end of detailed routing reported no violation
on either layout (build/pnr/logs/route.log and build/eco1/pnr/logs/route.log,
DRT-0199). It covers the whole die, (18, 10) among it, but with the router's
rules and not with the kit's deck, so it does not count as a check of the
window.

How the command draws
=====================

Over the 633 draws of release 1.0 whose windows were cut (run 13's 19
draws, run 15's 17 and its 45 screened seeds, this run's 10 draws and its
542 screened seeds), the number of draws that took a window has a
correlation of 0.97 with the logic cells that the window holds, as
``scripts/drc_windows.py --frequency`` counts them from the DEF (fill,
decap, taps and memories left out). Run 15 found 0.92 over 81 draws.

.. table:: Draws that took a window of release 1.0, of 633

   ===========================  =======  ====================================
   Logic cells in the window    Windows  Draws that took one: mean (range)
   ===========================  =======  ====================================
   none                         22       4.6 (0 to 11)
   1 to 20                      21       10.3 (3 to 36)
   21 to 200                    50       66.8 (13 to 121)
   201 to 400                   116      171.2 (98 to 238)
   over 400                     38       214.2 (179 to 261)
   ===========================  =======  ====================================

Release 1.1's draws were not screened in this run, since a seed takes the
same windows there as on release 1.0 or all but one or two of them.

Files
=====

runs/r16_drc_draws_1_0.json and runs/r16_drc_draws_1_1.json hold the
windows of this run's draws, each under its name, and
runs/r16_drc_screened_1_0.json those of the seeds screened from 901 on. The
three files were written by ``scripts/drc_windows.py --json`` over lists
that the same script saved from each draw's folder, and each names that
command in its first entry. With run 15's files,
``scripts/drc_windows.py --def build/pnr/final.def
runs/r15_drc_draws_1_0.json runs/r16_drc_draws_1_0.json`` lists the windows
still unchecked on release 1.0 (``build/eco1/pnr/final.def`` and the 1_1
files for release 1.1).
