# ----------------------------------------------------------------------------
# alkalurops_cal.flow.sdc  Layout constraints of speed grade F1250
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] alkalurops_cal.func.sdc]

# ============================================================================
# Scan enable
# ============================================================================

# Layout times the functional clocks with scan_en free, so that the chain
# hops get their hold repair on the same trees that shift uses. scan_en
# settles while the clocks are stopped or at the 10 ns shift period, which
# the grade does not change, so half that period bounds its tree.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_smp [get_ports scan_en]
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
# scan_en changes only while no edge depends on it, so no hold check applies.
set_false_path -hold -from [get_ports scan_en]

# ============================================================================
# Shift-mode hold at the inputs
# ============================================================================

# In shift the input budgets count from the mean arrival of every flop on
# tst_clk, and the ring and chain-head flops sit behind it, so layout
# repairs these inputs against a minimum delay 10 ps earlier, as in
# release 1.1.
set_input_delay {*}$ring      -min -10 [get_ports {ring_in[*]}]
set_input_delay {*}$converter -min -10 [get_ports {scan_in[*]}]
