# ----------------------------------------------------------------------------
# floorplan.tcl  Die, macros, taps, pins and scan swap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage ""
load_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# ----------------------------------------------------------- Core outline ---
# Flops are counted at the size of their scan twins, which replace them
# before placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $core_area core_x0 core_y0 core_x1 core_y1
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "Cells %.1f um2, macros %.1f um2, starting utilization %.2f%% against %.1f%%" \
  $cell_area $macro_area $utilization $target_util]

# The die stays as the SoC has planned it. A netlist that no longer fits
# stops the flow here rather than growing the outline.
if {$utilization > $max_util} {
  error [format "starting utilization %.2f%% is over %.1f%% in the fixed outline" $utilization $max_util]
}

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts [format "Core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------- Macros ---
# Signal pins sit on the west edge of every memory, so each pair faces
# across its own channel: the west member is mirrored (MY), the east one R0.
# Macro origins are kept on the M4 track pitch in y, so that the pins stay on
# track; x is left free so that back-to-back macros abut exactly.
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put_macro {inst x y orient} {
  set x [expr {round($x * $::dbu) / double($::dbu)}]
  set y [snap_up $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {master} {
  set m [$::db findMaster $master]
  return [list [um [$m getWidth]] [um [$m getHeight]]]
}

# Accumulators: two tiers of two facing pairs, flush with the north-east
# corner. A few M4 tracks between the tiers keep the top pins of the lower
# tier reachable; no row fits there.
lassign [macro_size fakeram7_128x64] acc_w acc_h
set accumulators [macros_of fakeram7_128x64]
set acc_x0 [expr {$core_x1 - 4 * $acc_w - 2 * $macro_channel}]
set column_x [list $acc_x0 \
  [expr {$acc_x0 + $acc_w + $macro_channel}] \
  [expr {$acc_x0 + 2 * $acc_w + $macro_channel}] \
  [expr {$acc_x0 + 3 * $acc_w + 2 * $macro_channel}]]
foreach inst $accumulators {
  regexp {u_acc(\d+)} [$inst getName] -> index
  set tier [expr {$index / 4}]
  set column [expr {$index % 4}]
  set y [expr {$core_y1 - ($tier + 1) * $acc_h - $tier * $tier_gap}]
  put_macro $inst [lindex $column_x $column] $y [expr {$column % 2 ? "R0" : "MY"}]
}

# Error tables: one facing pair in the north-west corner
lassign [macro_size fakeram7_256x32] err_w err_h
foreach inst [macros_of fakeram7_256x32] {
  regexp {u_err(\d+)} [$inst getName] -> index
  set x [expr {$core_x0 + $index * ($err_w + $macro_channel)}]
  put_macro $inst $x [expr {$core_y1 - $err_h}] [expr {$index ? "R0" : "MY"}]
}

# Tap banks: one facing pair on the south edge, in the west
lassign [macro_size fakeram7_64x28] tap_w tap_h
foreach inst [macros_of fakeram7_64x28] {
  regexp {u_tap(\d+)} [$inst getName] -> index
  set x [expr {$core_x0 + $index * ($tap_w + $macro_channel)}]
  put_macro $inst $x $core_y0 [expr {$index ? "R0" : "MY"}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %-28s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# ------------------------------------------------------------------- Taps ---
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep-out around every macro, matching the rows cut by the tap step
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}] \
      [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}]
  }
}

# ------------------------------------------------------------------- Pins ---
# West and east pins share one slot per lane bit, so a lane leaves at the
# height where it enters. The slots fill the macro-free band.
set band_y0 [expr {$core_y0 + $tap_h + $pin_edge_margin}]
set band_y1 [expr {$core_y1 - 2 * $acc_h - $tier_gap - $pin_edge_margin}]
set west {clk_smp rst_n}
set east {{} {}}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend west "adc_data\[$bit\]"
  lappend east "chz_data\[$bit\]"
}
lappend west adc_valid
lappend east chz_valid

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set slot_pitch [expr {($band_y1 - $band_y0) / ([llength $west] - 1)}]
set m4_track 0.048
for {set slot 0} {$slot < [llength $west]} {incr slot} {
  set y [expr {[snap [expr {$band_y1 - $slot * $slot_pitch}] $m4_track] + 0.012}]
  place_pin -pin_name [lindex $west $slot] -layer $pin_layer_side \
    -location [list $die_x0 $y] -force_to_die_boundary
  if {[lindex $east $slot] ne ""} {
    place_pin -pin_name [lindex $east $slot] -layer $pin_layer_side \
      -location [list $die_x1 $y] -force_to_die_boundary
  }
}

# South edge: hop index with its clock, the ring, then test pins, spread
# evenly. Each chain's input and output stand together in the middle of the
# slice of the die that the chain covers, and the others give way to them.
set south {hop_clk}
for {set bit 0} {$bit < 6} {incr bit} { lappend south "hop_idx\[$bit\]" }
lappend south ring_clk ring_rst_n
for {set bit 0} {$bit < 16} {incr bit} { lappend south "ring_in\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { lappend south "ring_out\[$bit\]" }
lappend south tst_clk tst_mode scan_en

set south_x0 [expr {$core_x0 + 2 * $tap_w + $macro_channel + $pin_edge_margin}]
set south_x1 [expr {$core_x1 - $pin_edge_margin}]
set south_pitch [expr {($south_x1 - $south_x0) / ([llength $south] - 1)}]
set wanted {}
for {set slot 0} {$slot < [llength $south]} {incr slot} {
  lappend wanted [list [expr {$south_x0 + $slot * $south_pitch}] [lindex $south $slot]]
}
set slice [expr {($core_x1 - $core_x0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $slice}]
  lappend wanted [list [expr {$x - 0.01}] "scan_in\[$chain\]"]
  lappend wanted [list $x "scan_out\[$chain\]"]
}

set m5_track 0.048
set previous -1e9
foreach pin [lsort -real -index 0 $wanted] {
  lassign $pin x name
  set x [expr {max($x, $previous + $south_min_pitch)}]
  set previous $x
  place_pin -pin_name $name -layer $pin_layer_south \
    -location [list [expr {[snap $x $m5_track] + 0.012}] $die_y0] -force_to_die_boundary
}

# ------------------------------------------------------------------- Scan ---
swap_scan_flops

save_stage floorplan
