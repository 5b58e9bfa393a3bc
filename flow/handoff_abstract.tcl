# ----------------------------------------------------------------------------
# handoff_abstract.tcl  LEF abstract of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(PNR_BUILD)/final.odb

set lef $::env(PNR_HANDOFF)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# M9 holds only the supply straps, which are the pins that the grid above
# lands on. The writer blocks it over the whole die like every other layer
# in use, so that blockage is taken out again.
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

set blockage [lsearch -exact $lines "  OBS"]
set first [lsearch -start $blockage -regexp $lines {^\s*LAYER M9 ;}]
if {$blockage < 0 || $first < 0} {
  error "no M9 blockage in $lef"
}
set last $first
while {[string match "*RECT*" [lindex $lines $last+1]]} {
  incr last
}
set lines [lreplace $lines $first $last]

set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
