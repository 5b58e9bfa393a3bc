=====================================================
Run 09: release 1.0 from a clean checkout
=====================================================

``make signoff`` was run once from a fresh clone of commit 9f9d9f1 with an
empty build folder. It synthesized the RTL, ran the layout flow, drew the
picture, ran the sign-off command at the release bars (``--release``), ran
the own checks on the layout and the command's parasitics, and built and
checked the hand-off folder. The sign-off command ended::

   PASS  record       21 of 21 items passed
   SIGNOFF PASS alkalurops_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 21 main figures with runs/signoff.csv,
which run 08 wrote on the layout of commit 99013eb, and found every one
equal. The routed DEF and netlist are the same files, byte for byte, as
those of run 08, so the figures of run 08 in the README and the hand-off note
hold for this layout.

A first attempt, from a clean clone of commit f63a96d with
``--release --record``, built the layout and then stopped at the sign-off
command, which refuses to write the record in a release run.
The record now comes from a run of its own (run 08), and the sign-off target
runs with ``--release`` alone (commit 9f9d9f1). No other dependency or input
was missing from the Makefile.

.. table:: Run 08 against run 09

   ==============================  ==============  ==============  ========
   Figure                          Run 08          Run 09          Limit
   ==============================  ==============  ==============  ========
   Setup slack, func SS            +45.1 ps        +45.1 ps        0
   Hold slack, worst (FF)          +8.9 ps         +8.9 ps         0
   Placed cells                    61,308          61,308          about
                                                                   50,000
   Power, workload, SS             39.96 mW        39.96 mW
   IR drop VDD / VSS               0.93% / 0.55%   0.93% / 0.55%   1.5%
   Worst crossing skew             49.3 ps         49.3 ps         80 ps
   Idle / full-load power, SS      10.31%          10.31%            15%
   ==============================  ==============  ==============  ========

Own checks and hand-off
=======================

The own checks gave the same figures as on run 08's layout: insertion delays
of 337.0, 319.0 and 334.5 ps, a worst crossing skew of 49.3 ps (clk_smp to
clk_q) and 57.2 ps within clk_smp, hop_clk high for 1931.1 ps and low for
1930.4 ps at SS (1963.8 and 1961.0 ps at FF), idle power ratios of 10.31% at
SS and 4.93% at TT with every pin annotated, the scan shift through all
eight chains (9,829 flops), no unknown control output in the four-state run,
and an SLVT share of 2.5%. The power-ratio simulations took 1580 s of the
run's 68 minutes.

The hand-off folder held every view, and its check passed 13 of 13 items.
The Liberty models differed from the flat block's port timing by at most
18.6 ps at SS, 13.3 ps at TT and 10.7 ps at FF, each at hop_idx and on the
safe side. Its manifest names commit 9f9d9f1, with runs/layout.png changed
in the tree, because the run draws the picture anew.

DRC draws
=========

The drc check ran on the final GDS with four more draws of 50 windows
(``--only drc --seed N``, each with its own output folder), beside the
default draw of run 09. No draw found a marker.

::

   PASS  drc          3 of 3 items passed     (seed 2)
   PASS  drc          3 of 3 items passed     (seed 3)
   PASS  drc          3 of 3 items passed     (seed 4)
   PASS  drc          3 of 3 items passed     (seed 5)

scripts/drc_windows.py counts the windows that the five draws covered: 146
of the die's 247. The other 101 windows were not checked by any draw.

CI
==

``.ci/run`` passed from a fresh clone of commit a2cc3aa with an empty HOME in
6 min 19 s, against about 23 minutes at run 06, with every check kept. The
function checks on the RTL now run beside the layout flow, the early
constraints run and the equivalence check, four make jobs at a time.
