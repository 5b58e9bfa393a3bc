// ----------------------------------------------------------------------------
// bad_four_state.v  Control output from a flop without reset
// ----------------------------------------------------------------------------

module alkalurops_cal (clk_smp, rst_n, adc_data, adc_valid, chz_data, chz_valid, hop_clk, hop_idx,
    ring_clk, ring_rst_n, ring_in, ring_out, tst_clk, tst_mode, scan_en, scan_in, scan_out);
  input clk_smp;
  input rst_n;
  input [47:0] adc_data;
  input adc_valid;
  output [47:0] chz_data;
  output chz_valid;
  output hop_clk;
  output [5:0] hop_idx;
  input ring_clk;
  input ring_rst_n;
  input [15:0] ring_in;
  output [15:0] ring_out;
  input tst_clk;
  input tst_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire hop_q;
  wire loop;

  // hop_idx[0] toggles on clk_smp from a flop that no reset reaches
  DFFHQNx1_ASAP7_75t_L \u_engine.hop_idx[0]  (.CLK(clk_smp), .D(loop), .QN(hop_q));
  INVx1_ASAP7_75t_L \u_engine.flip  (.A(hop_q), .Y(loop));
  assign hop_idx[0] = hop_q;
  assign hop_idx[5:1] = 5'd0;
  assign hop_clk = 1'b0;
  assign chz_valid = 1'b0;
  assign ring_out = 16'd0;
  assign scan_out = 8'd0;
endmodule
