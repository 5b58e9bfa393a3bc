# Alkalurops-CAL speed grade F1250: the block at 1.25 GHz for a 5 GS/s converter,
# a drop-in for release 1.1 in the same outline, with the same ports and pins

kind = "block"
kit = "asap7"
cells = 100000                        # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 1.5                     # the block's share of the 3% per rail; the SoC grid above its M9 pins keeps the rest

[routing]
top_layer = "M7"                      # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 carry power

[power]
corner = "SS"                         # targets hold at SS 0.63 V 100 C
macro_mw.fakeram7_128x64 = 1.5        # accumulator: 1.2 mW at 1.0 GHz, scaled with its clock to 1.25 GHz
macro_mw.fakeram7_256x32 = 1.875      # error table: 1.5 mW, scaled
macro_mw.fakeram7_64x28 = 1.0         # tap bank: 0.8 mW, scaled

# Clocks: setup uncertainty 3% of each period, hold 8 ps

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = "hop_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "tst_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports: the converter's, the channelizer's, the tone generator's and the ring's figures are unchanged

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "chz_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "hop_idx*"
modes = ["func"]
output_ns = [0.0, 1.8]
against = "pin"                       # timed from the forwarded hop_clk at its pin

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.5]

# Throughput and loop latency, printed by the testbench

[[goal]]
figure = "bench_msps"                 # output samples per microsecond, sustained run: four a cycle at 1.25 GHz
min = 5000

[[goal]]
figure = "bench_loop_cycles"          # residual out of the subtractor to changed subtraction
max = 14

# The outline of releases 1.0 and 1.1

[[goal]]
figure = "die_area_um2"
max = 22885
