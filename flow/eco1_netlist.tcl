# ----------------------------------------------------------------------------
# eco1_netlist.tcl  ECO 1: new cones into the 1.0 database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1_setup.tcl]

read_db $eco_start
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Fill goes now and comes back at the end, so that new cells find room
remove_fillers
set unfilled_cells [llength [$block getInsts]]

# ---------------------------------------------------------- Cells and nets ---
# New flops are made as their scan twins at once, so that placement
# legalizes the cell that stays.
proc create_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name of $master not created"
  }
  return $inst
}

set records [read_patch $eco_patch]
set added {}
foreach record $records {
  lassign $record kind name master
  switch $kind {
    net {
      if {[odb::dbNet_create $block $name] eq "NULL"} {
        error "ECO: net $name not created"
      }
    }
    cell {
      lappend added [create_cell $name $master]
    }
    flop {
      set twin [scan_twin $master]
      if {$twin eq ""} {
        error "ECO: flop $name of $master has no scan twin"
      }
      lappend added [create_cell $name $twin]
    }
  }
}

# ------------------------------------------------------------ Connections ---
# A pin of a cell of 1.0 leaves its old net, whose driver may then be dead
set orphans {}
foreach record $records {
  lassign $record kind name pin net_name
  if {$kind ne "pin"} {
    continue
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $name"
  }
  set old [join_net $iterm [find_net $net_name]]
  if {$old ne "NULL"} {
    lappend orphans [$old getName]
  }
}
global_connect

# ------------------------------------------------------------------ Sweep ---
# A gate goes when none of its outputs is read. Flops, memories, clock
# cells and cells kept from repair stay whatever they drive.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [has_loads $net]} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue [lsort -unique $orphans]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![removable $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$other ne "NULL" && [$pin isInputSignal] && ![$other isSpecial]} {
        lappend queue [$other getName]
        touch $other
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    break
  }

  # A net that nothing reads any more goes with its wire
  set net [$block findNet $name]
  if {$net ne "NULL" && ![has_loads $net]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

take_up_wires

# ----------------------------------------------------------------- Report ---
set report [open $build/reports/eco1_netlist.rpt w]
puts $report "Cells added [llength $added], removed [llength $removed]"
puts $report "\nRemoved cells"
foreach name [lsort $removed] {
  puts $report "  $name"
}
close $report
puts "ECO netlist: $start_cells cells at the start, [expr {$start_cells - $unfilled_cells}] fill\
  removed, [llength $added] cells added, [llength $removed] removed"

save_stage netlist
