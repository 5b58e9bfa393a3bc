=================================================================
Run 23: release 1.2's release run again, with its whole log read
=================================================================

Run 19, release 1.2's release run, ended with exit status 0, but its build
machine was replaced before the own checks' and hand-off parts of its log
were read. This run repeats it on the new machine, with sign-off command
version 1.6d, and its log was read through.

``make -j2 signoff`` was run once, in one command, from a fresh clone of
commit 9158c7a (release 1.2) with an empty build folder. It ended with exit
status 0 after 3,561 seconds (59 minutes). A first attempt from a clone in
another folder was stopped after 25 minutes and is not counted: from there
the sign-off command found no lock to compare with, and printed the lock
check as not applicable. In this run the lock check passed in all three
configurations (3 of 3 items each).

Verdicts
========

::

   SIGNOFF PASS alkalurops_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkalurops_cal_f1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkalurops_cal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each was run with --release, and its record check passed 21 of 21 items
against runs/signoff.csv. drc passed with no judged marker in each default
draw, and lvs passed 7 of 7 in each.

Byte identity
=============

.. table:: Layouts of run 23

   ============  ======================  ======================  ======================
   Layout        DEF                     Netlist                 Equal to
   ============  ======================  ======================  ======================
   1.0           facd29c9...             007a32bc...             runs 08, 09, 12 and 19
   1.1 (ECO 1)   7ace8af3...             f7e78c89...             runs 11, 12 and 19
   F1250         28fb77ed...             6e0e5224...             runs 18 and 19
   ============  ======================  ======================  ======================

Own checks and hand-off, as printed
===================================

.. table:: Own checks of run 23

   =======================================  ======================  ======================
   Check                                    Release 1.1             F1250
   =======================================  ======================  ======================
   four-state run (RTL), 4 runs             0 unknown, pass         0 unknown, pass
   scan shift, 8 chains                     9,876 flops, 0 broken   9,876 flops, 0 broken
   insertion clk_smp / clk_h / clk_q, SS    339.5 / 321.2 /         311.0 / 304.7 /
                                            335.5 ps                328.9 ps
   worst skew over crossing pairs, SS       49.4 ps                 50.2 ps
                                            (clk_smp to clk_q)      (clk_h to clk_q)
   hop_clk high / low at the pin, SS        1930.9 / 1930.1 ps      1531.8 / 1530.8 ps
   clock report, SS and FF                  0 failed                0 failed
   idle to full-load power, SS / TT         10.31% / 4.93%          8.91% / 4.56%
   SLVT share                               2.5%                    1.3% (840 cells)
   floorplan and layout check               pass, starting          pass, starting
                                            utilization 54.47%      utilization 55.58%
   two-node ring, clip clear cases          pass, 6 of 6            pass, 6 of 6
   hand-off views check                     13 passed, 0 failed     13 passed, 0 failed
   Liberty model against flat timing        SS 18.6, TT 13.3,       SS 18.3, TT 13.1,
   (worst difference)                       FF 10.7 ps              FF 10.5 ps
   abstract compared                        with 1.0's: outline,    with 1.1's: outline,
                                            162 pins and            162 pins and
                                            obstructions equal      obstructions equal
   =======================================  ======================  ======================

The own checks of the two layouts ran side by side, so their parts of the
log are interleaved; each figure was matched to its layout by the command
that printed it or by the cells it names. Every figure that the README's
tables give for release 1.1 and the grade equals the one above. At
commit 9158c7a the grade's two-node ring and clip case targets ran ECO 1's
copy of the sources, equal file for file to the grade's
(runs/r22_f1250_benches.rst); the log shows those paths.

CI
==

CI (``.ci/run`` with an empty HOME) from a fresh clone of commit b880606,
which adds the 800 ps benches, passed in 420 seconds, on cores shared with
this run.
