============================================
Run 08: sign-off pass with bit-exact checks
============================================

Between run 07 and this run the testbench came to hold the solve, the
estimates and the built taps bit for bit to the model, which found finding
F6: clk_q stopped in idle while a status snapshot was in flight, so ring
reads returned stale estimates. The engine now keeps clk_q until the ring's
copy is current (56,184 synthesized cells, 55,529 before). The GDS holds the
memories as empty cells, and the mode-select nets no longer share a name with
their buffers. The layout is that of commit 99013eb, and the command was run
with --record.

::

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x28
         note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS alkalurops_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Run 06 against run 08

   ==============================  ==============  ==============  ========
   Figure                          Run 06          Run 08          Limit
   ==============================  ==============  ==============  ========
   Setup slack, func SS            +29.5 ps        +45.1 ps        0
   Hold slack, worst (FF)          +7.4 ps         +8.9 ps         0
   Mutants, all                    22 of 30        27 of 30        26
   Mutants, control                19 of 20        18 of 20        14
   Placed cells                    61,743          61,308          about
                                                                   50,000
   IR drop VDD / VSS               0.93% / 0.55%   0.93% / 0.55%   1.5%
   clk_smp / clk_h / clk_q         324.8 / 304.2   337.0 / 319.0   350 /
   insertion (ps)                  / 325.5         / 334.5         420
   Worst crossing skew             49.9 ps         49.3 ps         80 ps
   Idle / full-load power, SS      9.55%           10.31%          15%
   ==============================  ==============  ==============  ========

The own checks ran on this layout with the run's parasitics. The clock
report gave the insertion delays above and hop_clk high for 1931.1 ps and
low for 1930.4 ps at SS (1963.8 and 1961.0 ps at FF). The idle run drew
1.68 mW of standard-cell power against 16.29 mW under load at SS (10.31%),
and 4.93% at TT, with every pin annotated. The idle figure rose from run 06
because hop_clk now runs in idle and clk_q runs until the status copy is
current. The scan shift passed through all eight chains (9,829 flops; the
three hop-clock registers stay out of the chains), and the SLVT share was
2.5%.

Mutants
=======

The default draw caught 27 of 30 over all modules and 18 of 20 in control
logic. A second draw (--seed 2, with the same RTL and testbench) caught
28 of 30 over all modules (93%) and 16 of 20 in control logic (80%). The survivors of the default draw, and what the model and the
specification say of them, are listed below. None is proved equivalent by
the command, so each stays listed here as a gap of the testbench.

.. table:: Survivors of the default draw

   =============================================  ============================================================
   Mutant                                         Reason it survives
   =============================================  ============================================================
   cal_solver.sv:565, fit_sum_ii[6] stuck at 1    changes the sum of inc_h^2 (about 2.6e9) by 64, which moves
                                                  tau by less than 1e-4 LSB; no input shows it
   cal_hop_seq.sv:148, SEQ_WRITE count constant   the count is cleared one state earlier and is not read in
                                                  between, so no output changes
   cal_ring.sv:115, hdr_addr[6] stuck at 1 in     changes only addresses 0x00 and 0x01, which are decoded
   the CTRL range compare                         first as ID and RSTAT
   cal_solver.sv:771, u_err0 ram_we stuck at 1    each error-table word is written again by the next solve
                                                  before it is read, so the extra writes are overwritten
   cal_idle.sv:62, act_cnt reset value bit 3      keeps the gates open a few cycles longer after reset, which
                                                  no port shows now that hop_clk runs free
   =============================================  ============================================================

The second draw left the survivors below that the default draw did not
draw. The same holds for them: none is proved equivalent by the command.

.. table:: Further survivors of the second draw

   =============================================  ============================================================
   Mutant                                         Reason it survives
   =============================================  ============================================================
   cal_solver.sv:566, fit_sum_ii bit 7 stuck at   as the default draw's fit_sum_ii survivor: a change of 128
   0                                              in about 2.6e9 moves tau by less than 1e-4 LSB
   cal_fir.sv:130, commit_load stuck at 0 in      a new tap set reaches the filter one word later; the
   lane_tap                                       specification does not fix the word at which a commit
                                                  applies, so the testbench does not judge it (a gap)
   cal_ring.sv:294, ~cfg_ack_ring stuck at 1      changes only the timing of the configuration handshake; the
                                                  engine still takes every bundle while clk_q runs
   cal_gather.sv:30, res_grp stuck at 0           the extra load of slot_cos falls on the clk_h edge that
                                                  captures the slot, so the captured value is the same
   cal_solver.sv:498, S_FIT_HOP case match stuck  clears resp_acc where it already holds 0 at NTAPS = 3; it
   at 1                                           would matter at NTAPS 5 or 7
   cal_solver.sv:429, gain_diff_q enable stuck    reloads the CORDIC value that is already held
   at 1
   =============================================  ============================================================
