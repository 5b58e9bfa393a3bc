=========================================================
Run 29: more DRC draws on the changed windows of ECO 2
=========================================================

Run 27 left 72 of the 136 windows that ECO 2 changed at 1.0 GHz, and 63 of
the 135 on the grade, unchecked by DRC (runs/r27_drc_windows_eco2.rst).
This run drew more windows on release 1.3.1's layouts, which are release
1.3's (build/eco2/pnr/final.gds and build/f1250_eco2/pnr/final.gds, DEF
3f9fea91 and c34a2da1), with the sign-off command version 1.6d.

1. Screening
============

A seed was screened by starting ``signoff run CONFIG --only drc --seed N``
and stopping it once the first window's deck log appeared, after all 50
windows were cut (about 70 seconds alone). 76 seeds at 1.0 GHz (3, 5 to
71, 98, 155, 404, 408, 411, 414, 430 and 432) and 68 on the grade (4 to 71)
were screened in full, beside the full draw of seed 4 at 1.0 GHz;
their windows are in runs/r29_drc_screened_eco2.json and
runs/r29_drc_screened_f1250_eco2.json. The seeds above 71 were those that
had drawn a rare window of release 1.0 or 1.1 in runs 15 and 16; a seed
draws about the same windows on a layout with nearly the same cells. Each
screen leaves about 580 MB (the layout export and the cut windows), and the
screens filled the disk: four full draws that ran beside them then stopped
with ERROR in drc (1.0 GHz seeds 15 and 26, grade seeds 8 and 20), three
screens were cut short, and the session's runs ended. None of those counts
as checked; the four draws were run again, and the short screens were
dropped.

2. Draws
========

Seeds were picked greedily from the screens, most unchecked changed windows
first, and run as full draws, ``signoff run CONFIG --only drc -j N --seed S
--out build/h9/NAME``, four to six side by side.

20 draws at 1.0 GHz and 15 on the grade passed. Minutes are the drc
check's own time from its report.

.. table:: Full draws of run 29

   ==========  =====  =============  =======  ======
   Layout      Seed   Stock markers  Minutes  Result
   ==========  =====  =============  =======  ======
   1.0 GHz         4          49274     12.8  pass  
   1.0 GHz        11          50007     12.3  pass  
   1.0 GHz        15          50319     18.4  pass  
   1.0 GHz        18          51573     12.8  pass  
   1.0 GHz        20          49154     20.1  pass  
   1.0 GHz        22          49271     20.6  pass  
   1.0 GHz        24          48919     12.1  pass  
   1.0 GHz        26          50528     18.6  pass  
   1.0 GHz        27          49035     12.5  pass  
   1.0 GHz        29          48360     20.5  pass  
   1.0 GHz        36          49975     19.4  pass  
   1.0 GHz        39          49196     19.9  pass  
   1.0 GHz        40          49953     19.7  pass  
   1.0 GHz        58          49922     18.0  pass  
   1.0 GHz        69          49837     18.8  pass  
   1.0 GHz        98          48712     16.8  pass  
   1.0 GHz       155          50036     20.1  pass  
   1.0 GHz       404          50005     19.8  pass  
   1.0 GHz       414          49963     20.4  pass  
   1.0 GHz       432          49807     17.5  pass  
   grade          11          48511     18.6  pass  
   grade          12          47010     19.4  pass  
   grade          13          48310     12.3  pass  
   grade          15          48242     18.5  pass  
   grade          18          49258     12.5  pass  
   grade          20          48338     18.6  pass  
   grade          22          47756     19.0  pass  
   grade          26          48277     18.8  pass  
   grade          27          47661     12.5  pass  
   grade          30          45182     12.0  pass  
   grade          40          47085     19.0  pass  
   grade          58          48596     20.2  pass  
   grade          59          46784     20.4  pass  
   grade          61          48521     18.3  pass  
   grade          69          47710     19.7  pass  
   ==========  =====  =============  =======  ======

Every full draw listed passed drc 3 of 3 items: no wire, via or pin of the
database missing from the GDS, no cell differing, and no marker that the
command judges in the deck's 258 rules. Stock markers lie in rules that
stock blocks break too, which the command counts and does not judge.

3. Coverage
===========

scripts/drc_windows.py counts the changed windows that runs 26, 27 and 29
cover (run 26's default draws are in run 27's files)::

   python3 scripts/drc_windows.py --def build/eco2/pnr/final.def \
     --windows runs/r27_changed_windows_eco2.json runs/r27_drc_draws_eco2.json \
     runs/r29_drc_draws_eco2.json
   drc_windows listed 136, covered 133, unchecked 3

   python3 scripts/drc_windows.py --def build/f1250_eco2/pnr/final.def \
     --windows runs/r27_changed_windows_f1250_eco2.json runs/r27_drc_draws_f1250_eco2.json \
     runs/r29_drc_draws_f1250_eco2.json
   drc_windows listed 135, covered 127, unchecked 8

.. table:: Changed windows still unchecked (column from the west, row from the south)

   ==========  ==========================================================================
   Layout      Windows
   ==========  ==========================================================================
   1.0 GHz     (9, 11), (12, 11), (13, 11)
   grade       (9, 8), (9, 11), (9, 12), (12, 11), (13, 11), (14, 10), (14, 11), (2, 12)
   ==========  ==========================================================================

None of them came up in the 76 and 68 screened seeds. Most lie over the
accumulator memories, whose GDS cells are empty and which the command
draws in proportion to the logic cells that a window holds (run 16). Runs
15 and 16 reached such windows of release 1.0 only after hundreds of
screened seeds; the grade's candidate seeds from runs 20 and 21 (141, 149,
175, 215 and others) were not screened here, since the disk filled before
their turn. The 111 and 112 unchanged windows keep the checks of runs 13 to
16 and 20 to 21.

The files are runs/r29_drc_draws_eco2.json and
runs/r29_drc_draws_f1250_eco2.json (the windows of each full draw, written
by scripts/drc_windows.py --json from the draws' folders) and the two
screened lists.
