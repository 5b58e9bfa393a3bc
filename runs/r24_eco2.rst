=====================================================================
Run 24: ECO 2 on the databases of release 1.1 and of the F1250 grade
=====================================================================

ECO 2 mends six faults of the engine that release 1.0's sources already
held, and so releases 1.1 and 1.2 too. The solver fitted with the live
HOP_BASE and HOP_STEP, the hop sequencer took a sweep's HOP_COUNT when the
solver became free instead of when the sweep ended, tau was saturated to 24
bits instead of 16, the update took LOOP_SHIFT afresh in each of its 32
cycles, a stop and a restart of CAL_EN within one solve kept its update, and
a converter reset cleared the status bundle while the ring could still be
capturing it. The patch eco/eco2/01_rtl_solve_plan_and_status.patch holds
the mend: the sequencer takes HOP_COUNT, HOP_BASE and HOP_STEP on the edge
that ends a sweep and the solver latches them when its solve starts, the
update latches LOOP_SHIFT on its first edge, tau saturates to 16 bits, a
flop keeps that CAL_EN fell during a solve, and the bundle has no reset, with
a flop (sts_loaded) that keeps the engine's clock request on until the first
snapshot after a reset. Release 1.1's testbench passed on the mended copy
unchanged.

The same patch goes into both delivered layouts as an ECO (``make
eco2-layout f1250-eco2-layout``): on release 1.1's routed database for the
1.0 GHz design, and on the grade's for F1250. Both use ECO 1's stages, with
margins of their own and the name prefix eco2\_.

Cones
=====

.. table:: Cones of ECO 2 (build/eco2/pnr/reports/cones.rpt and the grade's)

   =========================================  ========  ========
   Item                                       1.0 GHz   F1250
   =========================================  ========  ========
   New flops                                  70        70
   Flops with a new D cone                    903       903
   Input pins of another structure            7235      7764
   Not proved equal, copied as well           121       121
   Gates copied                               2135      2116
   Nets of the start layout reused            1888      1878
   Inverters added for reused complements     145       166
   Gates left without loads                   2666      2058
   =========================================  ========  ========

The 903 changed cones are the status bundle (561 bits, which lose their
reset), tau (184), the update's sums and registered steps (126), the fit's
increment (16), solve_hops (7) and eight bits of the solver's state, phase,
half and the engine's clock request. The 70 new flops are the sweep's plan
in the sequencer (32) and in the solver (32), the update's LOOP_SHIFT (4),
the stop flag and sts_loaded. The goals bound cells added and removed at
twice the estimate, 4700 and 5332 at 1.0 GHz, 4704 and 4116 on the grade.

Placement, scan and routing
===========================

New cells are placed beside their logic with every other cell locked, and
no cell of the start layouts moved. Each new flop takes a leaf clock net of
its group (at most two new flops a leaf) and is stitched into a chain ahead
of a flop of its group, and the chains end at 1243 and 1244 flops in both
layouts. Repair added 37 slew buffers and 11 hold buffers at 1.0 GHz and 32
and 4 on the grade. Setup repair aimed at 37.5 ps at 1.0 GHz, as in ECO 1,
and at 5 ps on the grade, whose worst path had 16.9 ps at sign-off. Hold
repair aimed at 9.5 ps and 5 ps.

.. table:: Sign-off figures before and after ECO 2

   ==========================  ===========  ===========  ===========  ===========
   Figure                      1.1, run 11  ECO 2 1.0    F1250, 18    ECO 2 F1250
   ==========================  ===========  ===========  ===========  ===========
   Setup slack, func SS        +45.1 ps     +45.1 ps     +16.9 ps     +16.9 ps
   Hold slack, worst (FF)      +9.2 ps      +8.9 ps      +8.3 ps      +4.1 ps
   Cells added                 n/a          2398         n/a          2388
   Cells removed               n/a          2116         n/a          2138
   Cells moved                 n/a          0            n/a          0
   Nets rerouted               n/a          8169         n/a          7974
   Placed cells                61,591       61,873       64,818       65,068
   Flops                       9876         9954         9884         9954
   Cell area                   9,071 um2    9,114 um2    9,333 um2    9,375 um2
   Wire length                 341,749 um   373,177 um   322,755 um   356,474 um
   IR drop, worst rail         0.93%        0.93%        1.14%        1.14%
   Power, sign-off workload    40.03 mW     40.07 mW     49.58 mW     49.65 mW
   ==========================  ===========  ===========  ===========  ===========

Wire length grew by about 10% in both, because the copied cones are routed
again in full beside the start layout's nets, which stay in place. The
grade's hold slack fell to the aim of its repair round.

Verdicts
========

The grade's run was made with --record at commit f4b1590, before the
testbench had the tests of the five engine faults, and its function group
was renewed with ``--record --only function`` at commit ec9315a, which has
them. The 1.0 GHz run was made with --record at commit b78f226, with the
tests. The layouts are those above (1.0 GHz DEF 3f9fea91..., grade DEF
c34a2da1...)::

   SIGNOFF PASS alkalurops_cal_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS alkalurops_cal_f1250_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL alkalurops_cal_f1250_eco2 (not signed off): 5 passed; not applicable: record

Frozen passed with 2116 and 2138 placement changes and 70 clock-tree
changes allowed, the goals with 2398 and 2388 cells added. The IR drop at
1.0 GHz is 0.93% on VDD and 0.55% on VSS. Coverage reached 97.2% of the
lines and 96.0% of the branches, and the mutant check caught 27 of 30 and 18
of 20, with the five survivors of release 1.0's default draw
(runs/r08_signoff.rst). The crossings check passed with the new reason of
the status bundle's crossing, which it reads but cannot prove: zero-delay
simulation cannot show the fault, and what holds the bundle is stated, not
checked.

Testbench
=========

The tests of the five engine faults sit in the runs hopcount, converge and
ring, whose expected values scripts/gen_solve_timing.py computes with the
reference model; ``make eco2-model-test`` checks that the testbench holds
its current block, and it fails on ECO 1's testbench, which has none.
``make eco2-before`` runs the testbench on release 1.1's RTL, where those
three runs fail on every one of the new cases and the other nine pass:

.. table:: The new tests on release 1.1's RTL and on ECO 2's

   ==========================  ====================================  ==========================
   Test                        Release 1.1 reads                     ECO 2
   ==========================  ====================================  ==========================
   plan held (fault 1)         DT0 -11688, the fit with the new      the model's DT0..7
                               plan                                  exactly
   count held (fault 2)        DT0 -830, fitted over 3 hops          fitted over 8 hops
   tau at 16 bits, pilot       DT0 -1424, DT1 10063                  within 15 of the model
   tau at 16 bits, zero input  DT1 32767, DT6 -30852                 29589, -28044 exactly
   one loop gain (fault 4)     an update with neither gain, 152 ns   one gain in each of 60
                               ahead, DT sum -81                     updates
   stop and restart (fault 5)  SWEEPS 3, DT0 1375                    SWEEPS 2, DT0 -6073
   stop inside a fit           SWEEPS 40 then 41                     no count, the manual load
   ==========================  ====================================  ==========================

Problems met
============

- The grade's first ECO failed sign-off on slew: 89 scan-enable pins of the
  solver at 0.363 ns against 0.32 at SS. The scan stage's chain trace took
  any output port on a QN net as a chain's end. On the grade's database the
  QN of u_sub.chz_data[13] drives chz_data[13] directly and also the next
  SI, so chain 4 read 192 flops, all 70 new flops went into it, and 54
  joined one scan-enable net. The trace now ends only at a scan output
  (commit f4b1590). Release 1.1's and ECO 2's 1.0 GHz DEF came out byte for
  byte as before, and the grade's chains now read 1234 and 1235.
- The ECO's margins stand in eco2.mk and reach the stages through the
  environment. eco2.mk now counts in the stage sums, so a changed margin
  redoes the stages.
- A first 1.0 GHz run without --record was stopped after its first groups
  and is not counted.

Not checked here: DRC beyond the default draw of 50 windows, and the
grade's and 1.0 GHz layouts at any other seed.
