=================================================
Run 15: more DRC windows of releases 1.0 and 1.1
=================================================

Run 13 left 28 of the die's 247 windows unchecked on release 1.0 and 52 on
release 1.1. This run drew more windows on both, by the method of run 13:
seeds were screened by letting the sign-off command cut their windows and
stopping it there, and the seeds that added the most unchecked windows were
run to the end, each as ``signoff run CONFIG --only drc --seed N --out DIR``
with a folder of its own, two side by side. A screened seed is not counted
as checked.

Layouts
=======

Both GDS files were built for this run by ``make final eco1`` at commit
c40f427, whose sources, constraints and flow are those of release run 12.
The ECO stage gave run 10's figures: 1062 cells added, 779 removed, 47 flops
added and none moved. The windows that the command cut for run 13's 30 draws,
cut again from these files, taken in run 13's order, add the same counts as
run 13's tables, draw by draw: 219 windows of release 1.0 and 195 of release
1.1. Run 13's draws are counted here with this run's.

scripts/gds_changed_windows.py, run on the two files, prints 59,979
instances and 45,602 shape pieces that differ, in the same 119 windows as in
run 13. Run 13 gave 1,050 cells for the first figure, which is not what the
script prints: it counts every instance in the top cell, vias among them, and
7,453 of the 59,979 are cells (logic, fill, decap and taps).

How the command draws
=====================

Run 13 took every window as equally likely to be drawn, and concluded from
106 screened seeds that the command never draws 14 windows. That conclusion
is withdrawn. Over the 81 draws of release 1.0 whose windows were cut for this run (run
13's 19 draws, this run's 17 and 45 seeds that were only screened), the
number of draws that took a window has a correlation of 0.92 with the logic
cells that the window holds, as ``scripts/drc_windows.py --frequency``
counts them from the DEF (fill, decap, taps and memories left out). The 80
draws of release 1.1 give 0.92 as well. The command favours windows that
hold many cells:

.. table:: Draws that took a window of release 1.0, of 81

   ===========================  =======  ====================================
   Logic cells in the window    Windows  Draws that took one: mean (range)
   ===========================  =======  ====================================
   none                         22       1.0 (0 to 2)
   1 to 20                      21       1.8 (0 to 7)
   21 to 200                    50       8.2 (1 to 18)
   201 to 400                   116      22.1 (9 to 35)
   over 400                     38       26.9 (14 to 40)
   ===========================  =======  ====================================

Windows with few or no cells are still drawn: 16 of the 22 that hold none
came up at least once, and (1, 10) and (13, 10), which run 13 listed as
never drawn, were drawn and checked in this run. A window that none of N
draws took has, at 95% confidence, a chance below 3/N of coming up in one
draw: below 4% for the windows that none of these 81 draws took. The command
gives no way to name a window, so reaching each of them would take some
hundreds of screened seeds more.

Release 1.0
===========

The draws of this run on release 1.0's GDS, in the order in which they
ended, with the windows each added to those checked before it:

.. table:: Draws of run 15 on release 1.0

   ====================  =============  =======  =============  =======  ======
   Draw                  Windows added  Markers  Stock markers  Minutes  Result
   ====================  =============  =======  =============  =======  ======
   seed 10               1              0        46332          15.4     pass
   seed 76               1              0        46976          10.5     pass
   seed 8                1              0        46189          11.6     pass
   seed 14               1              0        46250          11.2     pass
   seed 19               1              0        47084          12.9     pass
   seed 23               1              0        47163          10.7     pass
   seed 30               1              0        44843          10.4     pass
   seed 37               1              0        45353          11.6     pass
   seed 59               1              0        45330          12.8     pass
   seed 69               1              0        46885          12.8     pass
   seed 98               1              0        46040          12.8     pass
   seed 155              1              0        46542          11.2     pass
   seed 404              1              0        46743          10.4     pass
   seed 407              1              0        46765          9.8      pass
   seed 408              1              0        47177          10.3     pass
   seed 414              1              0        46974          11.7     pass
   seed 423              1              0        46615          11.2     pass
   ====================  =============  =======  =============  =======  ======

With run 13's 19 draws, 36 draws checked 236 of the 247 windows of release
1.0. Markers are those that the command judges; the stock markers lie in
the rules that stock blocks break too, which it counts and does not judge.
Minutes are wall time, with two draws side by side and, for the first three
hours, screening runs and one CI run beside them.

Release 1.1
===========

The draws of this run on release 1.1's GDS. Seeds were taken first for
windows that the ECO changed, then for windows that no draw had checked on
either release.

.. table:: Draws of run 15 on release 1.1

   ====================  =============  ===============  =======  =============  =======  ======
   Draw                  Windows added  Changed windows  Markers  Stock markers  Minutes  Result
   ====================  =============  ===============  =======  =============  =======  ======
   seed 45               7              1                0        47094          14.4     pass
   seed 19               3              1                0        47989          15.2     pass
   seed 5                3              1                0        46961          12.1     pass
   seed 17               2              1                0        46075          14.3     pass
   seed 29               2              0                0        46885          17.0     pass
   seed 23               1              0                0        47648          22.1     pass
   seed 404              1              1                0        47965          22.5     pass
   seed 37               2              0                0        46159          16.3     pass
   seed 60               3              0                0        47158          15.8     pass
   seed 408              2              0                0        47976          16.0     pass
   seed 30               1              0                0        45139          15.8     pass
   seed 39               2              0                0        47486          15.4     pass
   seed 414              1              1                0        47877          14.3     pass
   seed 58               1              0                0        47820          14.2     pass
   seed 59               1              0                0        46093          12.8     pass
   seed 69               1              0                0        47718          12.7     pass
   seed 79               1              0                0        47466          13.1     pass
   seed 98               1              0                0        46841          13.8     pass
   seed 100              2              0                0        47017          11.8     pass
   seed 423              1              0                0        47385          10.9     pass
   seed 15               1              0                0        48307          10.6     pass
   seed 51               1              0                0        48578          11.2     pass
   seed 77               1              0                0        45573          10.1     pass
   seed 84               1              0                0        46938          12.8     pass
   ====================  =============  ===============  =======  =============  =======  ======

With run 13's eleven draws, 35 draws checked 237 of the 247 windows of
release 1.1, among them all 119 that the ECO changed.

What stays open
===============

Every draw passed, with no marker that the command judges. Eleven windows
are unchecked on release 1.0 and ten on release 1.1, the same ten and the
south-west corner (0, 0), which was checked on release 1.1 only, where the
ECO left it unchanged. None of the ten was drawn by any of the 81 and 80
draws whose windows were cut here. They hold no or few logic cells:

.. table:: Windows checked on neither release (column, row; column 0 at the west edge, row 0 at the south edge)

   ===========================  ===========  =========================================
   Windows                      Logic cells  Content (share of the window)
   ===========================  ===========  =========================================
   (0, 8), (0, 10)              1, 0         west edge, error-table memory (41%, 86%)
   (9, 9), (9, 12)              0, 0         accumulator memories (100%, 94%)
   (12, 11), (13, 11)           4, 0         accumulator memories (85%, 100%)
   (18, 10), (18, 12)           0, 0         east edge, accumulator memories (90%, 89%)
   (17, 0), (18, 0)             6, 2         south edge, no memory: pins, taps, fill
   ===========================  ===========  =========================================

Eight of the ten lie over the memories, whose GDS cells are empty (the kit
gives them no layout), so the deck would see only the top's wires and vias
over them there. The two at the south edge hold no memory and few cells.

Runs 13 and 15 made 36 full draws on release 1.0 and 35 on release 1.1,
and cut the windows of 81 and 80. No more full draws were run, since every
window that a screened seed had offered was checked by then, and screening
stopped at seed 449 for lack of machine time.

Files
=====

runs/r15_drc_draws_1_0.json and runs/r15_drc_draws_1_1.json hold the windows
of every draw counted here, run 13's (cut again) and this run's, each under
its name. runs/r15_drc_screened_1_0.json and runs/r15_drc_screened_1_1.json
hold the windows of the seeds that were only screened. The four files were
written by ``scripts/drc_windows.py --json`` over the lists that the same
script saved as each draw's windows were cut, and each names that command in
its first entry. ``scripts/drc_windows.py --def build/pnr/final.def
runs/r15_drc_draws_1_0.json`` lists the windows still unchecked on release
1.0 (``build/eco1/pnr/final.def`` and the 1_1 file for release 1.1), and
``--frequency`` with both files of a release gives the counts of the section
on how the command draws.
