==========================================
Run 02: first layout to GDS at NTAPS = 5
==========================================

The synthesized netlist of 61,655 cells was taken through every stage of
the flow to see whether the floorplan, grid and clock plan hold at full
size before the tap count was fixed.

The run routed with no router DRC or antenna marker and met timing in the
flow's own analysis (setup +19.7 ps at SS, hold +7.6 ps at FF with the fast
corner alone). The clock trees missed the insertion budget. The extracted
arrival at clk_smp sinks was 375 ps against 350 ps, with clk_h at 377 ps and
clk_q at 375 ps against 420 ps. The clk_q tree alone took about 240 ps
because its sinks span the die (accumulators north-east, error tables
north-west, tap banks south-west), and the balancing step padded the other
trees up to it.

.. table:: Run 02 results

   ========================  ==============  ==============
   Item                      Result          Limit
   ========================  ==============  ==============
   Placed cells              68,962          about 50,000
   Core                      192.9 x 126.9   1.5:1 at 54%
   Global-route overflow     0
   Router DRC markers        0
   Setup WNS, SS (flow)      +19.7 ps        0
   Hold WNS, FF (flow)       +7.6 ps         0
   clk_smp insertion         375 ps          350 ps
   ========================  ==============  ==============

Fix taken into run 03: the root multiplexer and the four root gates are
placed together at the centroid of their sinks behind a trunk from the
clk_smp pin, and the gates are sized up.

Not checked in this run: sign-off timing, IR drop and the views.
