# ----------------------------------------------------------------------------
# eco.tcl  Scripted repair round on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage route
load_timing 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# With no round asked for, the routed database passes through unchanged
if {$eco_rounds == 0} {
  save_stage eco
  exit
}

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom top

for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  report_stage eco_before_$round

  # Cells that stand keep their places, so that only new and resized ones move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  set before {}
  foreach inst [$block getInsts] {
    lappend before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose cells changed are taken up and routed again
  set old [dict create {*}$before]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name] || [dict get $old $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $drt_iterations -or_seed 1
}

save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco
