# ----------------------------------------------------------------------------
# ci_checks.tcl  Gate checks after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set faults {}

# ------------------------------------------------------------ Constraints ---
set unmatched [regexp -all -line {not found} $::sdc_log]
if {$unmatched} {
  lappend faults "$unmatched constraint names match nothing"
}

# A port that carries a generated clock (the forwarded hop_clk) is the
# reference of its outputs' budgets, not a data endpoint, so it is not counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_property $source full_name]
    }
  }
}
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set text [utl::teeStringEnd]
set count 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name] || $name in $clock_ports} {
    continue
  }
  incr count
}
if {$count} {
  lappend faults "$count unconstrained endpoints"
}

# ----------------------------------------------------------------- Macros ---
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# --------------------------------------------------------------- Supplies ---
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

# ----------------------------------------------------------------- Output ---
file mkdir $build/ci
write_db      $build/ci/place.odb
write_def     $build/ci/place.def
write_verilog $build/ci/place.v

foreach fault $faults {
  puts "CI fault: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "CI checks passed"
