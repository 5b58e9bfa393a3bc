# ----------------------------------------------------------------------------
# eco1_route.tcl  ECO 1: incremental global and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1_setup.tcl]

load_stage scan
load_timing 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]

# The edits took up the wires of every net they touched. The incremental
# router finds those nets without wire, and the rest keep their routes.
set open_nets 0
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && [$net getWire] eq "NULL" && $pins > 1} {
    incr open_nets
  }
}
puts "ECO route: $open_nets nets to route"

global_route -start_incremental
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build/reports/eco1_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $drt_iterations -or_seed 1
check_antennas -report_file $build/reports/eco1_route_antenna.rpt

save_stage route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco1_route
