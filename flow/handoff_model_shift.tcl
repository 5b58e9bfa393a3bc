# ----------------------------------------------------------------------------
# handoff_model_shift.tcl  Shift mode timing model of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_load.tcl]

# ------------------------------------------------------------ Parasitics ---
# The functional session of this corner wrote the SPEF, so that both modes'
# models and the handed-off parasitics come from one extraction.
read_spef $handoff/${design}_$tag.spef

# ---------------------------------------------------------- Timing model ---
# The constraints have no driving cell on the inputs, which the writer would
# otherwise count into every arc and the top would count again. The cell
# keeps the design's name, so that the top's netlist links to the model of
# either mode.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC_MODEL)
set_propagated_clock [all_clocks]

write_timing_model -corner $tag -library_name ${design}_shift_$tag \
  $handoff/${design}_shift_$tag.lib
