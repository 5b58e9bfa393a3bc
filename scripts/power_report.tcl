# ----------------------------------------------------------------------------
# power_report.tcl  Standard-cell power of one activity file
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME ""] platforms asap7]]
set def_file [setting POWER_DEF build/pnr/final.def]
set spef     [setting POWER_SPEF ""]
set sdc      [setting POWER_SDC constraints/alkalurops_cal.func.sdc]
set corner   [setting POWER_CORNER SS]
set scope    [setting POWER_SCOPE alkalurops_cal_tb/dut]
set macros   [setting POWER_MACROS "fakeram7_128x64 fakeram7_256x32 fakeram7_64x28"]
set runs     [setting POWER_SAIF ""]
set least_annotated 95.0

proc finish {message} {
  puts "power_report FAIL ($message)"
  exit 1
}

# ================================================================= Load ===
if {[catch {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      read_liberty [lindex $files 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macros {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macros {
    read_lef $platform/lef/$master.lef
  }
  read_def $def_file
  read_sdc $sdc
  if {$spef eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement, not extracted"
  } elseif {[file exists $spef]} {
    sta::redirect_string_begin
    read_spef $spef
    set spef_log [sta::redirect_string_end]
    if {[regexp -line {^.*(not found|not a pin).*$} $spef_log line]} {
      error "parasitics of another layout: $line"
    }
  } else {
    error "no parasitics '$spef'"
  }
  set_propagated_clock [all_clocks]
} message]} {
  finish "cannot load: $message"
}

# ================================================================ Power ===
# Standard cells are the total less macros and pads. Each run's file covers
# every net, so a later file replaces the earlier activity in full.
foreach {run saif} $runs {
  if {![file exists $saif]} {
    finish "no activity $saif"
  }
  if {[catch {
    read_saif -scope $scope $saif
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    sta::redirect_string_begin
    report_power -digits 6
    set report [sta::redirect_string_end]
  } message]} {
    finish "$run: $message"
  }
  puts $report

  # Summary lines name a source and its pin count
  set pins 0
  set missing ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr pins $count
      if {$source eq "unannotated"} {
        set missing $count
      }
    }
  }
  set annotated [expr {$pins - ($missing eq "" ? 0 : $missing)}]
  if {$pins == 0 || $missing eq ""} {
    puts $annotation
    finish "$run: no annotation summary"
  }
  set share [expr {100.0 * $annotated / $pins}]

  set groups {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
      dict set groups $group $value
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group]} {
      finish "$run: no $group line in the power report"
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts [format "power_mw %s %s %.4f annotated_pct %.1f" $corner $run [expr {1000.0 * $cells}] $share]
  if {$share < $least_annotated} {
    finish "$run: activity for $share% of pins, $least_annotated% needed"
  }
}
