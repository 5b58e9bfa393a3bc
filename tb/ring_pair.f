// ----------------------------------------------------------------------------
// ring_pair.f  Files of the two-node ring testbench
// ----------------------------------------------------------------------------

rtl/cal_pkg.sv
rtl/cal_clk_gate.sv
rtl/cal_clk_mux.sv
rtl/cal_sync.sv
rtl/cal_reset_sync.sv
rtl/cal_clocks.sv
rtl/cal_resets.sv
rtl/cal_idle.sv
rtl/cal_input.sv
rtl/cal_nco.sv
rtl/cal_fir.sv
rtl/cal_sub.sv
rtl/cal_gather.sv
rtl/cal_demod.sv
rtl/cal_cordic.sv
rtl/cal_divider.sv
rtl/cal_hop_seq.sv
rtl/cal_solver.sv
rtl/cal_tap_build.sv
rtl/cal_engine.sv
rtl/cal_ring.sv
rtl/cal_sram_acc.sv
rtl/cal_sram_err.sv
rtl/cal_sram_tap.sv
rtl/alkalurops_cal.sv
macros/fakeram7_128x64.sv
macros/fakeram7_256x32.sv
macros/fakeram7_64x28.sv
tb/cells/AO22x2_ASAP7_75t_L.sv
tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv
tb/cells/DFFHQNx1_ASAP7_75t_L.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/cells/INVx1_ASAP7_75t_L.sv
tb/ring_pair_tb.sv
