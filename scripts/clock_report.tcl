# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of the converter clocks
# ----------------------------------------------------------------------------

# Inputs come from the environment, so that make can override each one
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def_file    [setting CLOCK_DEF build/pnr/final.def]
set netlist     [setting CLOCK_NETLIST ""]
set spef        [setting CLOCK_SPEF build/pnr/final_ss.spef]
set sdc         [setting CLOCK_SDC constraints/alkalurops_cal.func.sdc]
set top         [setting CLOCK_TOP alkalurops_cal]
set corner      [setting CLOCK_CORNER SS]
set macros      [setting CLOCK_MACROS "fakeram7_128x64 fakeram7_256x32 fakeram7_64x28"]
set group_paths [setting CLOCK_GROUP_PATHS 10000]

set clocks          {clk_smp clk_h clk_q}
set insertion_limit {clk_smp 350 clk_h 420 clk_q 420}
set skew_limit      80
set forwarded       hop_clk
set duty_range      {45.0 55.0}

proc finish {status message} {
  puts "clock_report $message $status"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Report text of a command, with its errors passed on
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# ================================================================== Load ===
proc spef_design {file} {
  set channel [open $file r]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set name ""
  for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]*)"?} $line -> name]} {
      break
    }
  }
  close $channel
  return $name
}

# A stale or partial extraction leaves clock nets without wires, and the
# timer then reports them at zero wire delay without an error.
proc check_clock_parasitics {} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set bare {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] clock drivers have no parasitics (first [lindex $bare 0])"
  }
}

proc load_design {} {
  global platform def_file netlist spef sdc top corner macros

  # Cell libraries first: the first file sets the time unit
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

  if {$netlist ne ""} {
    read_verilog $netlist
    link_design $top
  } else {
    if {[info commands read_def] eq ""} {
      error "a DEF needs openroad; give CLOCK_NETLIST to sta"
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L SL R} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $macros {
      read_lef $platform/lef/$master.lef
    }
    read_def $def_file
  }

  read_sdc $sdc

  # Placement estimates serve only to try the script before routing
  if {$spef eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement, not extracted"
    set_propagated_clock [all_clocks]
    return
  }
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  set design [spef_design $spef]
  if {$design ne $top} {
    error "parasitics $spef are for design '$design', not $top"
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
  check_clock_parasitics
}

# ================================================================ Sinks ===
# Register and macro clock pins, by the clock that reaches them. Clock gates
# are not registers, so the root gates of clk_h and clk_q are left out.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  return $sinks
}

# ============================================================ Insertion ===
# Latest arrival of the active clock edge at any sink, with the late derate.
# clk_h and clk_q propagate from the clk_smp port through their root gates,
# so each arrival already holds the source latency exactly once.
proc insertion_delay {clock pins} {
  set falling {}
  foreach pin [all_registers -fall_clock [get_clocks $clock] -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set clock_object [get_clocks $clock]
  set worst ""
  set where ""
  foreach pin $pins {
    set transition [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { (\S+) ([\^v]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      # Path arrivals are in seconds, whatever the SDC's units
      set arrival [expr {1e12 * ([$path arrival] - [$clock_object time $edge])}]
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
        set where "[get_full_name $pin] ($transition)"
      }
    }
    $paths finish
  }
  if {$worst eq ""} {
    error "no propagated arrival of $clock at its sinks"
  }
  return [list $worst $where]
}

# ================================================================= Skew ===
# The timer's own clk_skew is wrong for launches on generated clocks, so the
# clock arrivals are read from the expanded report instead. Skew is launch
# arrival less capture arrival, each from its clock edge, with the common
# path credit applied as the check applies it.
proc expanded_paths {from to delay} {
  global sinks group_paths
  return [captured {
    report_checks -from [dict get $sinks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count $group_paths -endpoint_path_count 1 \
      -format full_clock_expanded -digits 3
  }]
}

# {capture_clock skew launch_pin capture_pin} for each register pair. Ports
# and clock gate enables end without a register clock pin, so they drop out.
proc path_skews {text sink_names} {
  set found {}
  foreach block [lrange [split [string map {"\nStartpoint: " "\x01"} "\n$text"] "\x01"] 1 end] {
    regexp {^(\S+)} $block -> start
    set section 0
    set launch ""
    set capture ""
    set crpr 0.0
    foreach line [split $block "\n"] {
      if {[regexp {^\s*\S+\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $line -> time name]} {
        incr section
        set edge($section) $time
        set capture_clock $name
      } elseif {[regexp {^\s*\S+\s+(-?[\d.]+)\s+[\^v] (\S+)} $line -> time pin]} {
        if {$section == 1 && $launch eq "" && [string first "$start/" $pin] == 0} {
          set launch [list $pin $time]
        } elseif {$section == 2} {
          set capture [list $pin $time]
        }
      } elseif {$section == 2 && [regexp {^\s*(-?[\d.]+)\s+\S+\s+clock reconvergence pessimism} $line -> value]} {
        set crpr $value
      } elseif {$section == 2 && [string match "*data required time*" $line]} {
        break
      }
    }
    if {$section < 2 || $launch eq "" || $capture eq ""} {
      continue
    }
    lassign $launch launch_pin launch_time
    lassign $capture capture_pin capture_time
    if {![dict exists $sink_names $launch_pin] || ![dict exists $sink_names $capture_pin]} {
      continue
    }
    set skew [expr {($launch_time - $edge(1)) - ($capture_time - $edge(2)) - $crpr}]
    lappend found [list $capture_clock $skew $launch_pin $capture_pin]
  }
  return $found
}

# ====================================================== Forwarded clock ===
# Arrival of one edge of a generated clock at its own port, with the source
# latency that the timer traces through the divider register and the mux.
proc port_edge {port clock transition delay} {
  set clock_object [get_clocks $clock]
  set found ""
  set paths [[lindex [[sta::find_pin $port] vertices] 0] path_iterator $transition $delay]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp { (\S+) [\^v] \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set found [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no propagated $transition edge of $clock at port $port"
  }
  return $found
}

# High and low time at the pin, the shorter of each taken from the late
# edge that opens it and the early edge that closes it
proc forwarded_waveform {clock} {
  global corner duty_range
  set period [expr {1e12 * [[get_clocks $clock] period]}]
  set fall_edge [expr {1e12 * [[get_clocks $clock] time fall]}]
  set rise_late  [port_edge $clock $clock rise max]
  set rise_early [port_edge $clock $clock rise min]
  set fall_late  [port_edge $clock $clock fall max]
  set fall_early [port_edge $clock $clock fall min]
  set high [expr {$fall_early - $rise_late}]
  set low  [expr {$period + $rise_early - $fall_late}]
  lassign $duty_range low_pct high_pct
  set status PASS
  foreach value [list $high $low] {
    set pct [expr {100.0 * $value / $period}]
    if {$pct < $low_pct || $pct > $high_pct} {
      set status FAIL
    }
  }
  puts [format "clock_pin_ps %-7s %s rise %.1f..%.1f fall %.1f..%.1f high %.1f low %.1f of %.0f, duty %.0f-%.0f%% %s" \
    $clock $corner $rise_early $rise_late [expr {$fall_early - $fall_edge}] [expr {$fall_late - $fall_edge}] \
    $high $low $period $low_pct $high_pct $status]
  return $status
}

# ================================================================= Main ===
if {[catch {load_design} message]} {
  finish FAIL "cannot run: $message"
}

set failed 0
if {[catch {
  set sinks [clock_sinks]
  set sink_names {}
  foreach clock $clocks {
    if {![dict exists $sinks $clock]} {
      error "$clock reaches no register"
    }
    foreach pin [dict get $sinks $clock] {
      dict set sink_names [get_full_name $pin] $clock
    }
  }

  foreach clock $clocks {
    set pins [dict get $sinks $clock]
    lassign [insertion_delay $clock $pins] latency where
    set limit [dict get $insertion_limit $clock]
    set status [expr {$latency <= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
      incr failed
    }
    puts [format "clock_insertion_ps %-7s %6.1f limit %3d %s (%d sinks, latest %s)" \
      $clock $latency $limit $status [llength $pins] $where]
  }

  # Worst setup and hold path of each endpoint, one report per launch clock
  set pairs {}
  foreach from $clocks {
    foreach delay {max min} {
      set text [expanded_paths $from $clocks $delay]
      set groups {}
      foreach found [path_skews $text $sink_names] {
        lassign $found to skew launch_pin capture_pin
        dict incr groups $to
        set key "$from>$to"
        dict update pairs $key pair {
          dict incr pair count
          if {![dict exists $pair skew] || abs($skew) > abs([dict get $pair skew])} {
            set pair [dict merge $pair [list skew $skew check \
              [expr {$delay eq "max" ? "setup" : "hold"}] launch $launch_pin capture $capture_pin]]
          }
        }
      }
      dict for {to count} $groups {
        if {$count >= $group_paths} {
          puts "note: $from>$to $delay stopped at $group_paths paths; raise CLOCK_GROUP_PATHS"
        }
      }
    }
  }

  set crossing ""
  foreach from $clocks {
    foreach to $clocks {
      set key "$from>$to"
      set label [expr {$from eq $to ? $from : $key}]
      if {![dict exists $pairs $key]} {
        puts [format "clock_skew_ps %-15s   none (no register paths)" $label]
        continue
      }
      set pair [dict get $pairs $key]
      set skew [dict get $pair skew]
      set status [expr {abs($skew) <= $skew_limit ? "PASS" : "FAIL"}]
      if {$status eq "FAIL"} {
        incr failed
      }
      puts [format "clock_skew_ps %-15s %6.1f limit %d %s (%s, %d paths, %s -> %s)" \
        $label $skew $skew_limit $status [dict get $pair check] [dict get $pair count] \
        [dict get $pair launch] [dict get $pair capture]]
      if {$from ne $to && ($crossing eq "" || abs($skew) > abs([lindex $crossing 0]))} {
        set crossing [list $skew $key]
      }
    }
  }
  if {$crossing eq ""} {
    error "no register paths cross among $clocks"
  }
  lassign $crossing skew key
  puts [format "clock_skew_ps %-15s %6.1f limit %d %s (%s)" crossings $skew $skew_limit \
    [expr {abs($skew) <= $skew_limit ? "PASS" : "FAIL"}] $key]

  if {[forwarded_waveform $forwarded] ne "PASS"} {
    incr failed
  }
} message]} {
  finish FAIL "cannot run: $message"
}

finish [expr {$failed ? "FAIL" : "PASS"}] "checks failed $failed"
