# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitch, repair, legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set ci [expr {[info exists ::env(PNR_CI)] && $::env(PNR_CI)}]

load_stage pdn
load_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ------------------------------------------------------ Placement, first ---
# A quick wire-length placement gives the flop locations for the chains.
global_placement -density $place_density -skip_io

# ------------------------------------------------------------ Scan chains ---
stitch_scan_chains $scan_chains
buffer_scan_enable $scan_leaf_fanout $scan_buffer

# ----------------------------------------------------- Placement, second ---
global_placement -timing_driven -routability_driven -density $place_density

# CI stops here. Its placement is legalized first, because the tap rule of
# the floorplan check and of the early sign-off run is judged on rows.
if {$ci} {
  detailed_placement
  source [file join [file dirname [info script]] ci_checks.tcl]
  exit
}

# --------------------------------------------------------------- Repair ---
# Every switching port gets a buffer of its own; clock ports are left out
# and take theirs with the tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

save_stage place

# --------------------------------------------------------------- Reports ---
# A trial global route judges congestion and wire delay; its guides are
# not kept.
estimate_parasitics -placement
report_stage place
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/reports/place_congestion.rpt
estimate_parasitics -global_routing
report_stage place_groute
