====================================
Alkalurops-CAL F1250 hand-off note
====================================

Alkalurops-CAL F1250 release 1.3 is the speed grade of release 1.3 for a
5 GS/s converter: a flat ASAP7 block of 185.06 x 123.66 um with 12 SRAM
macros, signed off at 1.25 GHz (SS, 0.63 V, 100 C, 5% OCV). It is the grade
of release 1.2 with ECO 2, whose function is that of release 1.3 at 1.0 GHz
bit for bit, from the same RTL. Its outline, signal pins, pin layers and
order and M9 supply pins are those of release 1.3 at 1.0 GHz, so it drops
into the SoC in its place. The figures below were measured on the layout of
run 24 by the sign-off command and by the own scripts on its layout and
parasitics. The interface specification and the integration notes give the
ports, the protocol and the SoC constraints, and the changes for the SoC are
listed in section 5.


1. Clock skew (figure 1)
========================

The worst skew over every connected launch and capture register pair among
clk_smp, clk_h and clk_q is listed below against the 80 ps limit. It was
measured by scripts/clock_report.tcl on the routed design with the SS
parasitics of the sign-off run, 5% OCV and common-path removal, as for
release 1.3 at 1.0 GHz.

.. table:: Worst skew per clock pair at SS

   ===============  ======  =====  =======  ===================================  ===================================
   Launch, capture  Skew    Check  Pairs    Launch register                      Capture register
   ===============  ======  =====  =======  ===================================  ===================================
   clk_smp          +32.7   setup  45,121   u_nco.ph0[12]                        u_nco.lane_phase[12]
   clk_smp, clk_h   +33.7   setup  537      u_sub.coef_q[29]                     u_demod1.est_q[17]
   clk_smp, clk_q   -48.1   hold   489      u_fir.product[2][30]                 u_tap_build.commit_taps[46]
   clk_h, clk_smp   -34.0   hold   505      u_demod5.est_q[10]                   u_sub.coef_q[82]
   clk_h            -13.9   hold   20,974   u_demod1.in_valid                    u_demod1.est_q[1]
   clk_h, clk_q     -50.6   hold   306      u_demod1.est_i[3]                    u_hop_seq.acc_wdata[62]
   clk_q, clk_smp   +49.8   setup  3,359    u_tap_build.commit_taps[24]          u_fir.lane_tap[132]
   clk_q, clk_h     +45.1   setup  88       u_engine.vcnt_q[4]                   u_resets.rst_h
   clk_q            +37.6   setup  207,109  u_solver.phase[0]                    u_engine.u_acc4.u_ram
   ===============  ======  =====  =======  ===================================  ===================================

Skews are in ps. The worst pair of any kind is a crossing, clk_h to clk_q
at 50.6 ps, within 80 ps. It joins two registers through a scan input,
which the timer times in mode func as well. No constraint of the block holds
a multicycle path between clk_smp, clk_h and clk_q. Every crossing among
them is timed as a single-cycle path.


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
   SS      1.82        20.49            8.90%   15%       100.0%
   TT      1.10        24.08            4.55%   15%       100.0%
   ======  ==========  ===============  ======  ========  =========

1.3% of the instances are SLVT, against 2.5% at 1.0 GHz, because the
flow gives SLVT cells back to LVT wherever 15 ps of setup slack remain.


3. Clocks at the pins
=====================

Insertion delay, from the clk_smp pin to register and macro clock pins at
SS, is given below.

.. table:: Insertion delay at SS

   =======  =========  ========
   Clock    Insertion  Limit
   =======  =========  ========
   clk_smp  311.5 ps   350 ps
   clk_h    305.3 ps   420 ps
   clk_q    330.6 ps   420 ps
   =======  =========  ========

hop_clk is a free-running 312.5 MHz clock whose rising edge is the clk_q
rising edge, high for two clk_smp periods (1.6 ns). Its waveform at the pin,
with the derates, is given below.

.. table:: hop_clk at its pin

   ======  =================  ===========  ===========
   Corner  Rise latency (ps)  High (ps)    Low (ps)
   ======  =================  ===========  ===========
   SS      429.0 to 496.1     1531.7       1530.8
   FF      240.3 to 277.0     1563.7       1561.1
   ======  =================  ===========  ===========

The latency counts from the clk_smp pin. The high and low times are the
shortest that the derates allow. hop_idx changes after each rising edge and
is stable from 1.8 ns before the next one.


4. Supply
=========

The static IR drop from the M9 pins down is 1.14% on the worst rail in the
grade's sign-off run of ECO 2 (run 24), against the block's 1.5% share, with the
macros' power scaled to the grade's clocks. The SoC grid must keep its own
drop to the M9 pins of each copy within the other 1.5% of the 3% per rail.


5. What changes for the SoC
===========================

.. table:: F1250 against release 1.3 at 1.0 GHz

   ====================================  ==================  ==================
   Item                                  1.0 GHz             F1250
   ====================================  ==================  ==================
   clk_smp, clk_h, clk_q                 1.0, 2.0, 4.0 ns    0.8, 1.6, 3.2 ns
   hop_clk, high time                    4.0 ns, 2.0 ns      3.2 ns, 1.6 ns
   hop_clk low time at the phase clear   1 to 4 ns           0.8 to 3.2 ns
   Throughput                            4000 MS/s           5000 MS/s
   adc to chz latency                    7 cycles, 7.0 ns    7 cycles, 5.6 ns
   Port budgets (adc, chz, hop_idx,      450, 500, 1800,     unchanged
   ring), ps                             4500
   Outline, pins, layers, M9 pins        as 1.0              as 1.0
   Standard-cell power, full load, SS    16.40 mW            20.49 mW
   ====================================  ==================  ==================

The SoC constraints of the integration notes (section 6) hold as written:
hop_clk is stated by the edges 1, 5 and 9 of clk_smp, which give 3.2 ns with
1.6 ns high at this grade, and the multicycle paths against it keep their
edge counts. The views are the grade's own (GDS, LEF, Liberty per mode at
SS, TT and FF, SPEF, netlist, SDC for both modes), and its LEF equals that
of release 1.3 at 1.0 GHz in outline, pins, their order and obstructions.


The block's worst hold slack is +4.1 ps at FF in both modes. The six ends
under 8.3 ps (4.1 to 8.1 ps) are scan links between flops that ECO 2 added
(solve_step, solve_base and fit_step, SI pins), which carry data only in
shift. Every other end keeps 8.3 ps or more. A top that times
the two copies flat should check these ends, since flat timing can read a
block's hold a few ps lower than the block alone.


6. Estimates and views
======================

The memories have typical-only timing and power views. The memory paths in
the slack figures, the macro share of power (29.4 of 49.6 mW in the
sign-off workload) and its part of the IR drop are therefore estimates.

The functional Liberty models differ from the flat block's timing of the
same ports by at most 19.0 ps at SS, 13.8 ps at TT and 11.1 ps at FF, each
at hop_idx, where the model gives no credit for the clock path that hop_clk
and the hop_idx registers share, and no port is more than 0.5 ps
optimistic. The shift-mode models differ from the flat block's timing in
mode shift by at most 1.1 ps at SS, 0.8 ps at TT and 0.9 ps at FF, and no
port is more than 0.5 ps optimistic. model_check.rpt and
model_check_shift.rpt in the hand-off folder list every port group.
