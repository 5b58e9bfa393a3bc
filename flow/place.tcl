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

# ------------------------------------------------------------ Mode select ---
# tst_mode is constant in both modes, so repair neither sizes nor buffers
# its net, and may rebuild it through a weak inverter. Its loads at the
# clock hub and the hop multiplexer at the south edge each get a buffer of
# their own, kept from repair.
set block [ord::get_db_block]
set mode_net [[$block findBTerm tst_mode] getNet]
set mode_groups {hub {} hop {}}
foreach iterm [$mode_net getITerms] {
  set group [expr {[string match u_clocks.u_hop_mux.* [[$iterm getInst] getName]] ? "hop" : "hub"}]
  dict lappend mode_groups $group $iterm
}
dict for {group iterms} $mode_groups {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $mode_buffer] mode_select_$group]
  set net [odb::dbNet_create $block mode_select_${group}_net]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $mode_net
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  puts "Mode select $group: [llength $iterms] loads"
}
$mode_net setDoNotTouch 1
global_connect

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
