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

# ------------------------------------------------------------ Clock root ---
# The root multiplexer and the four gates stand together at the centroid of
# the registers they clock, so that one strong buffer behind the multiplexer
# drives a short root net and every gate starts its tree from the middle of
# its sinks. The gates are upsized from the netlist's ICGx2, which drove its
# tree root too slowly.
set dbu [$block getDefUnits]
set gates {}
foreach name $clock_gates {
  lappend gates [$block findInst $name]
}
set count 0
set sum_x 0.0
set sum_y 0.0
foreach gate $gates {
  foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
set hub_x [expr {round($sum_x / $count)}]
set hub_y [expr {round($sum_y / $count)}]
set hub [list [expr {double($hub_x) / $dbu}] [expr {double($hub_y) / $dbu}]]
puts [format "Clock hub at %.1f %.1f over %d sinks" {*}$hub $count]

set root_mux [$block findInst $clock_root_mux]
$root_mux setLocation $hub_x $hub_y
foreach gate $gates {
  $gate setLocation $hub_x $hub_y
  replace_cell [$gate getName] $clock_gate_cell
}
[$block findInst mode_select_hub] setLocation $hub_x $hub_y
insert_buffer -buffer_cell $clock_root_buffer -net [[$root_mux getFirstOutput] getNet] \
  -buffer_name clock_root -net_name clock_root -location $hub

# The clock pin sits on the west edge, so a strong buffer at the pin drives
# a trunk of repeaters toward the hub.
set pin [lindex [[$block findBTerm clk_smp] getBPins] 0]
set box [$pin getBBox]
set port_x [expr {double([$box xMax]) / $dbu + 2.0}]
set port_y [expr {double([$box yMin]) / $dbu}]
set root_pin ""
foreach iterm [$root_mux getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk_smp"} {
    set root_pin [$root_mux getName]/[[$iterm getMTerm] getName]
  }
}
insert_buffer -buffer_cell $clock_port_buffer -net clk_smp -buffer_name clock_port \
  -net_name clock_port -location [list $port_x $port_y]
set trunk_length [expr {abs([lindex $hub 0] - $port_x) + abs([lindex $hub 1] - $port_y)}]
set repeaters [expr {int($trunk_length / $clock_trunk_step)}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {double($index) / ($repeaters + 1)}]
  set x [expr {$port_x + $share * ([lindex $hub 0] - $port_x)}]
  set y [expr {$port_y + $share * ([lindex $hub 1] - $port_y)}]
  insert_buffer -buffer_cell $clock_port_buffer -load_pins [list $root_pin] \
    -buffer_name clock_trunk -net_name clock_trunk -location [list $x $y]
}
puts "Clock trunk of $repeaters repeaters over [format %.1f $trunk_length] um"

# The forwarded clock leaves through a buffer of its own beside the pin. A
# port buffer from placement is moved there, otherwise one is added. The hop
# divider registers and their multiplexer stand beside it, so that the
# branch from the always-on tree to the pin is one short leaf.
set pin [lindex [[$block findBTerm hop_clk] getBPins] 0]
set box [$pin getBBox]
set port [$block findBTerm hop_clk]
set hop_net [$port getNet]
set port_driver [[$hop_net getFirstOutput] getInst]
if {[regexp {^BUF} [[$port_driver getMaster] getName]]} {
  set hop_net [[$port_driver findITerm A] getNet]
  $port_driver setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
} else {
  set forward_net [odb::dbNet_create $block clock_forward]
  $forward_net setSigType CLOCK
  set forward [odb::dbInst_create $block [[ord::get_db] findMaster $clock_forward_buffer] clock_forward]
  $forward setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
  $forward setPlacementStatus PLACED
  $port disconnect
  $port connect $forward_net
  [$forward findITerm A] connect $hop_net
  [$forward findITerm Y] connect $forward_net
}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\.(hop_div|q_mark|u_hop_mux\.)|^mode_select_hop$} [$inst getName]]} {
    $inst setLocation [$box xMin] [expr {[$box yMax] + 4 * $dbu}]
  }
}
detailed_placement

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
# Each memory hangs on the clk_q tree two levels above the leaf that clocks
# its nearest wrapper register, through two buffers of its own beside the
# clock pin. It is then clocked about 40 to 60 ps ahead of the engine's
# registers, which its 50 ps input hold needs.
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
  set parent [$best getNet]
  for {set level 0} {$level < $clock_memory_levels} {incr level} {
    set driver [[$parent getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
  }
  [$inst findITerm clk] connect $parent
  set location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
  set load "[$inst getName]/clk"
  foreach master [lreverse $clock_memory_buffers] {
    set buffer [insert_buffer -buffer_cell $master -load_pins [list $load] \
      -buffer_name clock_memory -net_name clock_memory -location $location]
    set load "[get_full_name $buffer]/A"
  }
  puts "Memory [$inst getName] clocked from [$parent getName]"
}

# ----------------------------------------------------------- Tree balance ---
# The trees differ in depth with their sink counts and spread, and the
# crossings among clk_smp, clk_h and clk_q need their means together. The
# ring tree joins them because in shift both take tst_clk, and the bundle
# paths and scan hops between ring and engine flops then miss hold by the
# gap. Latency is counted from each tree's own multiplexer, where tst_clk
# arrives alike in shift, since ring_clk and clk_smp reach the two
# multiplexers over unequal input paths. Each early root gets buffers right
# behind its gate until its mean register latency at the slow corner comes
# within half a buffer of the latest root's.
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
  global clock_root_mux clock_ring_mux
  set clock [get_property [lindex [get_property [lindex $pins 0] clocks] 0] full_name]
  set mux [expr {$clock eq "ring_clk" ? $clock_ring_mux : $clock_root_mux}]
  set start [get_property [get_pins $mux/Y] arrival_max_rise]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise] - $start}]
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
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_latency
report_clock_skew
report_cts -out_file $build/reports/cts_tree.rpt

# ----------------------------------------------------- Shift hold repair ---
# The flow constraints treat ring_clk and clk_smp as unrelated, so paths
# between the ring and converter flops get no hold check. In shift both
# trees carry tst_clk and every such path is timed, the bundle paths on D
# included, so hold is repaired once more under the shift constraints. The
# shift mode replaces the flow constraints in this session, and the route
# stage reads them again and reports setup.
read_sdc -mode shift $::env(PNR_SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Shift hold before repair: %.1f ps" [sta::worst_slack -min]]
repair_hold
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "Shift hold after repair: %.1f ps" [sta::worst_slack -min]]

save_stage cts
