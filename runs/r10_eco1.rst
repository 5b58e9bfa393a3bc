===============================================================
Runs 10 and 11: ECO 1, clip flags on the release 1.0 database
===============================================================

ECO 1 adds the clip flags CLIP and CLIP_CLR to the routed database of
release 1.0 (commit 93c97b7 and later, ``make eco1-layout``). The patched RTL
is synthesized with the released script, and the ECO stage compares each
register and memory input of the new netlist with 1.0's netlist by function.
Cones that differ are copied into the 1.0 database. Where a net of the 1.0
layout carries the same function, or its complement, it is reused, so most
of the copied logic hangs on nets that already meet timing. A first trial
without that reuse copied a 15-bit compare as a ripple chain, which missed
setup by 464 ps and which the repair round left as it was.

Cones
=====

Synthesis of the patched RTL reshaped logic far from the change. Of the
register inputs, 7817 have another structure than in 1.0, and random words
and a SAT sweep separate them as follows.

.. table:: Cones of the new netlist against release 1.0

   =========================================  ======
   Item                                       Count
   =========================================  ======
   New flops                                  47
   Input pins of another structure            7817
   Differ in simulation                       584
   Not proved equal, copied as well           3
   Flops of 1.0 with a new D cone             587
   Gates copied                               914
   Nets of 1.0 reused by function             1358
   Inverters added for reused complements     69
   Gates of 1.0 left without loads            775
   =========================================  ======

The 587 flops with a new cone are the ring's status copy (553 bits, whose
load now waits for the discard flop of review finding E1), ring_out (16),
16 configuration bits of the ring, claim_status[1] and engine_busy. The
estimate of the ECO is 47 + 914 + 69 = 1030 cells added and 775 removed.
The goals of the sign-off configuration bound each at twice its estimate,
2060 and 1550.

Placement, scan and routing
===========================

Each new cell starts at the mean location of the cells that it connects to
and is legalized with every other cell locked, so no cell of 1.0 moved. Each
new flop takes the leaf clock net and scan enable of a nearby flop of its
own clock and is stitched into the chain just ahead of that flop. The chains
grew from 1228 and 1229 flops to 1234 and 1235. The router then routed the
new and changed nets incrementally, and repair added 24 slew buffers and 8
hold buffers at both corners without moving a cell.

.. table:: Release 1.0 against ECO 1, sign-off figures

   ==========================  ============  ============  ========
   Figure                      1.0 (run 08)  ECO 1         Limit
   ==========================  ============  ============  ========
   Setup slack, func SS        +45.1 ps      +45.1 ps      0
   Hold slack, worst (FF)      +8.9 ps       +9.1 ps       0
   Cells added                 n/a           1062          2060
   Cells removed               n/a           779           1550
   Cells moved                 n/a           0
   Nets rerouted               n/a           3659
   Placed cells                61,308        61,591
   Flops                       9829          9876
   Wire length                 316,226 um    341,748 um
   ==========================  ============  ============  ========

The repair round aims for hold at 9.5 ps rather than at the 8.9 ps of
release 1.0, because sign-off read two shift paths beside new flops 0.4 to
0.6 ps below the router's own extraction.

Testbench and mutants
=====================

The patched testbench checks the clip flags at the ports against its own
log of the words that clipped, in a new run (clip) and in the runs ring,
reset_conv and vectors, and the two-copy ring bench reads and clears CLIP in
both copies. To stay within twelve runs, latency and mu_min became one run
(loop). The bench passes on the patched RTL, takes 6 s for all twelve runs
and covers 96.1% of the lines and 94.7% of the branches. On the released RTL
it fails clip, ring and vectors, and the ring pair, as it must. Of 24 RTL
variants with one planted fault in the new logic, 22 failed the bench; the
two that passed are the survivor of seed 3 below and a stale-status term
of the engine that the snapshot handshake hides at the ports.

.. table:: Mutants on the patched copy

   ========  ============  =============  ===========================================
   Draw      All           Control        Mutants in the new logic
   ========  ============  =============  ===========================================
   default   27/30 (90%)   18/20 (90%)    ring read mux and clip set caught, one
                                          survivor (below)
   seed 2    27/30 (90%)   16/20 (80%)    CLIP decode and CLIP_CLR write bit caught
   seed 3    27/30 (90%)   18/20 (90%)    one survivor (below)
   ========  ============  =============  ===========================================

The survivor of the default draw inverts bit 6 of the residual's 15-bit
difference in its comparison with -2048. Since -2048 is a multiple of 128,
that bit can never move a value across it, which an enumeration of all
32,768 values confirmed, so no test can catch it. The survivor of seed 3
clears the discard flop on any ring_clk cycle instead of on the first
capture. The first capture after a ring reset falls on the first edge
after it, so both forms discard the same snapshot, and no sequence at the
ports was found that tells them apart. The other survivors lie in released
logic and are those of runs/r08_signoff.rst.

Problems met
============

- Hold repair padded 2770 ends that already met the margin with 1010
  buffers. The round now repairs only the ends that miss it (tools/).
- Scan-enable nets are held from repair, and the database refused a new
  pin on them until that hold was lifted for the connection.
- New instances named without escaped brackets left 144 nets with partial
  parasitics in sign-off. The names are now escaped as the database holds
  them.
- The chain trace of the scan stage passes through the hold inverters of the
  scan path, not only buffers.

The frozen table lists the 779 removed cells and the 47 added flops by name.
Three cells were resized in place by the repair round. They are not in the
list, because the frozen check counts no change for them. Two complete runs
of the stage from the same inputs gave the same DEF and netlist byte for
byte, and with no patch the stage returns release 1.0's DEF and netlist.

Clock leaves
============

The own clock report on run 10's layout found clk_smp's insertion delay over
its limit::

   clock_insertion_ps clk_smp  357.3 limit 350 FAIL (3804 sinks, latest u_sub.clip_clr_last$_SDFF_PP0_/CLK (rise))

The scan stage had hung each new flop on the clock leaf of its neighbour in
the chain. Six new flops of the subtractor and the filter landed on one leaf,
clknet_leaf_56__010465_, whose buffer then drove 20 ps later than in 1.0,
and the new flops sat at the far end of its wire (357 ps against 346 ps for
the leaf's old flops and 337 ps for the latest sink of 1.0). The stage now
takes, for each new flop, the leaf of its clock group whose buffer is
nearest, with at most two new flops a leaf, and the chain neighbour stays as
before. Run 11 rebuilt the ECO from commit 154da4e in 4 minutes. The frozen
table did not change, and frozen, equiv, placement, electrical, parasitics
and slack passed on the new layout. The clock report at SS then read:

.. table:: clk_smp insertion before and after the leaf choice

   ==========================  ========  ========  =======
   Figure                      Run 10    Run 11    Limit
   ==========================  ========  ========  =======
   Insertion, clk_smp          357.3 ps  339.5 ps  350 ps
   Insertion, clk_h            322.6 ps  321.2 ps  420 ps
   Insertion, clk_q            335.9 ps  335.5 ps  420 ps
   Worst crossing skew         n/a       49.4 ps   80 ps
   ==========================  ========  ========  =======

The layout of release 1.1 is shown below (runs/layout.png, drawn from the
ECO's final DEF).

.. image:: layout.png
   :width: 480
   :alt: Routed layout of release 1.1

Sign-off
========

Run 10 ran the sign-off command on this layout with ``--record`` (without
the release bars, which refuse to record), and wrote the ECO's rows of
runs/signoff.csv. Frozen passed on ports, pins, pin order, outline,
placement and clock tree against release 1.0's routed DEF::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 779 changes
         note: clock_tree: frozen.except allows 47 changes
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS alkalurops_cal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The status copy of the ring accounts for 553 of the 587 flops with a new
cone, because its load now waits for the discard flop. Resetting the ring's
status acknowledge to 1 instead, so that the engine drops a held request
during the ring reset, would also meet finding E1 and change 35 flops in
all. It was found after this layout was signed off and was not built.
