===================================================
Run 06: sign-off with only the mutant score open
===================================================

Between run 05 and this run, synthesis named the bits of unpacked arrays
as the sign-off reader does, the clock unit's root register left the scan
chains, and the ECO round repaired the one net that run 05's sign-off
extraction put 2% over the 320 ps slew limit (it also lifted hold from
9.1 to 12.3 ps in the flow's timing). The layout is that of commit
024deb4.

The sign-off command ended SIGNOFF OPEN: 27 checks passed, five had
nothing to judge, and the mutant score is the one open item.

::

   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1181 of 30327 compare points rest on 20000 random cycles
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 50 of the die's 247 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN alkalurops_cal (not signed off): 27 passed; open: mutants

.. table:: Run 05 against run 06

   ==============================  ==============  ==============  ========
   Figure                          Run 05          Run 06          Limit
   ==============================  ==============  ==============  ========
   rtl check                       68 registers    pass
                                   differ
   Worst slew, SS                  326.4 ps        within limit    320 ps
   Setup slack, func SS            +65.9 ps        +29.5 ps        0
   Hold slack, FF                  +9.1 ps         +7.4 ps         0
   Placed cells                    61,374          61,743          about
                                                                   50,000
   IR drop VDD / VSS               0.93% / 0.55%   0.93% / 0.55%   1.5%
   clk_smp / clk_h / clk_q         not measured    324.8 / 304.2   350 /
   insertion (ps)                                  / 325.5         420
   Worst crossing skew             not measured    49.9 ps         80 ps
   ==============================  ==============  ==============  ========

Setup slack fell from +65.9 to +29.5 ps with the new netlist names, which
moved the synthesis result slightly (55,582 to 55,188 cells). The worst
paths are in the filter's adder tree at SS.

The clock figures come from scripts/clock_report.tcl on this layout with
the sign-off run's SS parasitics. scripts/power_ratio.sh on the same
layout and parasitics measured 1.53 mW of standard-cell power in the idle
run against 16.06 mW under load at SS (9.55%), and 4.54% at TT, with 99.98%
of the pins annotated. On run 05's layout it had measured 9.93% and 4.65%.
The scan shift passed through all eight chains (9,829 flops). The mutant survivors are listed in
signoff/pending.
