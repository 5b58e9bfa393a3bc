# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage eco
load_timing 1

# ------------------------------------------------------------------- Fill ---
# Each threshold flavor has its own implant, so gaps take fill of every one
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
report_stage final
