// ----------------------------------------------------------------------------
// bad_scan_enable.v  Scan chains with one enable tied low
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

  SDFLx1_ASAP7_75t_L \u_chain0.stage0  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L \u_chain0.stage1  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L \u_chain0.stage2  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  BUFx2_ASAP7_75t_L \u_chain0.out  (.A(chain0_q2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L \u_chain1.stage0  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_L \u_chain1.stage1  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  BUFx2_ASAP7_75t_L \u_chain1.out  (.A(chain1_q1), .Y(scan_out[1]));
  SDFLx1_ASAP7_75t_L \u_chain2.stage0  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_L \u_chain2.stage1  (.CLK(tst_clk), .D(1'b0), .SE(1'b0), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L \u_chain2.stage2  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  BUFx2_ASAP7_75t_L \u_chain2.out  (.A(chain2_q2), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_L \u_chain3.stage0  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  INVx1_ASAP7_75t_L \u_chain3.flip  (.A(chain3_q0), .Y(chain3_flip));
  SDFHx1_ASAP7_75t_L \u_chain3.stage1  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain3_flip), .QN(chain3_q1));
  BUFx2_ASAP7_75t_L \u_chain3.out  (.A(chain3_q1), .Y(scan_out[3]));
  SDFLx1_ASAP7_75t_L \u_chain4.stage0  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_L \u_chain4.stage1  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L \u_chain4.stage2  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  BUFx2_ASAP7_75t_L \u_chain4.out  (.A(chain4_q2), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_L \u_chain5.stage0  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L \u_chain5.stage1  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  BUFx2_ASAP7_75t_L \u_chain5.out  (.A(chain5_q1), .Y(scan_out[5]));
  SDFLx1_ASAP7_75t_L \u_chain6.stage0  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_L \u_chain6.stage1  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_L \u_chain6.stage2  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  BUFx2_ASAP7_75t_L \u_chain6.out  (.A(chain6_q2), .Y(scan_out[6]));
  SDFHx1_ASAP7_75t_L \u_chain7.stage0  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L \u_chain7.stage1  (.CLK(tst_clk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  BUFx2_ASAP7_75t_L \u_chain7.out  (.A(chain7_q1), .Y(scan_out[7]));
  assign chz_valid = 1'b0;
endmodule
