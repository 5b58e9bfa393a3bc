# ----------------------------------------------------------------------------
# vt.tcl  Threshold-voltage report and recovery
# ----------------------------------------------------------------------------

# Cells come in LVT (_L) and SLVT (_SL) of one footprint, so a swap between
# them changes no placement or routing. Taps, fill and decap are left out of
# every count.

proc vt_flavor {master} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}

# Instances, their share and their leakage at the slow corner by flavor,
# to the log and to reports/vt_STAGE.rpt. The leakage of each master is
# taken from one of its instances, with the default input activity.
proc vt_report {stage} {
  global build
  set scene [sta::cmd_scene]
  foreach flavor {L SL R} {
    set count($flavor) 0
    set leak($flavor) 0.0
  }
  set per_master {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set flavor [vt_flavor $master]
    if {$flavor eq ""} {
      continue
    }
    if {![dict exists $per_master $master]} {
      dict set per_master $master [lindex [sta::instance_power $inst $scene] 2]
    }
    incr count($flavor)
    set leak($flavor) [expr {$leak($flavor) + [dict get $per_master $master]}]
  }
  set cells [expr {$count(L) + $count(SL) + $count(R)}]
  set line [format "vt_report %-8s cells %6d LVT %6d SLVT %5d (%.1f%%) RVT %d leakage_mw LVT %.3f SLVT %.3f (SS)" \
    $stage $cells $count(L) $count(SL) [expr {100.0 * $count(SL) / max($cells, 1)}] $count(R) \
    [expr {1e3 * $leak(L)}] [expr {1e3 * $leak(SL)}]]
  puts $line
  set file [open $build/reports/vt_$stage.rpt w]
  puts $file $line
  close $file
}

# Gives back SLVT where LVT keeps the setup margin: each SLVT cell, from the
# most slack to the least, is swapped to its LVT twin and kept there when the
# worst setup slack through the cell stays at or above the margin, in the
# mode and parasitics loaded. Hold only gains, since LVT is slower.
proc vt_recover {margin} {
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[vt_flavor $master] ne "SL"} {
      continue
    }
    set slack [vt_slack $inst]
    if {$slack >= $margin} {
      lappend candidates [list $inst $master $slack]
    }
  }
  set kept 0
  set tried 0
  foreach entry [lsort -real -decreasing -index 2 $candidates] {
    lassign $entry inst master
    set twin [regsub {_SL$} $master {_L}]
    if {[get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    incr tried
    set name [get_full_name $inst]
    replace_cell $name $twin
    if {[vt_slack $inst] < $margin} {
      replace_cell $name $master
    } else {
      incr kept
    }
  }
  puts [format "VT recovery: %d of %d SLVT cells with %.1f ps or more went back to LVT" $kept $tried $margin]
}

# Worst setup slack over the output pins of a cell
proc vt_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
