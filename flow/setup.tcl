# ----------------------------------------------------------------------------
# setup.tcl  Libraries, design loading and stage output
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] vt.tcl]

set build   $::env(PNR_BUILD)
set netlist $::env(PNR_NETLIST)
set sdc     $::env(PNR_SDC)
file mkdir $build $build/reports
set_thread_count $threads

# ------------------------------------------------------------------ Views ---
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Cell libraries go first in each corner: the first file sets the time unit,
# and the memories' view (ns) would otherwise make the SDC's picoseconds wrong.
# A view of one corner is written in a session of its own
if {[info exists ::env(PNR_CORNER)]} {
  set corners $::env(PNR_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach flavor $vt_flavors {
    set vt [dict get {L LVT SL SLVT R RVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
      set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
      read_liberty -corner $corner [lindex [lsort $file] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# ------------------------------------------------------------ Procedures ---
proc load_stage {stage} {
  global build netlist
  if {$stage eq ""} {
    read_verilog $netlist
    link_design $::design
  } else {
    read_db $build/$stage.odb
  }
}

# The constraint log is kept, so that a name matching nothing can fail CI.
# Behind the tree the constraints count port budgets from the mean clock
# arrival, which they find only with the tree flag set.
proc load_timing {{tree_built 0}} {
  global platform sdc clock_wire_layer m8_resistance m9_resistance dont_use
  set ::clock_tree_built $tree_built
  utl::teeStringBegin
  read_sdc $sdc
  set ::sdc_log [utl::teeStringEnd]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0.12
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0.12
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
}

proc save_stage {stage} {
  global build
  write_db  $build/$stage.odb
  write_def $build/$stage.def
  if {$::vt_report} {
    vt_report $stage
  }
}

# Hold repair, with the cells that hold buffers and sizing must not use
proc repair_hold {} {
  global hold_margin hold_dont_use
  if {$hold_dont_use ne ""} {
    set_dont_use $hold_dont_use
  }
  repair_timing -hold -hold_margin $hold_margin
  if {$hold_dont_use ne ""} {
    unset_dont_use $hold_dont_use
  }
}

proc report_stage {stage} {
  global build
  set file $build/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
  puts "---- $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach clock [get_clocks *] {
    set name [get_property $clock full_name]
    foreach {delay label} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -to $clock -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst [expr {[llength $paths] ? 1e9 : 0}]
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
      }
      puts [format "%-10s %-5s WNS %9.1f ps  TNS %11.1f ps  failing %6d" \
        $name $label $worst $total [llength $paths]]
    }
  }
  report_design_area
}
