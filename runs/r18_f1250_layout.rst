=====================================
Run 18: the F1250 grade's layout
=====================================

Run 18 is the grade's layout: release 1.1's RTL with no patch, synthesized
at 800 ps and taken through every stage of the flow with the grade's
constraints and settings (commit 5414154). The settings add the threshold
voltage plan of the specification, section 11.5. The stages up to routing
match run 17's, and the ECO stage's recovery gave 3,109 cells back to LVT.
The sign-off command then ran every check with ``--record`` and wrote the
grade's rows of runs/signoff.csv.

Stages
======

The flow's own timing (setup at SS, hold at FF, both corners loaded in one
session) and the report of the threshold voltage after each stage:

.. table:: Flow timing and SLVT share by stage

   ==============  ========  =========  =======================  ==============
   Stage           WNS (ps)  Hold (ps)  SLVT                     Leakage at SS
   ==============  ========  =========  =======================  ==============
   synthesis       n/a       n/a        0 of 58,540              0.619 mW
   placement       +40.7     -9.7       9,061 of 60,794 (14.9%)  0.937 mW
   global route    +44.0     -11.4      (placement's)
   clock tree      +16.9     +10.0      3,828 of 63,770 (6.0%)   0.794 mW
   routing         +12.3     +8.3       3,949 of 64,818 (6.1%)   0.808 mW
   ECO, recovery   +12.3     +8.3       840 of 64,818 (1.3%)     0.720 mW
   final           +12.0     +8.3       840 (1.3%)               0.720 mW
   ==============  ========  =========  =======================  ==============

Global routing ended with 4 tracks of overflow on 4 gcell edges (release
1.0: 7 on 7), and detailed routing reached 0 violations in its fourth pass.
The placement stage's hold figure is before the clock tree and its repair.
The recovery kept every swap whose output slack stayed at 15 ps or more, so
the paths under 15 ps kept their SLVT cells and the worst slack did not
move.

Sign-off
========

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1183 of 30477 compare points rest on 20000 random cycles
   SIGNOFF PASS alkalurops_cal_f1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of run 18 against run 17 and release 1.1

   ==============================  ==========  ==========  ==================
   Figure                          Run 17      Run 18      Release 1.1 (1 GHz)
   ==============================  ==========  ==========  ==================
   Setup slack, SS                 +18.0 ps    +16.9 ps    +45.1 ps
   Hold slack, FF                  +8.3 ps     +8.3 ps     +9.2 ps
   SLVT share                      6.1%        1.3%        2.5%
   Standard-cell leakage, SS       0.81 mW     0.72 mW     0.67 mW
   Placed cells                    64,818      64,818      61,591
   Cell area                       n/a         9,333 um2   9,071 um2
   Static IR drop, worst rail      n/a         1.14%       0.93%
   ==============================  ==========  ==========  ==================

The recovery cost 1.1 ps of setup slack at sign-off, where the extraction
differs from the flow's, and nothing at FF. The bench passed at 800 ps on
the RTL and on both netlists, and printed 5000 MS/s and a loop latency of 10
cycles. The memories' typical-only views make their paths and their power an
estimate, as at release 1.1.

What was not run
================

The sign-off command's DRC deck ran on 50 of the 247 windows. The own
checks, the hand-off and the further DRC draws ran on this layout
afterwards and are recorded with the release.
