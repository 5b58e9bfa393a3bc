# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of one mode with resolved port budgets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_load.tcl]

set mode $::env(PNR_MODE)

# The port budgets count from the mean clock arrival, which needs the built
# tree and its parasitics. Written out, they hold only a reference pin and
# plain numbers, so the file no longer needs the sign-off installation.
read_spef $handoff/${design}_$tag.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC_MODE)

write_sdc $handoff/$design.$mode.sdc
