# ----------------------------------------------------------------------------
# views.tcl  Abstract, timing model, parasitics and constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set build  $::env(PNR_BUILD)
set corner $::env(PNR_CORNER)
set views  $build/views
file mkdir $views

# ---------------------------------------------------------------- Corner ---
# Each session loads its corner alone. With several corners loaded, every
# model gets the slow corner's clock-to-output.
dict set corner_tag typical TT
set tag [dict get $corner_tag $corner]
define_corners $corner

# Cell libraries go first, because the first file sets the time unit
set libraries {}
foreach flavor $vt_flavors {
  set vt [dict get {L LVT SL SLVT R RVT} $flavor]
  foreach group {AO INVBUF OA SIMPLE} {
    set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
    lappend libraries [lindex [lsort $file] 0]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master $macro_masters {
  lappend libraries $platform/lib/NLDM/$master.lib
}
foreach file $libraries {
  read_liberty $file
}
read_db $build/final.odb

# ------------------------------------------------------------ Parasitics ---
# The timer reads the written SPEF, so the model and the handed-off
# parasitics are the same extraction.
set spef $views/${design}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ---------------------------------------------------------- Timing model ---
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC_MODEL)
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner \
  $views/${design}_$corner.lib

# ---------------------------------------------- Abstract and constraints ---
if {$corner eq "slow"} {
  # Every layer with metal is blocked over the die. M9 holds only the supply
  # straps, which are the pins that the grid above lands on, so its blockage
  # is taken out again.
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set blockage [lsearch -exact $lines "  OBS"]
  set first [lsearch -start $blockage -regexp $lines {^\s*LAYER M9 ;}]
  set last $first
  while {[string match "*RECT*" [lindex $lines $last+1]]} {
    incr last
  }
  if {$blockage >= 0 && $first >= 0} {
    set lines [lreplace $lines $first $last]
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $lines \n]
  close $channel

  read_sdc -mode func $::env(PNR_SDC_FUNC)
  write_sdc -mode func $views/$design.func.sdc

  # A new mode has no scene until one is defined, and without a scene the
  # port budgets find no clock arrivals to count from.
  set_mode shift
  read_spef -name shift $spef
  define_scene shift -mode shift -liberty $libraries -spef shift
  read_sdc $::env(PNR_SDC_SHIFT)
  write_sdc -mode shift $views/$design.shift.sdc
}
