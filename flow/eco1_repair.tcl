# ----------------------------------------------------------------------------
# eco1_repair.tcl  ECO 1: timing and limit repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1_setup.tcl]

load_stage route
load_timing 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom top

# ------------------------------------------------------------- Parasitics ---
# Sign-off's parasitics stand in for the router's own extraction when a
# file is given for each corner (PNR_ECO_SPEF_SLOW, PNR_ECO_SPEF_FAST).
set given 1
foreach corner $corners {
  set variable PNR_ECO_SPEF_[string toupper $corner]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    set given 0
  }
}
if {$given} {
  foreach corner $corners {
    read_spef -corner $corner $::env(PNR_ECO_SPEF_[string toupper $corner])
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
report_stage eco1_repair_before

# ------------------------------------------------------------------ Round ---
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The router's own options for these calls, where it has any, stand in a
# file of their own (PNR_ECO_REPAIR)
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
if {[info exists ::env(PNR_ECO_REPAIR)] && $::env(PNR_ECO_REPAIR) ne ""} {
  source $::env(PNR_ECO_REPAIR)
} else {
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
}
legalize $changed
puts "ECO repair: [llength $changed] new or resized cells"

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
take_up_wires
global_route -end_incremental
detailed_route -output_drc $build/reports/eco1_repair_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $drt_iterations -or_seed 1
check_antennas -report_file $build/reports/eco1_repair_antenna.rpt

save_stage repair

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco1_repair
