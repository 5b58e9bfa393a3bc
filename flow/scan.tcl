# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap, chain stitch, enable tree
# ----------------------------------------------------------------------------

proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------- Swap ---
# The scan flops have more pins than the plain ones, so each flop is
# rebuilt under its own name with its connections carried over.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]

    # The clock unit's registers stay out of the chains. aon_en sits ahead
    # of the root gates, about 200 ps before every other register, and holds
    # a constant 1. A chain through the hop divider would put hold buffers on
    # the net that is the source of hop_clk.
    if {[string match u_clocks.* $name]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "Scan swap: $count flops"
}

# ----------------------------------------------------------------- Stitch ---
proc inst_x {inst} {
  lassign [$inst getLocation] x y
  return $x
}

proc inst_y {inst} {
  lassign [$inst getLocation] x y
  return $y
}

proc order_by {key insts {decreasing 0}} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$key $inst] [$inst getName] $inst]
  }
  set option [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set sorted {}
  foreach pair [lsort -real -index 0 $option [lsort -index 1 $pairs]] {
    lappend sorted [lindex $pair 2]
  }
  return $sorted
}

# The ring flops take tst_clk through their own mux and tree, which in
# shift runs well ahead of the converter trees. They are told apart by the
# driver of their clock net, as no tree is built yet.
proc ring_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [string match *u_ring_mux* [[$driver getInst] getName]]
}

proc walk_columns {insts} {
  set order {}
  set count [llength $insts]
  set columns [list [lrange $insts 0 [expr {$count / 3 - 1}]] \
    [lrange $insts [expr {$count / 3}] [expr {2 * $count / 3 - 1}]] \
    [lrange $insts [expr {2 * $count / 3}] end]]
  foreach column $columns direction {1 0 1} {
    lappend order {*}[order_by inst_y $column $direction]
  }
  return $order
}

# Flops are cut into equal slices from west to east, one chain a slice.
# Falling-edge flops lead each chain, so that a rising-edge flop never feeds
# a falling-edge one within the same shift cycle. The converter flops of the
# slice come next and its ring flops last, so that a chain crosses between
# the trees once, from the late converter clock to the early ring clock,
# where shift hold is safe. Each group is walked in three columns (south,
# north, south).
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [order_by inst_x $flops]
  set total [llength $flops]
  set lengths {}
  set ring_counts {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set slice [lrange $flops $first $last]

    set falling {}
    set converter {}
    set ring {}
    foreach inst $slice {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } elseif {[ring_flop $inst]} {
        lappend ring $inst
      } else {
        lappend converter $inst
      }
    }
    set order [order_by inst_y $falling]
    lappend order {*}[walk_columns $converter] {*}[walk_columns $ring]
    lappend ring_counts [llength $ring]

    # A chain must not end on the first stage of a synchronizer
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [string match *u_stage1* [[lindex $order $tail] getName]]} {
      incr tail -1
    }
    if {$tail != [llength $order] - 1} {
      set end [lindex $order $tail]
      set order [lreplace $order $tail $tail]
      lappend order $end
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[llength $lengths]_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_scan_out $chain $previous
    lappend lengths [llength $order]
  }
  puts "Scan chains: $lengths"
  puts "Ring flops on each chain: $ring_counts"
  return $lengths
}

# The scan output is tied low in the netlist: its tie cell goes, and a
# buffer from the last flop drives the port.
proc drive_scan_out {chain net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set out [port_net "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED
  global_connect
}

# ------------------------------------------------------------ Enable tree ---
# scan_en reaches every scan flop, so it gets a tree of its own: sinks are
# split by location into clusters of at most leaf_fanout, each with a
# buffer at its centre, and the cluster buffers are clustered again. The
# tree is kept from the repairs, which would otherwise fold it into theirs.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign $item name x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc buffer_scan_enable {leaf_fanout buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [port_net scan_en]
  set sinks {}
  foreach iterm [$root getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  set level 0
  set tree {}
  while {[llength $sinks] > $leaf_fanout} {
    set next {}
    set index 0
    foreach cluster [split_by_location $sinks $leaf_fanout] {
      set sx 0
      set sy 0
      foreach sink $cluster {
        lassign $sink iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {round($sx / [llength $cluster])}]
      set cy [expr {round($sy / [llength $cluster])}]
      set name "scan_en_buffer_${level}_$index"
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] $name]
      set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
      lappend next [list [$buffer findITerm A] $cx $cy]
      incr index
    }
    puts "Scan enable level $level: $index buffers"
    set sinks $next
    incr level
  }
  foreach object $tree {
    $object setDoNotTouch 1
  }
  global_connect
}
