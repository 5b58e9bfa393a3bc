# ----------------------------------------------------------------------------
# bad_skew.sdc  Constraints of the skew case
# ----------------------------------------------------------------------------

# Times in ps, as the cell libraries give them.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_smp -period 1000 [get_ports clk_smp]
create_generated_clock -name clk_h -source [get_ports clk_smp] -edges {1 2 5} \
  [get_pins u_h_gate/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_smp] -edges {1 2 9} \
  [get_pins u_q_gate/GCLK]
create_generated_clock -name hop_clk -source [get_ports clk_smp] -edges {1 5 9} \
  [get_ports hop_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk_smp clk_h clk_q hop_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk_smp clk_h clk_q hop_clk}]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock clk_smp 100 [get_ports d_in]
