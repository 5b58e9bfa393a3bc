# ----------------------------------------------------------------------------
# handoff_timing.tcl  Port timing of the flat block or its model
# ----------------------------------------------------------------------------

set side $::env(HANDOFF_SIDE)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]

foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}

if {$side eq "flat"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design alkalurops_cal
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_top
}

# ============================================================================
# Clocks
# ============================================================================

set smp_period [expr {[info exists ::env(HANDOFF_SMP_PERIOD)] ? $::env(HANDOFF_SMP_PERIOD) : 1000}]
if {$mode eq "shift"} {
  # Every flop shifts on tst_clk. hop_clk follows it, and no port budget of
  # shift mode counts from hop_clk, so it is left out.
  create_clock -name tst_clk -period 10000 [get_ports tst_clk]
} elseif {$side eq "flat"} {
  create_clock -name clk_smp  -period $smp_period [get_ports clk_smp]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]

  create_generated_clock -name clk_h -source [get_ports clk_smp] -edges {1 2 5} \
    [get_pins u_clocks.u_h_gate.u_icg/GCLK]
  create_generated_clock -name clk_q -source [get_ports clk_smp] -edges {1 2 9} \
    [get_pins u_clocks.u_q_gate.u_icg/GCLK]
  create_generated_clock -name hop_clk -source [get_ports clk_smp] -edges {1 5 9} \
    [get_ports hop_clk]
} else {
  create_clock -name clk_smp  -period $smp_period [get_ports clk_smp]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]

  # The model launches hop_idx from clk_smp and passes clk_smp to hop_clk
  # through its tree. The integrator states the division on the instance
  # pin and moves the launch back to the clk_q edge. The source is the clock
  # port, because the timer never returns from a generated clock whose
  # source is the model's own clk_smp pin.
  create_generated_clock -name hop_clk -source [get_ports clk_smp] -edges {1 5 9} \
    [get_pins u_block/hop_clk]
  set forwarded [get_pins {u_block/hop_idx[*]}]
  set_multicycle_path -setup -start 4 -from [get_clocks clk_smp] -through $forwarded \
    -to [get_clocks hop_clk]
  set_multicycle_path -hold -start 3 -from [get_clocks clk_smp] -through $forwarded \
    -to [get_clocks hop_clk]
}
set_propagated_clock [all_clocks]

# ============================================================================
# Mode and variation
# ============================================================================

set held [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $held [get_ports tst_mode]
set_case_analysis $held [get_ports scan_en]

# This timer passes no clock edge through a root gate whose test enable is
# held at 1, and would leave every converter register untimed in shift. The
# gates' test enables are held at 0 instead, which leaves the clock path
# through each gate as it is.
if {$mode eq "shift" && $side eq "flat"} {
  set_case_analysis 0 [get_pins {u_clocks.u_*_gate.u_icg/SE}]
}

# The top's derates, which also scale the model's delay arcs
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets of zero, so that the slack reads as setup, hold and
# clock-to-output at the pins
if {$mode eq "shift"} {
  set_input_delay  0 -clock tst_clk [get_ports {scan_in[*] adc_data[*] adc_valid ring_in[*]}]
  set_output_delay 0 -clock tst_clk [get_ports {scan_out[*] chz_data[*] chz_valid hop_idx[*] ring_out[*]}]
} else {
  set_input_delay  0 -clock clk_smp  [get_ports {adc_data[*] adc_valid}]
  set_input_delay  0 -clock ring_clk [get_ports {ring_in[*]}]
  set_output_delay 0 -clock clk_smp  [get_ports {chz_data[*] chz_valid}]
  set_output_delay 0 -clock ring_clk [get_ports {ring_out[*]}]
  set_output_delay 0 -clock hop_clk  [get_ports {hop_idx[*]}]
}

# ============================================================================
# Slack at each port
# ============================================================================

foreach port [get_ports *] {
  puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
