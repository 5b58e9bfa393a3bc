# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to the M9 mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# ------------------------------------------------------------ Connections ---
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -------------------------------------------------------------- Core grid ---
# M6 and M8 both run east to west, so M7 straps join them. Each gap between
# M6 pairs holds one M8 strap of each net, which keeps the M7 runs short.
# The M6 offset lays two pairs across each 6 um tap bank on the south edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width \
  -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width \
  -spacing [expr {$m9_pitch / 2 - $mesh_width}] -pitch $m9_pitch \
  -offset [expr {$m9_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays on V6 and V8 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------ Memory grid ---
# Memory supply pins are M4 bars across each macro, reached by M5 straps
# drawn over the macro and tied up into the core M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells $macro_masters -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing 0.072 \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# --------------------------------------------------------------- Checking ---
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
