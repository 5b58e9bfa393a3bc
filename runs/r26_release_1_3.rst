===========================================================
Run 26: release 1.3 from a clean clone, both ECO 2 layouts
===========================================================

``make -j2 signoff`` was run once, in one command, from a fresh clone of
commit 7d8ad4b with an empty build folder. It built releases 1.0, 1.1 and
the F1250 grade to their routed databases, ran ECO 2 on 1.1's and on the
grade's, signed off both ECO 2 layouts at the release bars, ran the own
checks on their layouts and parasitics, and built and checked both hand-off
folders. It ended without error after 2,695 seconds (45 minutes) on 15
cores, and its whole log was read.

Verdicts
========

::

   SIGNOFF PASS alkalurops_cal_f1250_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkalurops_cal_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each was run with --release. The lock check passed 3 of 3 items at
1.0 GHz and 2 of 2 on the grade, the record check 21 of 21 in each against
runs/signoff.csv, drc with no judged marker in the default draw and lvs 7 of
7 in each.

Byte identity
=============

.. table:: Layouts of run 26

   ===============  ===========  ===========  ===========================
   Layout           DEF          Netlist      Equal to
   ===============  ===========  ===========  ===========================
   1.0              facd29c9...  007a32bc...  runs 08, 09, 12, 19 and 23
   1.1 (ECO 1)      7ace8af3...  f7e78c89...  runs 11, 12, 19 and 23
   F1250 (1.2)      28fb77ed...  6e0e5224...  runs 18, 19 and 23
   1.3, 1.0 GHz     3f9fea91...  c9e9ebcf...  run 24
   1.3, F1250       c34a2da1...  8b4fd804...  run 24
   ===============  ===========  ===========  ===========================

Own checks and hand-off
=======================

Every own check and hand-off check passed. The figures equal run 24's.

.. table:: Own checks of run 26

   ======================================  ==========================  ==========================
   Check                                   1.3 at 1.0 GHz              1.3 F1250
   ======================================  ==========================  ==========================
   four-state run (RTL), 4 runs            0 unknown                   0 unknown, also at 800 ps
   scan shift, 8 chains                    9,946 flops, 0 broken       9,946 flops, 0 broken
   insertion clk_smp, SS                   340.2 ps                    311.5 ps
   skew within a domain, SS, every pair    55.8 ps (clk_smp)           37.6 ps (clk_q)
   figure 1, SS, every pair                48.5 ps (clk_smp to clk_q)  50.6 ps (clk_h to clk_q)
   hop_clk high / low, SS                  1930.8 / 1930.0 ps          1531.7 / 1530.8 ps
   clock report, SS and FF                 0 failed                    0 failed
   idle to full-load power, SS / TT        10.31% / 4.93%              8.90% / 4.55%
   SLVT share                              2.5%                        1.3%
   layout check                            passed                      passed
   two-node ring, clip cases               pass at 1.0 ns and 800 ps   as the 1.0 GHz column
   views check, functional models          SS 19.3, TT 14.0, FF 11.3   SS 19.0, TT 13.8, FF 11.1
   views check, shift models               SS 13.0, TT 10.3, FF 7.0    SS 1.1, TT 0.8, FF 0.9
   abstract against 1.1's                  outline, 162 pins and       outline, 162 pins and
                                           obstructions equal          obstructions equal (to
                                                                       1.3 at 1.0 GHz)
   ======================================  ==========================  ==========================

The views check figures are the largest differences in ps between each
model and the flat block's timing of the same ports. DRC beyond the default
draw of 50 windows was not run.

After the run, the four-state testbench was run by hand on both routed
netlists of release 1.3, as run 22 did for the grade of release 1.2
(scripts/four_state.sh with FOUR_STATE_NETLIST and the simulator's netlist
flags). Both fail as before, and every unknown sample printed (the first
ten of each run) is scan_out:

.. table:: Four-state runs on release 1.3's routed netlists

   ==========================  =======================  ==============================
   Netlist, bench period       Unknown samples          Last unknown after rst_n rises
   ==========================  =======================  ==============================
   1.0 GHz, 1.0 ns             295 in each of 4 runs    178.5 ns
   F1250, 800 ps               61 in each of 4 runs     49.4 ns
   ==========================  =======================  ==============================

The grade's worst hold slack (+4.1 ps at FF) was followed up in the open
timer on run 26's FF parasitics and netlist, with the grade's functional
constraints. Six ends lie under the +8.3 ps of release 1.2, all scan links
between flops that ECO 2 added, at 4.1, 4.8, 6.2, 6.8, 7.7 and 8.1 ps
(solve_step[12] to [13], solve_step[10] to [11], solve_base[6] to [7], [7]
to [8], [8] to [9], fit_step[0] to [10], each at SI). The hand-off note of
the grade lists them for the SoC's flat timing.
