==============================================================
Run 31: DRC draws on the last unchecked windows of ECO 2
==============================================================

Run 29 left 3 of the 136 windows that ECO 2 changed at 1.0 GHz, and 8 of
the 135 on the grade, unchecked by DRC (runs/r29_drc_windows_eco2.rst).
This run drew them on release 1.3.2's layouts, which are release 1.3's
(the fresh clone of run 30, build/eco2/pnr/final.gds and
build/f1250_eco2/pnr/final.gds, DEF 3f9fea91 and c34a2da1), with the
sign-off command version 1.6d.

1. Screening
============

A seed draws about the same windows on layouts with nearly the same cells
(run 29), so the candidates were the seeds that had drawn one of the
unchecked windows on an earlier layout of the same outline: on release 1.0
or 1.1 for the 1.0 GHz windows (runs 13, 15 and 16: seeds 77, 472, 635,
921, 922, 1045, 1047, 1049, 1078, 1186, 1226, 1257, 1364 and 1404), and on
release 1.2 for the grade's (runs 20 and 21: seeds 77, 98, 136, 141, 142,
149, 152, 155, 175, 215, 226, 229, 254, 260, 275, 334, 365, 383, 397, 466
and 635). Each was screened as in run 29: ``signoff run CONFIG --only drc
--seed N`` stopped once its 50 windows were cut and the first window's
deck log appeared, its windows listed by scripts/drc_windows.py --json,
and its folder removed, seven side by side (120 to 300 seconds each).
Every candidate drew on release 1.3's layout the unchecked window that it
had drawn on the earlier one. The lists are in
runs/r31_drc_screened_eco2.json and runs/r31_drc_screened_f1250_eco2.json.

2. Draws
========

The fewest seeds that take every unchecked window were run as full draws,
``signoff run CONFIG --only drc -j 3 --seed S --out DIR``, five side by
side: 77, 472 and 635 at 1.0 GHz, and 77, 98, 136, 142, 152, 175, 226 and
254 on the grade.

All eleven passed. Minutes are the drc check's own time from its report.

.. table:: Full draws of run 31

   ==========  =====  =============  =======  ======  ===================
   Layout      Seed   Stock markers  Minutes  Result  Window sought
   ==========  =====  =============  =======  ======  ===================
   1.0 GHz        77          47292     26.0  pass    (9, 11)
   1.0 GHz       472          48064     28.4  pass    (12, 11)
   1.0 GHz       635          48493     27.0  pass    (13, 11)
   grade          77          46549     26.6  pass    (9, 11)
   grade          98          48127     27.6  pass    (14, 11)
   grade         136          48005     25.0  pass    (2, 12)
   grade         142          46911     24.8  pass    (9, 8)
   grade         152          48141     24.9  pass    (13, 11)
   grade         175          48361     25.2  pass    (14, 10)
   grade         226          48462     25.0  pass    (12, 11)
   grade         254          46310     24.6  pass    (9, 12)
   ==========  =====  =============  =======  ======  ===================

Every draw passed drc 3 of 3 items: no wire, via or pin of the database
missing from the GDS, no cell differing, and no marker that the command
judges in the deck's rules. Stock markers lie in rules that stock blocks
break too, which the command counts and does not judge.

3. Coverage
===========

scripts/drc_windows.py counts the changed windows that runs 26, 27, 29 and
31 cover (run 26's default draws are in run 27's files)::

   python3 scripts/drc_windows.py --def build/eco2/pnr/final.def \
     --windows runs/r27_changed_windows_eco2.json runs/r27_drc_draws_eco2.json \
     runs/r29_drc_draws_eco2.json runs/r31_drc_draws_eco2.json
   drc_windows listed 136, covered 136, unchecked 0

   python3 scripts/drc_windows.py --def build/f1250_eco2/pnr/final.def \
     --windows runs/r27_changed_windows_f1250_eco2.json runs/r27_drc_draws_f1250_eco2.json \
     runs/r29_drc_draws_f1250_eco2.json runs/r31_drc_draws_f1250_eco2.json
   drc_windows listed 135, covered 135, unchecked 0

Both exited 0. Every window that ECO 2 changed has now been drawn on
release 1.3's layouts with no judged marker. The windows that ECO 2 did not
change (cells, vias and wires compared, run 27) keep the draws of runs 13
to 16 on release 1.0 and 1.1 and of runs 20 and 21 on the grade. The draws
here used the layouts of run 30's fresh clone, equal byte for byte to
release 1.3's.

The files are runs/r31_drc_draws_eco2.json and
runs/r31_drc_draws_f1250_eco2.json (the windows of each full draw, written
by scripts/drc_windows.py --json from the draws' folders) and the two
screened lists.
