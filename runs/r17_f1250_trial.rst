=========================================
Run 17: release 1.1's RTL at 800 ps
=========================================

Run 17 measured how far release 1.1 is from the F1250 speed grade before
any change was planned. Its inputs are commit c80761e: ECO 1's sources
without a change of their own, synthesized and laid out by the release
flow and its settings, with the grade's constraints (constraints/f1250).
The sign-off command ran its slack, electrical and clocks checks, and the
own clock report and power ratio ran on its parasitics, with the bench at
800 ps.

Timing
======

Synthesis estimated a miss of 33 ps at 800 ps. The placement repair met
timing with ideal clocks by swapping 6,536 cells to SLVT (14.9% of the
instances); the sizing before detailed routing gave most of them back.

.. table:: Flow timing by stage (setup at SS, hold at FF)

   ==============  ==========  =========  ==============
   Stage           WNS (ps)    Hold (ps)  SLVT
   ==============  ==========  =========  ==============
   placement       +40.7       -9.7       9,061 (14.9%)
   clock tree      +16.9       +10.0      3,828 (6.0%)
   routing         +12.3       +8.3       3,949 (6.1%)
   final           +12.0       +8.3       3,949 (6.1%)
   ==============  ==========  =========  ==============

The sign-off groups passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.8 setup_slack_ns=0.01797 hold_slack_ns=0.008333

The worst setup paths by group at SS were u_sub.q_low to q_sin (clk_smp,
+18.0 ps), u_fir.part_low to product (+19.1 ps), u_fir.m1_grp to
u_sub.q_high (+23.3 ps), u_demod1.in_e to est_q (clk_h, +65.9 ps),
u_fir.commit_ack to u_tap_build.tapsets (clk_q, +174.7 ps), hop_idx to its
pin (hop_clk, +1026 ps) and the ring bound u_ring.cfg_bundle to
u_engine.cfg (+590 ps).

Clocks and power
================

The clock report at SS::

   clock_insertion_ps clk_smp  311.0 limit 350 PASS
   clock_insertion_ps clk_h    304.7 limit 420 PASS
   clock_insertion_ps clk_q    328.9 limit 420 PASS
   clock_skew_ps clk_smp           32.7 limit 80 PASS
   clock_skew_ps crossings        -50.2 limit 80 PASS (clk_h>clk_q)
   clock_pin_ps hop_clk SS ... high 1531.8 low 1530.8 of 3200, duty 45-55% PASS

The power ratio, with the bench at 800 ps on the routed netlist::

   power_mw SS idle 2.0200
   power_mw SS workload 20.7863
   idle_power_ratio_pct SS 9.72 limit 15 PASS
   idle_power_ratio_pct TT 4.68 limit 15 PASS

The bench passed at 800 ps on the netlist and printed 5000 MS/s.

Recovery trial
==============

The recovery that the plan adds to the ECO stage (section 11.5) was tried
on run 17's ECO database in a scratch session, on the flow's extraction.
It swapped each SLVT cell with 15 ps or more of setup slack through it to
its LVT twin and kept the swap where that slack stayed at 15 ps or more:
3,109 of 3,944 such cells went back to LVT in 39 s, leaving 840 (1.3%),
and the flow's worst setup and hold slack stayed at +12.3 and +8.3 ps.
Leakage at SS fell from 0.808 to 0.720 mW.

What was not run
================

Run 17 ran no function, layout, power-grid, DRC or LVS check of the sign-off
command. It decided the plan's F1250 section and was not built further.
