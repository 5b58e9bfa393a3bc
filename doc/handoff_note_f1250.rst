====================================
Alkalurops-CAL F1250 hand-off note
====================================

Alkalurops-CAL F1250 (release 1.2) is the speed grade of release 1.1 for a
5 GS/s converter: a flat ASAP7 block of 185.06 x 123.66 um with 12 SRAM
macros, signed off at 1.25 GHz (SS, 0.63 V, 100 C, 5% OCV). Its function is
release 1.1's bit for bit, from the same RTL, and its outline, signal pins,
pin layers and order and M9 supply pins are 1.1's, so it drops into the
SoC in 1.1's place. The figures below were measured on the layout of run 18
by the sign-off command and by the own scripts on its layout and
parasitics. The interface specification and the integration notes give the
ports, the protocol and the SoC constraints; the changes for the SoC are
listed in section 5.


1. Clock skew (figure 1)
========================

The worst skew over every launch and capture pair among clk_smp, clk_h and
clk_q is listed below against the 80 ps limit. It was measured by
scripts/clock_report.tcl on the routed design with the SS parasitics of the
sign-off run, 5% OCV and common-path removal, as for release 1.1.

.. table:: Worst skew per clock pair at SS

   ===============  ======  =====  ==================================  ==================================
   Launch, capture  Skew    Check  Launch register                     Capture register
   ===============  ======  =====  ==================================  ==================================
   clk_smp          +32.7   setup  u_nco.ph0[12]                       u_nco.lane_phase[12]
   clk_smp, clk_h   +33.8   setup  u_sub.coef_q[29]                    u_demod1.est_q[17]
   clk_smp, clk_q   -47.5   hold   u_fir.product[2][30]                u_tap_build.commit_taps[46]
   clk_h, clk_smp   -34.0   hold   u_demod5.est_q[10]                  u_sub.coef_q[82]
   clk_h            +13.5   setup  u_demod6.in_e[5]                    u_demod6.est_i[23]
   clk_h, clk_q     -50.2   hold   u_demod1.est_i[3]                   u_hop_seq.acc_wdata[62]
   clk_q, clk_smp   +48.8   setup  u_tap_build.commit_phase[2]         u_fir.lane_tap[132]
   clk_q, clk_h     +44.3   setup  u_engine.vcnt_q[4]                  u_resets.rst_h
   clk_q            +33.3   setup  u_solver.phase[0]                   u_engine.u_acc7.u_ram
   ===============  ======  =====  ==================================  ==================================

Skews are in ps. The worst pair of any kind is a crossing, clk_h to clk_q
at 50.2 ps, within 80 ps. No constraint of the block holds a multicycle
path between clk_smp, clk_h and clk_q. Every crossing among them is timed as
a single-cycle path.


2. Idle power (figure 2)
========================

The ratio of standard-cell power in idle (adc_valid low, clk_smp running)
to the sustained full-load run is listed below against the 15% limit. It was
measured by scripts/power_ratio.sh on the routed netlist, with the activity
of the testbench's idle and workload runs at the grade's 800 ps period and
the parasitics of the sign-off run.

.. table:: Idle to full-load power

   ======  ==========  ===============  ======  ========  =========
   Corner  Idle (mW)   Full load (mW)   Ratio   Limit     Annotated
   ======  ==========  ===============  ======  ========  =========
   SS      1.82        20.42            8.91%   15%       100.0%
   TT      1.10        24.01            4.56%   15%       100.0%
   ======  ==========  ===============  ======  ========  =========

1.3% of the instances are SLVT, against 2.5% in release 1.1, because the
flow gives SLVT cells back to LVT wherever 15 ps of setup slack remain.


3. Clocks at the pins
=====================

Insertion delay, from the clk_smp pin to register and macro clock pins at
SS, is given below.

.. table:: Insertion delay at SS

   =======  =========  ========
   Clock    Insertion  Limit
   =======  =========  ========
   clk_smp  311.0 ps   350 ps
   clk_h    304.7 ps   420 ps
   clk_q    328.9 ps   420 ps
   =======  =========  ========

hop_clk is a free-running 312.5 MHz clock whose rising edge is the clk_q
rising edge, high for two clk_smp periods (1.6 ns). Its waveform at the pin,
with the derates, is given below.

.. table:: hop_clk at its pin

   ======  =================  ===========  ===========
   Corner  Rise latency (ps)  High (ps)    Low (ps)
   ======  =================  ===========  ===========
   SS      428.3 to 495.4     1531.8       1530.8
   FF      239.9 to 276.6     1563.7       1561.2
   ======  =================  ===========  ===========

The latency counts from the clk_smp pin. The high and low times are the
shortest that the derates allow. hop_idx changes after each rising edge and
is stable from 1.8 ns before the next one.


4. Supply
=========

The static IR drop from the M9 pins down is 1.14% on the worst rail in the
grade's sign-off run (run 18), against the block's 1.5% share, with the
macros' power scaled to the grade's clocks. The SoC grid must keep its own
drop to the M9 pins of each copy within the other 1.5% of the 3% per rail.


5. What changes for the SoC
===========================

.. table:: F1250 against release 1.1

   ====================================  ==================  ==================
   Item                                  Release 1.1         F1250
   ====================================  ==================  ==================
   clk_smp, clk_h, clk_q                 1.0, 2.0, 4.0 ns    0.8, 1.6, 3.2 ns
   hop_clk, high time                    4.0 ns, 2.0 ns      3.2 ns, 1.6 ns
   hop_clk low time at the phase clear   1 to 4 ns           0.8 to 3.2 ns
   Throughput                            4000 MS/s           5000 MS/s
   adc to chz latency                    7 cycles, 7.0 ns    7 cycles, 5.6 ns
   Port budgets (adc, chz, hop_idx,      450, 500, 1800,     unchanged
   ring), ps                             4500
   Outline, pins, layers, M9 pins        as 1.0              as 1.1
   Standard-cell power, full load, SS    16.35 mW            20.42 mW
   ====================================  ==================  ==================

The SoC constraints of the integration notes (section 6) hold as written:
hop_clk is stated by the edges 1, 5 and 9 of clk_smp, which give 3.2 ns with
1.6 ns high at this grade, and the multicycle paths against it keep their
edge counts. The views are the grade's own (GDS, LEF, Liberty at SS, TT and
FF, SPEF, netlist, SDC for both modes), and its LEF equals 1.1's in outline,
pins, their order and obstructions.


6. Estimates and views
======================

The memories have typical-only timing and power views. The memory paths in
the slack figures, the macro share of power (29.4 of 49.6 mW in the
sign-off workload) and its part of the IR drop are therefore estimates.

The Liberty models differ from the flat block's timing of the same ports by
at most 18.3 ps at SS, 13.1 ps at TT and 10.5 ps at FF, each at hop_idx,
where the model gives no credit for the clock path that hop_clk and the
hop_idx registers share, and no port is more than 0.5 ps optimistic.
model_check.rpt in the hand-off folder lists every port group.
