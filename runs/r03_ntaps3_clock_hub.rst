====================================================
Run 03: NTAPS = 3 with the clock hub at the centroid
====================================================

The netlist at NTAPS = 3 (54,967 cells) was laid out with the root
multiplexer and the four root gates placed together at the centroid of
their sinks (86.8, 56.3 um), ICGx5 gates, a BUFx16f after the multiplexer
and a buffered trunk from the clk_smp pin. The forwarded hop_clk leaves
through its own buffer, so the port wire no longer loads the clk_q tree.

.. table:: Clock insertion at SS, extracted (ps)

   ========  ========  ========  =======
   Clock     Run 02    Run 03    Limit
   ========  ========  ========  =======
   clk_smp   375       318.5     350
   clk_h     377       298.6     420
   clk_q     375       321.8     420
   ========  ========  ========  =======

The sign-off command's placement, electrical, routing and clocks checks
passed on this layout. Two checks failed. IR drop read 6.30% on VDD and
2.03% on VSS against 1.5%, both at the tap banks on the south edge. Hold in
the shift mode failed by 82 ps at SS on 818 endpoints, all scan hops from
ring flops into converter flops, because the layout repaired hold only
under the functional constraints.

The own clock report found one in-domain skew of 193 ps: the scan hops
into and out of u_clocks.aon_en, the one register clocked ahead of the
root gates. Its functional paths end at a gate enable, and the worst clk_smp
skew without those two hops was 45.6 ps. Crossing skew was 47.9 ps at
worst (clk_q to clk_smp).
