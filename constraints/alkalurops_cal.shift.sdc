# ----------------------------------------------------------------------------
# alkalurops_cal.shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# Times in ps, loads in fF, as the cell libraries give them.

# ============================================================================
# Mode
# ============================================================================

# Shift mode: tst_clk reaches every root, every root gate passes and both
# resets are held inactive.
set_case_analysis 1 [get_ports tst_mode]

# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Test clock tst_clk
# ============================================================================

create_clock -name tst_clk -period 10000 [get_ports tst_clk]

# hop_clk carries tst_clk out through the always-on branch and its
# multiplexer.
create_generated_clock -name hop_clk -source [get_ports tst_clk] -divide_by 1 \
  [get_ports hop_clk]

set_clock_uncertainty -setup 300 [get_clocks {tst_clk hop_clk}]
set_clock_uncertainty -hold  8   [get_clocks {tst_clk hop_clk}]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The memories have one timing view for every corner, so their own delays
# carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set test [at_mean_arrival tst_clk]

# Scan chains
set_input_delay  {*}$test -max 3000 [get_ports {scan_in[*]}]
set_input_delay  {*}$test -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0    [get_ports {scan_out[*]}]

# Functional pins, which still reach flop data inputs and leave from flops
set_input_delay  {*}$test -max 3000 [get_ports {adc_data[*] adc_valid ring_in[*]}]
set_input_delay  {*}$test -min 0    [get_ports {adc_data[*] adc_valid ring_in[*]}]
set_output_delay {*}$test -max 3000 [get_ports {chz_data[*] chz_valid hop_idx[*] ring_out[*]}]
set_output_delay {*}$test -min 0    [get_ports {chz_data[*] chz_valid hop_idx[*] ring_out[*]}]
