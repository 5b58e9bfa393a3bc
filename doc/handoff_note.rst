==============================
Alkalurops-CAL hand-off note
==============================

Alkalurops-CAL release 1.1 is a flat ASAP7 block of 185.06 x 123.66 um
with 12 SRAM macros, signed off at 1.0 GHz (SS, 0.63 V, 100 C, 5% OCV). It
is release 1.0 with ECO 1, which adds the clip flags CLIP and CLIP_CLR
(interface specification, section 5.1) by 47 flops and about a thousand
gates placed in the whitespace of 1.0's routed layout. The ports, pins,
outline, power grid and clock tree of 1.0 are unchanged, and no cell of 1.0
moved. The figures below were measured on the layout of commit 154da4e (run
11), by the sign-off command and by the own scripts on its layout and
parasitics, and the release run (run 12) rebuilt that layout from a clean
checkout. The interface specification and the integration notes give the
ports, the protocol and the SoC constraints.


1. Clock skew (figure 1)
========================

The worst skew over every launch and capture pair among clk_smp, clk_h and
clk_q is listed below against the 80 ps limit. It was measured by
scripts/clock_report.tcl on the routed design with the SS parasitics of the
sign-off run, 5% OCV and common-path removal. For every register pair the
script reads the launch and capture clock arrivals of the worst setup and
hold path from the timer's expanded report, and takes launch less capture
less the common-path credit.

.. table:: Worst skew per clock pair at SS

   ===============  ======  =====  =============================  =============================
   Launch, capture  Skew    Check  Launch register                Capture register
   ===============  ======  =====  =============================  =============================
   clk_smp          -56.1   hold   u_input.in_data[22]            u_fir.r1_data[22]
   clk_smp, clk_h   +47.3   setup  u_gather.slot_cos[73]          u_demod6.in_cos[1]
   clk_smp, clk_q   +49.4   setup  u_sub.clip[3]                  u_engine.clip_q[3]
   clk_h, clk_smp   -47.2   hold   u_demod2.in_cos[11]            u_gather.slot_cos[73]
   clk_h            +13.2   setup  u_demod6.in_e[1]               u_demod6.est_i[8]
   clk_h, clk_q     -40.7   hold   u_demod4.est_i[13]             u_engine.est_i16[69]
   clk_q, clk_smp   -48.4   hold   u_engine.u_hop_seq.hop_inc[7]  u_sub.coef_q[23]
   clk_q, clk_h     +40.5   setup  u_engine.est_i16[61]           u_demod0.mu_copy[0]
   clk_q            -37.5   hold   u_engine.u_acc4.u_ram          u_engine.u_acc4.rdata[56]
   ===============  ======  =====  =============================  =============================

Skews are in ps. The worst crossing pair is clk_smp to clk_q at 49.4 ps,
between a clip flag and the engine's copy of it, and the worst pair of any
kind is within clk_smp at 56.1 ps, both within 80 ps.

No constraint of the block holds a multicycle path between clk_smp, clk_h and
clk_q. Every crossing among them is timed as a single-cycle path.


2. Idle power (figure 2)
========================

The ratio of standard-cell power in idle (adc_valid low, clk_smp running)
to the sustained full-load run is listed below against the 15% limit. It was
measured by scripts/power_ratio.sh on the routed netlist, with the activity
of the testbench's idle and workload runs and the parasitics of the sign-off
run.

.. table:: Idle to full-load power

   ======  ==========  ===============  ======  ========  =========
   Corner  Idle (mW)   Full load (mW)   Ratio   Limit     Annotated
   ======  ==========  ===============  ======  ========  =========
   SS      1.69        16.35            10.31%  15%       100.0%
   TT      0.94        19.00            4.93%   15%       100.0%
   ======  ==========  ===============  ======  ========  =========

The share of annotated pins is that of the standard-cell pins that the
simulation reached, in each run.


3. Clocks at the pins
=====================

Insertion delay, from the clk_smp pin to register and macro clock pins at
SS, is given below.

.. table:: Insertion delay at SS

   =======  =========  ========
   Clock    Insertion  Limit
   =======  =========  ========
   clk_smp  339.5 ps   350 ps
   clk_h    321.2 ps   420 ps
   clk_q    335.5 ps   420 ps
   =======  =========  ========

hop_clk is a free-running 250 MHz clock whose rising edge is the clk_q
rising edge. Its waveform at the pin, with the derates, is given below.

.. table:: hop_clk at its pin

   ======  =================  ===========  ===========
   Corner  Rise latency (ps)  High (ps)    Low (ps)
   ======  =================  ===========  ===========
   SS      438.6 to 506.4     1930.9       1930.1
   FF      244.5 to 281.4     1963.7       1960.9
   ======  =================  ===========  ===========

The latency counts from the clk_smp pin. The high and low times are the
shortest that the derates allow, each from the late edge that opens it to the
early edge that closes it. hop_idx changes after each rising edge and is
stable from 1.8 ns before the next one.


4. Supply
=========

The static IR drop from the M9 pins down is 0.93% on VDD and 0.55% on VSS in
the sign-off run of ECO 1 (run 10), against the block's 1.5% share. The SoC grid must keep its own drop to the M9
pins of each copy within the other 1.5% of the 3% per rail.


5. Estimates and views
======================

The memories have typical-only timing and power views. The memory paths in
the slack figures, the macro share of power (23.8 of 40.0 mW in the sign-off
workload) and its part of the IR drop are therefore estimates.

The Liberty models differ from the flat block's timing of the same ports by
at most 18.6 ps at SS, 13.3 ps at TT and 10.7 ps at FF. The largest
difference is at hop_idx, where the model gives no credit for the clock path
that hop_clk and the hop_idx registers share, so it lies on the safe side.
At the other ports it is at most 12.6 ps (the hold of adc_valid at SS, also
on the safe side), and no port is more than 0.6 ps optimistic.
model_check.rpt in the hand-off folder lists every port group.
