==================================================
Run 12: releases 1.0 and 1.1 from a clean checkout
==================================================

``make -j2 signoff`` was run once from a fresh clone of commit 0d41ade with
an empty build folder. It synthesized the released RTL, laid out release
1.0 and signed it off at the release bars, applied ECO 1 to the patched copy
of the sources and to 1.0's routed database and signed that off at the
release bars too, then ran the own checks on 1.1's layout, built 1.1's
hand-off folder, checked it and compared its abstract with 1.0's. The sign-off
command ended::

   PASS  record       21 of 21 items passed
   SIGNOFF PASS alkalurops_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS alkalurops_cal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's routed DEF and netlist are the same files, byte for byte, as
those of runs 08 and 09, and ECO 1's DEF and netlist are those of run 11,
whose figures the README gives. The record check compared each release's
main figures with runs/signoff.csv, which runs 08 and 10 wrote.

The figures of the two sign-off runs are listed below.

.. table:: Sign-off figures of run 12

   ==========================  ===============  ===============  ========
   Figure                      1.0              1.1              Limit
   ==========================  ===============  ===============  ========
   Setup slack, func SS        +45.1 ps         +45.1 ps         0
   Hold slack, worst (FF)      +8.9 ps          +9.2 ps          0
   Placed cells                61,308           61,591
   Cell area                   9,038 um2        9,071 um2
   Wire length                 316,226 um       341,580 um
   Power, workload, SS         39.96 mW         40.02 mW
   IR drop VDD                 0.93%            0.93%            1.5%
   Cells added / removed       n/a              1062 / 779       2060 / 1550
   Cells moved                 n/a              0
   Nets rerouted               n/a              3639             recorded
   ==========================  ===============  ===============  ========

The own checks on 1.1's layout and the parasitics of its sign-off run gave
the figures of run 11: clk_smp, clk_h and clk_q insertion of 339.5, 321.2 and
335.5 ps, a worst crossing skew of 49.4 ps (clk_smp to clk_q) and 56.1 ps
within clk_smp, hop_clk high for 1930.9 ps and low for 1930.1 ps at SS, idle
power ratios of 10.31% at SS and 4.93% at TT with every pin annotated, the
scan shift through all eight chains (9,876 flops), no unknown control output
in the four-state run, an SLVT share of 2.5% and a clean layout check. The
hand-off folder held every view of 1.1, and its check passed 13 of 13 items,
with the Liberty models within 18.6, 13.3 and 10.7 ps of the flat timing at
SS, TT and FF. The run took 70 minutes.

The last step, the comparison of 1.1's abstract with 1.0's, did not run::

   make[2]: *** No rule to make target '/alkalurops_cal.lef', needed by 'compare-lef'.  Stop.

Its target named the hand-off folder in a prerequisite, which make expands
before the hand-off include defines it. Commit ee6a25b names it in the
recipe instead. In the same build folder, at that commit, ``make
compare-lef`` then built 1.0's abstract and compared the two::

   compare_lef: outline, 162 pins and obstructions equal PASS

and ``make handoff check-handoff`` took up the hand-off note of 1.1 and
wrote the manifest anew (13 passed, 0 failed). The manifest names commit
ee6a25b and the database build/eco1/pnr. Every other step was that of commit
0d41ade, and no input of the layouts or of the sign-off runs changed
between the two commits.

Two earlier attempts were stopped. The first, from commit 8c9152c, was
stopped when the own clock report of run 10 showed clk_smp's insertion
delay over its limit (runs/r10_eco1.rst). The second, from commit 154da4e,
was stopped because a sign-off process of the first attempt, left running,
wrote into its build folder, so that its sign-off of 1.0 refused the output
folder. Every process of both attempts was ended before this run began, and
commit 0d41ade adds only documents to commit 154da4e.
