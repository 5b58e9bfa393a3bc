# ----------------------------------------------------------------------------
# eco1_place.tcl  ECO 1: new cells into the whitespace beside their logic
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1_setup.tcl]

load_stage netlist
set block [ord::get_db_block]

# ------------------------------------------------------- First locations ---
# Each new cell starts at the mean location of the cells it is wired to.
# Cells that touch only new cells get theirs in later passes, and every
# pass then pulls chains of new cells together. Large nets count only
# through their driver.
set pending {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend pending $inst
  }
}

proc neighbours {inst} {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $::eco_net_sample} {
      set pins [lsearch -all -inline -not [list [$net getFirstOutput]] NULL]
    }
    foreach pin $pins {
      if {[$pin getInst] ne $inst} {
        lappend others [$pin getInst]
      }
    }
  }
  return $others
}

set location [dict create]
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $pending {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[$other getPlacementStatus] ne "NONE"} {
        lassign [$other getLocation] x y
      } elseif {[dict exists $location $name]} {
        lassign [dict get $location $name] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      set point [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      dict set location [$inst getName] $point
    }
  }
}

foreach inst $pending {
  set name [$inst getName]
  if {![dict exists $location $name]} {
    error "ECO: $name is wired to no placed cell"
  }
  $inst setLocation {*}[dict get $location $name]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------- Legalization ---
legalize $pending
check_placement

set moved 0.0
foreach inst $pending {
  lassign [dict get $location [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "ECO place: %d new cells, largest move in legalization %.2f um" \
  [llength $pending] [expr {$moved / [$block getDefUnits]}]]

save_stage place
