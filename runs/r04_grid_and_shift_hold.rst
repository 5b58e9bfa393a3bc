==========================================
Run 04: power grid and shift-mode hold
==========================================

The drop files of run 03 put the whole IR drop on the south edge. A single
0.288 um M6 strap carried up to 2.5 mA across u_engine.u_tap0 (about
17 mV) into the only nearby M7 strap, also 0.288 um, which ran 7.3 um to
the first M8 strap (about 14 mV).

The grid was resized from the current. The block draws 39.7 mW at SS, or
63 mA per rail, of which the memories take 22.5 mA. With 0.544 um M7 straps
every 10.8 um per net, 1.6 um M8 straps every 5.4 um, M6 to M7 cuts at a
0.078 um pitch (28 cuts per crossing) and M5 straps over the memories at
1.08 um, the estimate at a tap bank is 4 to 6 mV against the 9.45 mV
that 1.5% of 0.63 V allows.

Shift hold had two causes. Chains hopped back and forth between ring and
converter flops, and in shift the ring tree ran about 126 ps ahead of the
clk_q tree. Each chain now runs its falling-edge flops, then converter
flops, then ring flops, so it crosses trees once. The ring tree is
balanced with the converter trees from its own multiplexer, and a hold
pass under the shift constraints adds 537 buffers after the tree.

.. table:: Sign-off figures before and after

   ============================  =================  =================
   Item                          Run 03             Run 04
   ============================  =================  =================
   IR drop, VDD                  6.30%              0.93%
   IR drop, VSS                  2.03%              0.55%
   Shift hold, SS / TT / FF      -82 / -67 / -58    +19 / +13 / +9 ps
   Func setup SS / hold FF       met                +45 / +9 ps
   Global-route overflow (end)   25 tracks          3 tracks
   Router DRC markers            0                  0
   ============================  =================  =================

The M7 straps cost about 12% of the M7 tracks against 11.7% M7 use at
global route. The memories are still clocked only 15 to 30 ps ahead of the
engine's registers, so hold at their pins rests on repair.
