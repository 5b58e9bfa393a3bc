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
set pair_checks [setting CLOCK_PAIR_CHECKS 20]
set python      [setting CLOCK_PYTHON python3]
set work_dir    [setting CLOCK_WORK ""]

set clocks          {clk_smp clk_h clk_q}
set insertion_limit {clk_smp 350 clk_h 420 clk_q 420}
set skew_limit      80
set pair_tolerance  0.5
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
# Skew is launch arrival less capture arrival, each from its clock edge,
# with the common-path credit applied as the check applies it. The credit is
# late less early arrival at the last clock pin that the two clock paths
# share. Setup takes the late launch and the early capture and subtracts the
# credit, hold takes the early launch and the late capture and adds it.

# Late and early arrival in ps of the rising clock edge at a pin. The tree
# must pass the rising edge through: a pin that only an inverted edge
# reaches has no arrival here, and the report then cannot run.
proc clock_arrival {pin clock} {
  set edge_time [[get_clocks $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach delay {max min} {
    set value ""
    set paths [$vertex path_iterator rise $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set arrival [expr {1e12 * ([$path arrival] - $edge_time)}]
      if {$value eq "" || ($delay eq "max" ? $arrival > $value : $arrival < $value)} {
        set value $arrival
      }
    }
    $paths finish
    if {$value eq ""} {
      error "no $delay arrival of $clock at [get_full_name $pin]"
    }
    lappend result $value
  }
  return $result
}

# Clock pins from the clock port to a pin, each with the clock that reaches
# it. A generated clock's path starts at its root gate, so the master's path
# to the gate's clock input is put in front where the timer traces the
# source latency through the gate. Where it does not (a gate whose enable is
# constant), the two trees share no pin and earn no credit.
proc clock_tree_path {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next] && $found eq ""} {
    set path [$paths next]
    if {[regexp { (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set found [lreverse [$path pins]]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clock path of $clock to [get_full_name $pin]"
  }
  set result [lmap step $found {list [get_full_name $step] $clock}]

  set root [lindex $found 0]
  if {[$root is_top_level_port]} {
    return $result
  }
  set master ""
  set edges [[lindex [$root vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[sta::edge_disable_reason $edge] ne ""} {
      continue
    }
    set paths [[$edge from] path_iterator rise max]
    while {[$paths has_next]} {
      set tag [[$paths next] tag]
      if {[regexp { (\S+) \^ \(genclk\) .*-to \{(\S+)\}} $tag -> name target] && $target eq $clock} {
        set master [list [[$edge from] pin] $name]
      }
    }
    $paths finish
  }
  $edges finish
  if {$master eq ""} {
    return $result
  }
  return [concat [clock_tree_path {*}$master] $result]
}

# Register clock pins, clock tree pins and the data edges that the timer
# times, for clock_pairs.py. Edges that case analysis, a loop cut or a
# disabled arc leaves out carry a reason and are not written.
proc export_pairs {directory sinks} {
  global clocks
  foreach clock $clocks {
    set falling [all_registers -fall_clock [get_clocks $clock] -clock_pins]
    if {[llength $falling]} {
      error "[get_full_name [lindex $falling 0]] takes the falling edge of $clock, which the pair analysis does not handle"
    }
  }
  set sink_channel [open $directory/sinks.tsv w]
  set index 0
  set nodes {}
  foreach clock $clocks {
    foreach pin [dict get $sinks $clock] {
      set name [get_full_name $pin]
      if {[info exists ::sink_id($name)]} {
        error "$name is reached by $::sink_clock($name) and $clock"
      }
      set ::sink_id($name) $index
      set ::sink_clock($name) $clock
      set path {}
      foreach step [clock_tree_path $pin $clock] {
        lassign $step step_name step_clock
        if {![dict exists $nodes $step_name]} {
          dict set nodes $step_name [list [dict size $nodes] $step_clock]
        }
        lappend path [lindex [dict get $nodes $step_name] 0]
      }
      lassign [clock_arrival $pin $clock] late early
      puts $sink_channel [format "%d\t%s\t%s\t%.4f\t%.4f\t%s" $index $name $clock $late $early $path]
      incr index
    }
  }
  close $sink_channel

  set node_channel [open $directory/nodes.tsv w]
  dict for {name node} $nodes {
    lassign $node node_index clock
    lassign [clock_arrival [sta::find_pin $name] $clock] late early
    puts $node_channel [format "%d\t%s\t%.4f\t%.4f" $node_index $name $late $early]
  }
  close $node_channel

  set channel [open $directory/graph.tsv w]
  set count 0
  set vertices [sta::vertex_iterator]
  while {[$vertices has_next]} {
    set vertex [$vertices next]
    set edges [$vertex out_edge_iterator]
    set from ""
    set sink ""
    while {[$edges has_next]} {
      set edge [$edges next]
      switch -- [$edge role] {
        combinational - wire { set kind E }
        "Reg Clk to Q"       { set kind L }
        setup - recovery     { set kind S }
        hold - removal       { set kind H }
        default              { continue }
      }
      if {[sta::edge_disable_reason $edge] ne ""} {
        continue
      }
      set target [$edge to]
      if {![info exists ::vertex_id($target)]} {
        set ::vertex_id($target) $count
        incr count
      }
      if {$kind eq "E"} {
        if {$from eq ""} {
          if {![info exists ::vertex_id($vertex)]} {
            set ::vertex_id($vertex) $count
            incr count
          }
          set from $::vertex_id($vertex)
        }
        puts $channel "E\t$from\t$::vertex_id($target)"
        continue
      }
      if {$sink eq ""} {
        set name [get_full_name [$vertex pin]]
        set sink [expr {[info exists ::sink_id($name)] ? $::sink_id($name) : "-"}]
      }
      if {$sink eq "-"} {
        continue
      }
      if {$kind ne "L" && ![info exists written($target)]} {
        set pin [$target pin]
        puts $channel "P\t$::vertex_id($target)\t[get_full_name $pin]\t[$pin port_name]"
        set written($target) 1
      }
      puts $channel "$kind\t$sink\t$::vertex_id($target)"
    }
    $edges finish
  }
  $vertices finish
  puts $channel "V\t$count"
  close $channel
}

# Skew and credit of the timer's own path from a launch clock pin to a
# capture data pin, from the expanded report
proc timer_skew {launch pin delay} {
  global sink_names
  if {[catch {
    captured {
      report_checks -from [sta::find_pin $launch] -to [sta::find_pin $pin] -path_delay $delay \
        -format full_clock_expanded -digits 3
    }
  } text]} {
    error "no timer path from $launch to $pin: $text"
  }
  set found [path_skews $text $sink_names]
  if {[llength $found] != 1} {
    return ""
  }
  return [lrange [lindex $found 0] 1 2]
}

# {capture_clock skew crpr launch_pin capture_pin} for each register pair in
# a report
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
    lappend found [list $capture_clock $skew $crpr $launch_pin $capture_pin]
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

  # Every connected pair, from the timer's graph and arrivals
  set started [clock seconds]
  set work $work_dir
  if {$work eq ""} {
    set work [file join [setting TMPDIR /tmp] clock_pairs.[pid]]
  }
  file mkdir $work
  set pairs {}
  set worst_pairs {}
  set failure [catch {
    export_pairs $work $sinks
    set exported [clock seconds]
    if {[catch {exec $python [file join [file dirname [info script]] clock_pairs.py] \
        --work $work --top $pair_checks 2>@1} output]} {
      error "pair analysis failed: $output"
    }
    set channel [open $work/pairs.tsv r]
    while {[gets $channel line] >= 0} {
      set fields [split $line "\t"]
      set key "[lindex $fields 1]>[lindex $fields 2]"
      switch -- [lindex $fields 0] {
        count   { dict set pairs $key count [lrange $fields 3 4] }
        worst   { dict set pairs $key worst [lrange $fields 3 end] }
        top     { dict lappend worst_pairs $key [lrange $fields 3 end] }
        default { error "unread pair line: $line" }
      }
    }
    close $channel
  } message]
  if {$work_dir eq ""} {
    file delete -force $work
  }
  if {$failure} {
    error $message
  }
  set analysed [clock seconds]

  # The timer's own path of the worst pairs, whose skew and credit must
  # agree with the pair analysis
  dict for {key pair} $pairs {
    set checked 0
    set agreed 0
    set largest 0.0
    foreach entry [dict get $worst_pairs $key] {
      lassign $entry launch capture setup hold credit setup_pin hold_pin
      foreach {check mine pin delay sign} [list setup $setup $setup_pin max 1 hold $hold $hold_pin min -1] {
        if {$mine eq "-"} {
          continue
        }
        incr checked
        set timer [timer_skew $launch $pin $delay]
        if {$timer eq ""} {
          puts "note: $key $check no timer path $launch -> $pin"
          continue
        }
        lassign $timer timer_skew timer_crpr
        set difference [expr {max(abs($timer_skew - $mine), abs($timer_crpr - $sign * $credit))}]
        set largest [expr {max($largest, $difference)}]
        if {$difference <= $pair_tolerance} {
          incr agreed
        } else {
          puts [format "note: %s %s %s -> %s: skew %.3f credit %.3f, timer %.3f and %.3f" \
            $key $check $launch $capture $mine $credit $timer_skew [expr {$sign * $timer_crpr}]]
        }
      }
    }
    dict set pairs $key checked [list $checked $agreed $largest]
  }
  set compared [clock seconds]

  puts "note: a pair is a launch and a capture register or macro clock pin joined by a data path\
    that the timer times in this mode, into a data, scan, reset or memory input. Inputs that case\
    analysis holds (scan enables) and clock gate enables are not counted."
  set crossing ""
  foreach from $clocks {
    foreach to $clocks {
      set key "$from>$to"
      set label [expr {$from eq $to ? $from : $key}]
      if {![dict exists $pairs $key]} {
        puts [format "clock_skew_ps %-15s   none (no register paths)" $label]
        continue
      }
      lassign [dict get $pairs $key worst] check skew credit launch capture
      lassign [dict get $pairs $key count] count scan_only
      set status [expr {abs($skew) <= $skew_limit ? "PASS" : "FAIL"}]
      if {$status eq "FAIL"} {
        incr failed
      }
      puts [format "clock_skew_ps %-15s %6.1f limit %d %s (%s, %d pairs, %s -> %s)" \
        $label $skew $skew_limit $status $check $count $launch $capture]
      lassign [dict get $pairs $key checked] checked agreed largest
      set status [expr {$checked > 0 && $agreed == $checked ? "PASS" : "FAIL"}]
      if {$status eq "FAIL"} {
        incr failed
      }
      puts [format "clock_pairs   %-15s %d pairs (%d only into scan inputs), timer agrees on %d of %d worst paths within %.1f ps (largest difference %.3f) %s" \
        $label $count $scan_only $agreed $checked $pair_tolerance $largest $status]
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
  puts [format "note: pairs took %d s, export %d, analysis %d, timer paths %d" \
    [expr {$compared - $started}] [expr {$exported - $started}] [expr {$analysed - $exported}] \
    [expr {$compared - $analysed}]]

  if {[forwarded_waveform $forwarded] ne "PASS"} {
    incr failed
  }
} message]} {
  finish FAIL "cannot run: $message"
}

finish [expr {$failed ? "FAIL" : "PASS"}] "checks failed $failed"
