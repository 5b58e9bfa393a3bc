# ----------------------------------------------------------------------------
# eco.tcl  Scripted repair round on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage route
load_timing 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom top

# ------------------------------------------------------------- Parasitics ---
# Sign-off's parasitics stand in for the router's own extraction when a
# file is given for each corner (PNR_ECO_SPEF_SLOW, PNR_ECO_SPEF_FAST).
proc load_parasitics {} {
  global corners platform
  set given 1
  foreach corner $corners {
    set name PNR_ECO_SPEF_[string toupper $corner]
    if {![info exists ::env($name)] || $::env($name) eq ""} {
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
}

load_parasitics
report_stage eco_before

# SLVT cells with slack to spare go back to LVT, a swap of twins on the
# routed layout that moves no cell or wire
if {$vt_recover_margin ne ""} {
  vt_recover $vt_recover_margin
  report_stage eco_recovered
}

# ------------------------------------------------------------------ Round ---
# A clean database passes through unchanged, so that a round never costs
# routing quality where there is nothing to mend.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "ECO entry: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
  $setup_slack $hold_slack $slew_misses $cap_misses]
if {$setup_slack >= $setup_margin && $hold_slack >= 0.0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "ECO: timing met, database passed through"
  save_stage eco
  exit
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Only new and resized cells may move while the rest keep their sites
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] new or resized cells"

# Wires of every net on a changed cell are taken up and routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $drt_iterations -or_seed 1
check_antennas -report_file $build/reports/eco_antenna.rpt

# ------------------------------------------------------------------- Fill ---
set fill_cells {}
foreach flavor $vt_flavors {
  foreach base $fill_bases {
    lappend fill_cells ${base}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement

save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco
