===================================
Run 05: first complete sign-off run
===================================

The layout of commit e80ec0b (tap-build fix, clock unit's root register out
of the chains) went through the sign-off command in full, both modes and
three corners. 26 checks passed and two failed.

::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   FAIL  rtl          5 of 6 items passed
         fail registers: 68 of 8971 registers' next states differ from the RTL: u_fir.acc[0][15], ...
         note: 864 registers of the RTL have no partner: u_fir.part_high[0][61], ...

The RTL check paired registers by name. The filter's partial products are
unpacked arrays, which the sign-off reader names by first index and bit
(u_fir.part_high[0][61]) while synthesis named them by every index
(u_fir.part_high[0][0][0]). With 864 registers unpaired, the random runs
started them apart and the accumulators behind them differed. The same
netlist names had passed in the first full run by chance. Synthesis now
names array bits the reader's way (commit of this record's successor run).

The mutant score rests on the testbench: eight survivors in the engine's
arithmetic (fit sums, CORDIC, divider), the demodulator, the gather
slots, the hop sequencer and the ring's address decoder. They go back to
the testbench as better tests.

.. table:: Run 05 figures

   =============================  ==============  ==============
   Figure                         Value           Limit
   =============================  ==============  ==============
   Setup slack, func SS           +65.9 ps        0
   Hold slack, FF (both modes)    +9.1 ps         0
   Placed cells                   61,374          about 50,000
   Die                            185.5 x 123.7   1.5:1
   Utilization                    56.8%
   IR drop VDD / VSS              0.93% / 0.55%   1.5%
   Power, workload                39.85 mW
   Router and DRC markers         0 / 0           0
   =============================  ==============  ==============
