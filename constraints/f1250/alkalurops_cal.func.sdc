# ----------------------------------------------------------------------------
# alkalurops_cal.func.sdc  Functional mode constraints of speed grade F1250
# ----------------------------------------------------------------------------

# Times in ps, loads in fF, as the cell libraries give them. The grade runs
# clk_smp at 1.25 GHz from a 5 GS/s converter; the divided clocks, the
# crossings and the port budgets follow from that period below. The port
# figures of the interface specification are those of release 1.1.

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the root multiplexers pass clk_smp and ring_clk, and the
# root gates follow their enables.
set_case_analysis 0 [get_ports tst_mode]

# Scan multiplexers pass functional data. The chains are timed in shift.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Converter clock clk_smp (800 ps) and its divided clocks
# ============================================================================

create_clock -name clk_smp -period 800 [get_ports clk_smp]

# clk_h (1.6 ns) and clk_q (3.2 ns) are clk_smp pulses that their root gates
# pass on every second and every fourth edge, high for the 400 ps of one
# clk_smp pulse. Both rise with clk_smp, and clk_q rises with clk_h.
create_generated_clock -name clk_h -source [get_ports clk_smp] -edges {1 2 5} \
  [get_pins u_clocks.u_h_gate.u_icg/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_smp] -edges {1 2 9} \
  [get_pins u_clocks.u_q_gate.u_icg/GCLK]

# hop_clk is the divide-by-4 register on the always-on branch, passed to
# the pin by its multiplexer: 3.2 ns, rising with clk_q and high for two
# clk_smp periods (1.6 ns). The timer traces its latency through the
# register, and the tone generator samples hop_idx on this edge at the pin.
create_generated_clock -name hop_clk -source [get_ports clk_smp] -edges {1 5 9} \
  [get_ports hop_clk]

# Setup uncertainty is 3% of each period, hold 8 ps.
set_clock_uncertainty -setup 24  [get_clocks clk_smp]
set_clock_uncertainty -setup 48  [get_clocks clk_h]
set_clock_uncertainty -setup 96  [get_clocks {clk_q hop_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk_smp clk_h clk_q hop_clk}]

# ============================================================================
# Ring clock ring_clk (100 MHz, as in release 1.1)
# ============================================================================

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ============================================================================
# Variation
# ============================================================================

# 5% on-chip variation on cells and nets, early and late.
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

# Converter: data settles 450 ps after the clock, which leaves 350 ps of the
# 800 ps period to the input register.
set converter [at_mean_arrival clk_smp]
set_input_delay  {*}$converter -max 450 [get_ports {adc_data[*] adc_valid}]
set_input_delay  {*}$converter -min 0   [get_ports {adc_data[*] adc_valid}]

# Channelizer: 500 ps of the period are its own, so the output register has
# 300 ps less the uncertainty to reach the pins.
set_output_delay {*}$converter -max 500 [get_ports {chz_data[*] chz_valid}]
set_output_delay {*}$converter -min 0   [get_ports {chz_data[*] chz_valid}]

# Tone generator: 1.8 ns before the forwarded hop_clk at the pin.
set_output_delay -clock hop_clk -max 1800 [get_ports {hop_idx[*]}]
set_output_delay -clock hop_clk -min 0    [get_ports {hop_idx[*]}]

# Register ring
set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 4500 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out[*]}]

# Scan inputs reach only the scan inputs of the chain heads, which the held
# scan_en leaves unused.
set_input_delay  {*}$converter -max 100 [get_ports {scan_in[*]}]
set_input_delay  {*}$converter -min 0   [get_ports {scan_in[*]}]

# scan_out shows the last flop of its chain, which may lie in any clock
# domain, and carries nothing while scan_en is held low. Once the chains
# exist it is bounded without a clock, to one clk_smp period, so that no
# crossing ends at it. Before scan insertion it is tied low. Shift times it.
if {[llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]} {
  set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n reaches only the clear and set pins of the converter's reset
# synchronizer. Its release is resynchronized, so the bound only keeps the
# assertion within one clk_smp period (800 ps).
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer covers removal, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches only the ring's reset synchronizer, bounded to one
# ring_clk period for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer covers removal, so no hold check applies.
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Ring and converter crossings
# ============================================================================

# Ring to converter paths end at a synchronizer's first stage or at the
# configuration copy, which the engine loads only after the request has
# passed two clk_smp stages (1.6 ns at this grade). One clk_smp period,
# 800 ps, keeps the bundle ahead of its request.
set_max_delay 800 -ignore_clock_latency \
  -from [get_clocks ring_clk] -to [get_clocks {clk_smp clk_h clk_q}]
# The clocks are asynchronous, so these crossings have no hold relation.
set_false_path -hold \
  -from [get_clocks ring_clk] -to [get_clocks {clk_smp clk_h clk_q}]

# Converter to ring paths end at the ring's synchronizers or at the status
# copy, which the ring loads two ring_clk edges (20 ns) after the request.
# One clk_q period, 3.2 ns, keeps the bundle well inside that.
set_max_delay 3200 -ignore_clock_latency \
  -from [get_clocks {clk_smp clk_h clk_q}] -to [get_clocks ring_clk]
# The clocks are asynchronous, so these crossings have no hold relation.
set_false_path -hold \
  -from [get_clocks {clk_smp clk_h clk_q}] -to [get_clocks ring_clk]
