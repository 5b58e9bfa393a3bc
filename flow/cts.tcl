# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, memory clocks, post-tree repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage place
load_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ---------------------------------------------------------- Memory clocks ---
# The tree builder would give the memories a macro tree of their own, which
# clocks them far from their wrapper registers. Their clock pins leave the
# clock here and join the clk_q register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
      lappend memory_clocks $inst
    }
  }
}

# ------------------------------------------------------------------ Trees ---
# Every net that clocks more than a handful of registers gets a tree of its
# own, so each root gate drives its own tree. The root net between the root
# multiplexer and the gates keeps no tree and reaches every gate early.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

set roots {}
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      incr sinks
    }
  }
  if {$sinks > $clock_root_min_sinks} {
    lappend roots [$net getName]
  }
}
puts "Clock tree roots: $roots"

# The clock pin sits on the west edge, far from the root multiplexer, so a
# strong buffer at the pin drives the trunk.
set pin [lindex [[$block findBTerm clk_smp] getBPins] 0]
set box [$pin getBBox]
set dbu [$block getDefUnits]
insert_buffer -buffer_cell $clock_port_buffer -net clk_smp -buffer_name clock_port \
  -net_name clock_port -location [list [expr {double([$box xMax]) / $dbu + 2.0}] \
  [expr {double([$box yMin]) / $dbu}]]

create_ndr -name $clock_ndr -spacing {M5:M7 *2}
clock_tree_synthesis -clk_nets $roots -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew -apply_ndr none

# Every clock net above the registers takes the wide rule on M5 to M7
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[is_register [$iterm getInst]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr $clock_ndr -net [$net getName]
  }
}

# ---------------------------------------------------- Memory clocks, back ---
# Each memory hangs on the clk_q tree one level above the leaf that clocks
# its nearest wrapper register, through a buffer of its own beside the clock
# pin, so that it sees the leaf latency with a sharp edge.
foreach inst $memory_clocks {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  lassign [[$inst findITerm clk] getAvgXY] ok mx my
  set best ""
  set best_distance 1e12
  foreach flop [$block getInsts] {
    if {[string first $wrapper [$flop getName]] != 0 || ![is_register $flop]} {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $mx) + abs($fy - $my)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock_pin
    }
  }
  if {$best eq ""} {
    error "no wrapper register near [$inst getName]"
  }
  set leaf_driver [[[$best getNet] getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  [$inst findITerm clk] connect $parent
  insert_buffer -buffer_cell $clock_memory_buffer -load_pins [list "[$inst getName]/clk"] \
    -buffer_name clock_memory -net_name clock_memory \
    -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
  puts "Memory [$inst getName] clocked from [$parent getName]"
}

# ----------------------------------------------------------- Tree balance ---
# The trees differ in depth with their sink counts and spread, and the
# crossings among clk_smp, clk_h and clk_q need their means together. Each
# early root gets buffers right behind its gate until its mean register
# latency at the slow corner comes within half a buffer of the latest root's.
proc leaf_pins {root} {
  set pins {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

load_timing 1
estimate_parasitics -placement
set balanced {}
foreach root $roots {
  set pins [leaf_pins $root]
  set clocks [get_property [lindex $pins 0] clocks]
  if {[get_property [lindex $clocks 0] full_name] in $clock_balanced} {
    dict set balanced $root $pins
  }
}
set latest 0.0
dict for {root pins} $balanced {
  set latest [expr {max($latest, [mean_latency $pins])}]
}
dict for {root pins} $balanced {
  set driver [[[$block findNet $root] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set mean [mean_latency $pins]
  set step $clock_delay_step
  set count 0
  while {$latest - $mean > $step / 2} {
    insert_buffer -buffer_cell $clock_delay_buffer -net $root -location $location \
      -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
    set before $mean
    set mean [mean_latency $pins]
    set step [expr {max(1.0, $mean - $before)}]
    incr count
  }
  puts [format "Clock root %-12s %3d delay buffers, mean latency %6.1f ps (latest %6.1f ps)" \
    $root $count $mean $latest]
}

# ------------------------------------------------------------ Constraints ---
# Port budgets count from the mean clock arrival, which the constraints
# find only once the tree is built, so they are read again.
load_timing 1
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# --------------------------------------------------------------- Repair ---
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_latency
report_clock_skew
report_cts -out_file $build/reports/cts_tree.rpt
