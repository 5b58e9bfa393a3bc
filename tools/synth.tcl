# ----------------------------------------------------------------------------
# synth.tcl  Flat gatesyn synthesis at the slow corner
# ----------------------------------------------------------------------------

set top      alkalurops_cal
set out      $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set sources  $::env(SYNTH_RTL)
set libs     $::env(SYNTH_LIBS)
set lefs     $::env(SYNTH_LEFS)
set sdc_dir  $::env(SYNTH_SDC_DIR)
set threads  $::env(SYNTH_THREADS)

file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

# The cell libraries come first and set ps and fF; the memories follow.
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}

# Flops without a scan twin, latches, scan flops and clock gates are left to
# the layout or to the cells that the RTL places. DFFASRHQNx1 serves only the
# reset synchronizers, which instantiate it.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
  DHLx*_ASAP7_75t_L DLLx*_ASAP7_75t_L
  SDFH*_ASAP7_75t_L SDFL*_ASAP7_75t_L ICG*_ASAP7_75t_L
}

# ============================================================================
# Settings
# ============================================================================

set_thread_count $threads
set_flatten_separator .

# Registers pair by name with the RTL and store its polarity, for the
# equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design and constraints
# ============================================================================

# Bits of unpacked arrays are named as the sign-off reader names them
# (first index, then bit), so the RTL check pairs every register by name.
read_rtl -top $top -arrays bits {*}$sources
read_sdc -read_dir $sdc_dir $sdc

# The always-on gate is enabled by a register that is always 1, and would
# otherwise be folded away.
set_dont_touch [get_cells u_clocks.u_aon_gate.u_icg]

write_reference -findings $out/reference.findings $out/reference.v

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

write_netlist -flat $out/$top.v

# ============================================================================
# Reports
# ============================================================================

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -group_path_count 5 > $out/timing.rpt
foreach clock {clk_smp clk_h clk_q hop_clk ring_clk} {
  report_checks -path_count 1 -to [get_clocks $clock] >> $out/timing.rpt
}

# Count and area by cell type, then by top-level unit
report_cell_usage -flat > $out/area.rpt

# Registers, macros and placed cells carry their unit in their names. Logic
# has made-up names and is counted with the first unit whose inputs it
# feeds, so logic shared by two units counts once.
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first . $name] > 0} {
    set owner($name) [lindex [split $name .] 0]
  }
}
set units [lsort -unique [lmap name [array names owner] {set owner($name)}]]
foreach unit $units {
  set inputs [get_pins -quiet $unit.*/* -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -only_cells] {
    set name [get_full_name $cell]
    if {![info exists owner($name)]} {
      set owner($name) $unit
    }
  }
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[info exists owner($name)] ? $owner($name) : "(ports)"}]
  if {![info exists count($unit)]} {
    set count($unit) 0
    set area($unit) 0.0
  }
  incr count($unit)
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

set report [open $out/area.rpt a]
puts $report "\nCells and area by top-level unit\n"
puts $report [format "%-14s %10s %14s" unit cells "area (um2)"]
foreach unit [lsort [array names count]] {
  puts $report [format "%-14s %10d %14.2f" $unit $count($unit) $area($unit)]
}
close $report
