# ----------------------------------------------------------------------------
# settings.tcl  Layout settings by flow stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Platform ---
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform           $::env(PLATFORM_DIR)
} else {
  set platform           $::env(FLOW_HOME)/platforms/asap7
}
set design               alkalurops_cal
set threads              8
set site                 asap7sc7p5t
set row_height           0.270
set site_width           0.054
set vt_flavors           {L SL R}
set corners              {slow fast}
set corner_tag           {slow SS fast FF}
set dont_use             {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
set tap_cell             TAPCELL_ASAP7_75t_L
set fill_bases           {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set macro_masters        {fakeram7_128x64 fakeram7_256x32 fakeram7_64x28}

# --------------------------------------------------------------- Floorplan ---
# The outline is fixed from RTL freeze (54% starting utilization at 1.5:1,
# derived in the plan). The core is 3407 sites by 454 rows inside a 0.54 um
# margin, which keeps the north core edge on the M4 track pitch.
set die_area             {0.000 0.000 185.058 123.660}
set core_area            {0.540 0.540 184.518 123.120}
set target_util          54.0
set max_util             60.0
set macro_halo           1.0
set macro_channel        16.0
set min_channel          14.0
set tier_gap             0.480
set tap_distance         25.0
set tap_reach            30.0
set pin_layer_side       M4
set pin_layer_south      M5
set pin_edge_margin      3.0
set south_min_pitch      1.0

# ------------------------------------------------------------------- Power ---
set rail_width           0.018
set m5_width             0.120
set m5_pitch             5.400
set m5_offset            0.300
set m6_width             0.288
set m6_pitch             5.400
set m6_offset            0.113
set m7_width             0.544
set m7_pitch             10.80
set m7_offset            5.000
set mesh_width           1.600
set m8_pitch             5.400
set m8_offset            0.999
set m9_pitch             10.80
set macro_m5_pitch       1.080
set m6_m7_cut_pitch      0.078
set m8_m9_cut_pitch      0.114
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# --------------------------------------------------------------- Placement ---
set place_density        0.62
set scan_chains          8
set scan_leaf_fanout     24
set scan_buffer          BUFx4_ASAP7_75t_L
set mode_buffer          BUFx4f_ASAP7_75t_L
set setup_margin         0.0
set hold_margin          10.0
set hold_dont_use        {}

# -------------------------------------------------------------- Clock tree ---
set clock_buffers        {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_port_buffer    BUFx16f_ASAP7_75t_L
set clock_memory_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_memory_levels  2
set clock_forward_buffer BUFx4f_ASAP7_75t_L
set clock_root_mux       u_clocks.u_root_mux.u_mux
set clock_ring_mux       u_clocks.u_ring_mux.u_mux
set clock_gates          {u_clocks.u_aon_gate.u_icg u_clocks.u_dp_gate.u_icg
                          u_clocks.u_h_gate.u_icg u_clocks.u_q_gate.u_icg}
set clock_gate_cell      ICGx5_ASAP7_75t_L
set clock_trunk_step     60.0
set clock_wire_layer     M5
set clock_max_skew       20.0
set clock_leaf_fanout    24
set clock_root_min_sinks 8
set clock_balanced       {clk_smp clk_h clk_q ring_clk}
set clock_delay_buffer   BUFx2_ASAP7_75t_L
set clock_delay_step     28.0
set clock_ndr            clock_2s

# ----------------------------------------------------------------- Routing ---
set signal_layers        M2-M7
set clock_layers         M5-M7
set highest_layer        M7
set layer_adjustment     0.25
set drt_iterations       64

# --------------------------------------------------------------------- ECO ---
# Percent kept below the slew and capacitance limits in a repair round, so
# that sign-off's own extraction does not tip a net over (run 06 left one
# net 2% over the 320 ps slew limit at SS).
set eco_slew_margin      5

# ------------------------------------------------------- Threshold voltage ---
# Per-stage report of the SLVT share and leakage, and the margin above which
# the ECO stage gives SLVT cells back to LVT; release 1.0 uses neither.
set vt_report            0
set vt_recover_margin    {}

# ------------------------------------------------------------- Speed grade ---
# A speed grade keeps its own settings in one file, which replaces the values
# above where it names them. Release 1.0 names none.
if {[info exists ::env(PNR_GRADE)] && $::env(PNR_GRADE) ne ""} {
  source $::env(PNR_GRADE)
}
