# ----------------------------------------------------------------------------
# eco1_scan.tcl  ECO 1: clock, scan enable and chain for new flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1_setup.tcl]

load_stage place
set block [ord::get_db_block]

# ----------------------------------------------------------- Clock groups ---
# The patch names, for each new flop, the flops of 1.0 that share its clock
# net in the new netlist. They lie on leaf nets of the same tree.
set group_of [dict create]
set siblings [dict create]
foreach record [read_patch $eco_patch] {
  switch [lindex $record 0] {
    clock {
      dict set group_of [lindex $record 1] [lindex $record 2]
    }
    siblings {
      dict set siblings [lindex $record 1] [lrange $record 2 end]
    }
  }
}

# ----------------------------------------------------------------- Chains ---
# A chain runs from its scan input through SI pins, with hold buffers and
# inverters on the way, to its scan output. Only a scan output ends it: in
# the grade, a flop whose QN drives a data output directly also feeds the
# next SI of its chain.
proc next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return ""
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flop [next_in_chain [port_net "scan_in\[$chain\]"]]
  set length 0
  while {$flop ne ""} {
    dict set chain_of [$flop getName] $chain
    incr length
    set flop [next_in_chain [[$flop findITerm QN] getNet]]
  }
  lappend lengths $length
}
puts "ECO scan: chains of 1.0 $lengths"

# The chains must stay within one flop of each other, so every chain takes
# its share of the new flops. Exactly the remainder of them end one longer.
set total [expr {[tcl::mathop::+ {*}$lengths] + [dict size $group_of]}]
set floor [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]

proc room {chain} {
  global lengths floor longer
  set length [lindex $lengths $chain]
  if {$length < $floor} {
    return 1
  }
  set full 0
  foreach other $lengths {
    if {$other > $floor} {
      incr full
    }
  }
  return [expr {$length == $floor && $full < $longer}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The nearest flop of the group on a chain with room
proc next_flop {flop names} {
  set ranked {}
  foreach name $names {
    set other [find_inst $name]
    lappend ranked [list [distance $flop $other] $name $other]
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    set other [lindex $entry 2]
    if {[room [dict get $::chain_of [$other getName]]]} {
      return $other
    }
  }
  error "ECO: no chain has room for [$flop getName]"
}

# The leaf of the group whose clock buffer is nearest, with at most two new
# flops a leaf. On the leaf of its chain neighbour, six new flops of the
# subtractor came 20 ps behind the rest of clk_smp and broke its insertion
# limit, through the extra wire and the load on one buffer.
set leaf_load [dict create]
proc clock_leaf {flop names} {
  set ranked {}
  set seen {}
  foreach name $names {
    set net [[[find_inst $name] findITerm CLK] getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ranked [list [distance $flop [$iterm getInst]] [$net getName] $net]
      }
    }
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    set name [lindex $entry 1]
    if {![dict exists $::leaf_load $name] || [dict get $::leaf_load $name] < 2} {
      dict incr ::leaf_load $name
      return [lindex $entry 2]
    }
  }
  error "ECO: no clock leaf for [$flop getName]"
}

# ------------------------------------------------------ Clock, enable, SI ---
# A new flop takes a leaf clock of its group and the scan enable of its
# chosen flop of 1.0, and goes into that flop's chain just ahead of it, so a
# chain keeps its order of falling-edge, converter and ring flops.
set report [open $build/reports/eco1_scan.rpt w]
puts $report [format "%-48s %-48s %5s  %s" flop "next in chain" chain "clock net"]
dict for {name group} $group_of {
  set flop [find_inst $name]
  set next [next_flop $flop [dict get $siblings $group]]
  set chain [dict get $chain_of [$next getName]]
  set clock [clock_leaf $flop [dict get $siblings $group]]
  join_net [$flop findITerm CLK] $clock
  join_net [$flop findITerm SE] [[$next findITerm SE] getNet]

  set next_si [$next findITerm SI]
  join_net [$flop findITerm SI] [$next_si getNet]
  join_net $next_si [[$flop findITerm QN] getNet]
  dict set chain_of $name $chain
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  puts $report [format "%-48s %-48s %5d  %s" $name [$next getName] $chain [$clock getName]]
}
close $report
puts "ECO scan: [dict size $group_of] flops on clock leaves, chains now $lengths"

take_up_wires
save_stage scan
