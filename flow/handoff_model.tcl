# ----------------------------------------------------------------------------
# handoff_model.tcl  Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_load.tcl]

# ------------------------------------------------------------ Parasitics ---
# The model is timed on the SPEF as written, so that the model and the
# handed-off parasitics come from one extraction.
set spef $handoff/${design}_$tag.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ---------------------------------------------------------- Timing model ---
# The constraints have no driving cell on the inputs, which the writer would
# otherwise count into every arc and the top would count again.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC_MODEL)
set_propagated_clock [all_clocks]

write_timing_model -corner $tag -library_name ${design}_$tag \
  $handoff/${design}_$tag.lib
