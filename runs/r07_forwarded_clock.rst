===========================================================
Run 07: forwarded hop clock, mode select and memory drawing
===========================================================

The layout of commit 25263c7 carries the new hop_clk (finding F1), a
divide-by-4 register on the always-on branch, and the fixed outline
(finding F2). The flow met setup by 43.5 ps and hold by 9.3 ps in its own
timing. The sign-off command was run on the layout groups (logic, layout,
decks, timing) while the testbench was being extended, so the function
checks were not part of this run.

Electrical failed at SS in both modes. The hop multiplexer now stands at the
south edge, and repair had rebuilt the constant tst_mode net through an
INVx1 at the east end of the south edge, which drove the clock hub's gates
and multiplexers over a long wire::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 13 pins over; worst u_clocks.u_aon_gate.u_icg/SE 0.3475 ns (at most 0.32)
   PASS  slack        39 of 39 items passed
   SIGNOFF FAIL alkalurops_cal (not signed off): 20 passed; failed: electrical

Repair does not size or buffer a net that case analysis holds constant, so
the flow now gives tst_mode two buffers before the second placement, one for
the hub and one for the hop multiplexer, and keeps them from repair. The
same run showed the worst hold at ring_in[7] in shift at FF (3.3 ps). In
shift the input budgets count from the mean arrival of every tst_clk flop,
and the ring flops sit 27 ps behind it, so the layout constraints now repair
ring_in and scan_in against a minimum input delay 10 ps earlier. The layout
of commit 03463a8 then passed electrical and slack.

.. table:: Before and after the two fixes

   ===========================  ==============  ==============  ========
   Figure                       25263c7         03463a8         Limit
   ===========================  ==============  ==============  ========
   Worst slew, SS               347.5 ps        within limit    320 ps
   Setup slack, func SS         +49.6 ps        +51.5 ps        0
   Hold slack, worst            +3.3 ps         +9.0 ps         0
   ===========================  ==============  ==============  ========

On the layout of commit 03463a8, scripts/clock_report.tcl with the sign-off
parasitics measured insertion delays of 336.5, 309.3 and 342.3 ps (clk_smp,
clk_h, clk_q) and a worst crossing skew of 60.4 ps (clk_h to clk_q, hold).
hop_clk was high for 1927.8 ps and low for 1927.0 ps at SS, and 1961.9 and
1959.0 ps at FF. On run 06's layout the same script fails, as it must, with
hop_clk high for 473.5 ps of 4000.

Four more DRC draws were started on that GDS (finding F5). Seed 2 passed.
Seed 3 found 86 markers of M4.S.2 (40 nm horizontal spacing) at the east
pin edges of the accumulators::

   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (102.31, 90.97) ...

The markers lie inside the memories' LEF abstracts, whose signal pins end
24 nm from their own M4 supply stripes (fakeram7_128x64 and fakeram7_256x32).
The GDS merge had drawn the abstracts as layout. The kit gives these
memories no layout, so the merge now leaves them as empty cells, and the
sign-off command takes them as black boxes at their LEF pins. On the new GDS
seed 3 passed drc and lvs. Seeds 4 and 5 were stopped, because four draws
side by side with the mutant runs loaded the machine about four times over,
and all four draws were repeated on the final GDS (run 09).
