# Alkalurops-CAL: the specification's limits for the block alkalurops_cal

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
macro_mw.fakeram7_128x64 = 1.2        # accumulator
macro_mw.fakeram7_256x32 = 1.5        # error table
macro_mw.fakeram7_64x28 = 0.8         # tap bank

# Clocks: setup uncertainty 3% of each period, hold 8 ps

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "hop_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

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

# Ports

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
figure = "bench_msps"                 # output samples per microsecond, sustained run
min = 4000

[[goal]]
figure = "bench_loop_cycles"          # residual out of the subtractor to changed subtraction
max = 14

# Outline at RTL freeze: 54% starting utilization at 1.5:1 gives a die of 185.06 x 123.66 um

[[goal]]
figure = "die_area_um2"
max = 22885
