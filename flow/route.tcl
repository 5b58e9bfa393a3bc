# ----------------------------------------------------------------------------
# route.tcl  Global route, detailed route, antenna check
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage cts
load_timing 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------- Global route ---
global_route -verbose -congestion_iterations 100 \
  -congestion_report_file $build/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage route_global
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# --------------------------------------------------------- Detailed route ---
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $drt_iterations -or_seed 1

# The kit states no antenna rules, so this check stands guard only
check_antennas -report_file $build/reports/route_antenna.rpt

save_stage route

# ---------------------------------------------------------------- Reports ---
# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage route
