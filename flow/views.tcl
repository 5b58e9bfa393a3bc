# ----------------------------------------------------------------------------
# views.tcl  Abstract, timing model, parasitics and constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
set views $build/views
file mkdir $views
load_stage final

# The timing model is written without the input driving cells, because the
# model would count the port driver into every arc.
set text [read [set channel [open $::env(PNR_SDC_FUNC)]]]
close $channel
set nodrive $views/func_nodrive.sdc
set channel [open $nodrive w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
read_sdc $nodrive
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------- Timing model ---
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# --------------------------------------- Abstract, parasitics, constraints ---
# These do not depend on the corner and come from the slow session
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_spef $views/$design.spef
  read_sdc $::env(PNR_SDC_FUNC)
  write_sdc $views/$design.func.sdc
  read_sdc -mode shift $::env(PNR_SDC_SHIFT)
  write_sdc -mode shift $views/$design.shift.sdc
}
