# ----------------------------------------------------------------------------
# eco1_finish.tcl  ECO 1: fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1_setup.tcl]

load_stage repair
load_timing 1

# ------------------------------------------------------------------- Fill ---
set fill_cells {}
foreach flavor $vt_flavors {
  foreach base $fill_bases {
    lappend fill_cells ${base}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------- Output ---
save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco1_final
