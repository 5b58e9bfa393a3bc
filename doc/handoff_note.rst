==============================
Alkalurops-CAL hand-off note
==============================

Alkalurops-CAL release 1.3 is a flat ASAP7 block of 185.06 x 123.66 um
with 12 SRAM macros, signed off at 1.0 GHz (SS, 0.63 V, 100 C, 5% OCV). It
is release 1.1 with ECO 2, which mends the engine's solve and the status
bundle's reset by 70 flops and about 2,400 gates placed in the whitespace of
1.1's routed layout. The ports, pins, outline, power grid and clock tree of
1.1 are unchanged, and no cell of 1.1 moved. The figures below were measured
on the layout of run 24, by the sign-off command and by the own scripts on
its layout and parasitics. The interface specification and the integration
notes give the ports, the protocol and the SoC constraints.


1. Clock skew (figure 1)
========================

The worst skew over every connected launch and capture register pair among
clk_smp, clk_h and clk_q is listed below against the 80 ps limit. It was
measured by scripts/clock_report.tcl on the routed design with the SS
parasitics of the sign-off run, 5% OCV and common-path removal. The script
takes each register's late and early clock arrival and the clock tree's
common pins from the timer, finds every launch register of each capture
register through the timing graph, and takes launch less capture less the
common-path credit for setup and for hold. The 20 worst pairs of each clock
pair were checked against the timer's own paths, and agreed within 0.001 ps.

.. table:: Worst skew per clock pair at SS

   ===============  ======  =====  =======  ===============================  ===================================
   Launch, capture  Skew    Check  Pairs    Launch register                  Capture register
   ===============  ======  =====  =======  ===============================  ===================================
   clk_smp          -55.8   hold   45,108   u_input.in_data[22]              u_fir.r1_data[22]
   clk_smp, clk_h   +47.3   setup  527      u_gather.slot_cos[73]            u_demod6.in_cos[1]
   clk_smp, clk_q   +48.5   setup  491      u_sub.clip[3]                    u_engine.clip_q[3]
   clk_h, clk_smp   -47.1   hold   493      u_demod2.in_cos[11]              u_gather.slot_cos[73]
   clk_h            -13.7   hold   20,966   u_demod6.in_e[5]                 u_demod6.est_q[21]
   clk_h, clk_q     -41.1   hold   320      u_demod0.est_q[23]               u_engine.est_i16[61]
   clk_q, clk_smp   -48.5   hold   3,360    u_tap_build.commit_req           u_fir.taps[191]
   clk_q, clk_h     +41.0   setup  101      u_engine.est_i16[61]             u_demod0.mu_copy[0]
   clk_q            -39.2   hold   207,136  u_engine.vcnt_last[12]           u_hop_seq.acc_wdata[183]
   ===============  ======  =====  =======  ===============================  ===================================

Skews are in ps. The worst crossing pairs are clk_smp to clk_q and clk_q to
clk_smp at 48.5 ps, and the worst pair of any kind is within clk_smp at
55.8 ps, all within 80 ps. Pairs joined only through a scan input count,
because the timer times SI in mode func as well.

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
   SS      1.69        16.40            10.31%  15%       100.0%
   TT      0.94        19.06            4.93%   15%       100.0%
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
   clk_smp  340.2 ps   350 ps
   clk_h    321.9 ps   420 ps
   clk_q    336.6 ps   420 ps
   =======  =========  ========

hop_clk is a free-running 250 MHz clock whose rising edge is the clk_q
rising edge. Its waveform at the pin, with the derates, is given below.

.. table:: hop_clk at its pin

   ======  =================  ===========  ===========
   Corner  Rise latency (ps)  High (ps)    Low (ps)
   ======  =================  ===========  ===========
   SS      439.5 to 507.5     1930.8       1930.0
   FF      245.1 to 282.0     1963.6       1960.9
   ======  =================  ===========  ===========

The latency counts from the clk_smp pin. The high and low times are the
shortest that the derates allow, each from the late edge that opens it to the
early edge that closes it. hop_idx changes after each rising edge and is
stable from 1.8 ns before the next one.


4. Supply
=========

The static IR drop from the M9 pins down is 0.93% on the worst rail in the
sign-off run of ECO 2 (run 24), against the block's 1.5% share. The SoC grid
must keep its own drop to the M9 pins of each copy within the other 1.5% of
the 3% per rail.


5. Estimates and views
======================

The memories have typical-only timing and power views. The memory paths in
the slack figures, the macro share of power (23.8 of 40.1 mW in the sign-off
workload) and its part of the IR drop are therefore estimates.

The functional Liberty models differ from the flat block's timing of the
same ports by at most 19.3 ps at SS, 14.0 ps at TT and 11.3 ps at FF. The
largest difference is at hop_idx, where the model gives no credit for the
clock path that hop_clk and the hop_idx registers share, so it lies on the
safe side. At the other ports it is at most 12.5 ps (the hold of adc_valid
at SS, also on the safe side), and no port is more than 0.6 ps optimistic.

The shift-mode models differ from the flat block's timing in mode shift by
at most 13.0 ps at SS, 10.3 ps at TT and 7.0 ps at FF, each at the hold of
adc_valid, on the safe side. At the other ports the difference is at most
0.8 ps, and no port is more than 0.5 ps optimistic. model_check.rpt and
model_check_shift.rpt in the hand-off folder list every port group.
