===========================================
Run 13: DRC windows of releases 1.0 and 1.1
===========================================

The drc check of the sign-off command runs the kit's deck on 50 of the die's
247 windows of about 9.7 x 9.5 um, and ``--seed N`` draws another 50. Each
draw below was run as ``signoff run CONFIG --only drc --seed N --out DIR``
on the final GDS of its release, and scripts/drc_windows.py counted the
windows that the draws covered together. Every completed draw passed with no
marker beyond the rules that stock blocks break too.

Window count
============

scripts/drc_windows.py took the window of a cut from the middle of its
first- and second-level vias. Over a memory those vias can lie only in the
0.6 um margin that a cut keeps around its window, and one cut of a window
over an accumulator was counted as its neighbour. The script now takes the
window that holds most vias of every level. The five draws of run 09 then
cover 147 windows, where the old count gave 146. In 100 draws no window
was taken twice within one draw, so every cut maps to a window of its own.

Choice of seeds
===============

A draw takes about 12 minutes of the whole machine, mostly in the deck. The
windows of a seed are known once the command has cut them, about two
minutes into a run, so seeds were screened by cutting their windows and
stopping the run there. Draws were then run to the end for the seeds that
added the most unchecked windows. A screened run is not counted as checked.
The same seed draws other windows in the configuration of ECO 1 than in
release 1.0's, so release 1.1 was screened on its own.

Release 1.0
===========

The draws on release 1.0's GDS (commit 99013eb's layout, rebuilt unchanged
since) are listed below in the order in which they were run, with the
windows each added to those before it.

.. table:: Draws on release 1.0

   ====================  ===============  ======
   Draw                  Windows added    Result
   ====================  ===============  ======
   default (run 09)      50               pass
   seed 2 (run 09)       39               pass
   seed 3 (run 09)       20               pass
   seed 4 (run 09)       26               pass
   seed 5 (run 09)       12               pass
   seed 24               14               pass
   seed 6                9                pass
   seed 11               11               pass
   seed 18               8                pass
   seed 47               6                pass
   seed 77               5                pass
   seed 84               3                pass
   seed 26               3                pass
   seed 15               3                pass
   seed 27               2                pass
   seed 95               2                pass
   seed 100              2                pass
   seed 97               2                pass
   seed 39               2                pass
   ====================  ===============  ======

The 19 draws checked 219 of the 247 windows. Of the 28 left, 14 were not
drawn by any of the 106 seeds screened (7 to 112). With 50 of 247 windows a
draw, a window that any seed may take would be missed by all 106 with a
chance below one in a billion, so the command does not draw these 14. It
chooses the windows and gives no way to name one, so they could not be
reached by more draws. They are listed below by column and row (column 0 at
the west edge, row 0 at the south edge). Four of them hold no memory at all,
so their content does not explain the gap.

.. table:: Windows of release 1.0 that no screened seed drew

   =============================  ==================================
   Windows (column, row)          Content
   =============================  ==================================
   (8, 0), (17, 0), (18, 0)       south edge, pins and logic
   (1, 10)                        west, logic
   (0, 8), (0, 10), (0, 11)       west edge, error-table macro
   (9, 8), (9, 12)                macro channel and accumulator
   (12, 11), (13, 10), (13, 11)   accumulator macros
   (18, 10), (18, 12)             east edge, accumulator macro
   =============================  ==================================

The other 14 windows each came up in one or a few screened seeds whose draws
were not run, for lack of machine time.

Release 1.1
===========

scripts/gds_changed_windows.py compared 1.1's GDS with 1.0's, cell by cell
and shape by shape. They differ in 119 of the 247 windows: 1,050 cells were
added or removed (the ECO's gates and flops, and fill and decap placed
anew around them) and about 45,600 pieces of wire and via changed with the
rerouted nets. The other 128 windows hold the same cells and shapes as in
release 1.0. Seeds of the ECO's configuration were screened separately (44
seeds), and the draws took first the seeds that added the most changed
windows.

.. table:: Draws on release 1.1

   ====================  =============  ===============  ======
   Draw                  Windows added  Changed windows  Result
   ====================  =============  ===============  ======
   default (run 12)      50             33               pass
   seed 28               35             24               pass
   seed 16               31             19               pass
   seed 6                20             13               pass
   seed 26               10             7                pass
   seed 42               11             4                pass
   seed 47               10             3                pass
   seed 20               10             3                pass
   seed 18               5              2                pass
   seed 49               9              3                pass
   seed 8                4              2                pass
   ====================  =============  ===============  ======

The eleven draws checked 195 windows of release 1.1, among them 113 of the
119 that the ECO changed. Six changed windows were not checked on 1.1:
(8, 0), (9, 0), (15, 4), (9, 8), (10, 8) and (10, 10). Of the 46 unchanged
windows that no draw on 1.1 checked, 22 were checked on release 1.0 with the
same content, and 24 were checked on neither release. Those 24 include 13 of
the 14 windows that the command never drew for release 1.0.

What stays open is the coverage itself. The command draws its windows, some
windows never come up, and the time left ran out before the remaining
drawable windows of either release were run.

Correction
==========

Run 15 (runs/r15_drc_windows.rst) found that the command draws windows with
many cells far more often than others, so the conclusion above that it never
draws 14 windows does not hold: two of them were drawn and checked there. It
also found that scripts/gds_changed_windows.py prints 59,979 differing
instances for these layouts, vias included, not 1,050 cells; the 119 changed
windows stand.
