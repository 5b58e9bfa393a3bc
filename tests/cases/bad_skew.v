// ----------------------------------------------------------------------------
// bad_skew.v  Skew case: a late launch behind the worst paths
// ----------------------------------------------------------------------------

// r_b launches into r_c from a clock pin about 100 ps later than r_c's.
// r_a's long path is the worst setup path into r_c and r_z's short path the
// worst hold path, so r_b is never the worst path of that endpoint.
module bad_skew (clk_smp, d_in, hop_clk, q_out);
  input  clk_smp;
  input  d_in;
  output hop_clk;
  output q_out;

  wire clk_root, clk_h_net, clk_q_net, zero;
  wire clk_late1, clk_late2, clk_late3, clk_late4, clk_late5, clk_late6, clk_late;
  wire hop_q;
  wire a_q, a_s1, a_s2, a_s3, a_s4, a_s5, a_s6, a_s7, a_s8, a_s9, a_s10, a_s11, a_s12, a_s13, a_slow;
  wire b_q, z_q, c_d, c_q, h_q;

  // Clock root and the gates of clk_h and clk_q. An enable from a port lets
  // the timer trace the divided clocks' latency through their gates.
  BUFx4_ASAP7_75t_L   u_root    (.A(clk_smp), .Y(clk_root));
  TIELOx1_ASAP7_75t_L u_zero    (.L(zero));
  ICGx1_ASAP7_75t_L   u_h_gate  (.CLK(clk_root), .ENA(d_in), .SE(zero), .GCLK(clk_h_net));
  ICGx1_ASAP7_75t_L   u_q_gate  (.CLK(clk_root), .ENA(d_in), .SE(zero), .GCLK(clk_q_net));

  // Forwarded clock
  DFFHQNx1_ASAP7_75t_L r_hop    (.CLK(clk_root), .D(hop_q), .QN(hop_q));
  BUFx2_ASAP7_75t_L    u_hop    (.A(hop_q), .Y(hop_clk));

  // Late branch of r_b
  BUFx2_ASAP7_75t_L u_late1 (.A(clk_root),  .Y(clk_late1));
  BUFx2_ASAP7_75t_L u_late2 (.A(clk_late1), .Y(clk_late2));
  BUFx2_ASAP7_75t_L u_late3 (.A(clk_late2), .Y(clk_late3));
  BUFx2_ASAP7_75t_L u_late4 (.A(clk_late3), .Y(clk_late4));
  BUFx2_ASAP7_75t_L u_late5 (.A(clk_late4), .Y(clk_late5));
  BUFx2_ASAP7_75t_L u_late6 (.A(clk_late5), .Y(clk_late6));
  BUFx2_ASAP7_75t_L u_late7 (.A(clk_late6), .Y(clk_late));

  // Launch registers
  DFFHQNx1_ASAP7_75t_L r_a (.CLK(clk_root), .D(d_in), .QN(a_q));
  DFFHQNx1_ASAP7_75t_L r_b (.CLK(clk_late), .D(d_in), .QN(b_q));
  DFFHQNx1_ASAP7_75t_L r_z (.CLK(clk_root), .D(d_in), .QN(z_q));

  // Long path from r_a
  BUFx2_ASAP7_75t_L u_slow1  (.A(a_q),   .Y(a_s1));
  BUFx2_ASAP7_75t_L u_slow2  (.A(a_s1),  .Y(a_s2));
  BUFx2_ASAP7_75t_L u_slow3  (.A(a_s2),  .Y(a_s3));
  BUFx2_ASAP7_75t_L u_slow4  (.A(a_s3),  .Y(a_s4));
  BUFx2_ASAP7_75t_L u_slow5  (.A(a_s4),  .Y(a_s5));
  BUFx2_ASAP7_75t_L u_slow6  (.A(a_s5),  .Y(a_s6));
  BUFx2_ASAP7_75t_L u_slow7  (.A(a_s6),  .Y(a_s7));
  BUFx2_ASAP7_75t_L u_slow8  (.A(a_s7),  .Y(a_s8));
  BUFx2_ASAP7_75t_L u_slow9  (.A(a_s8),  .Y(a_s9));
  BUFx2_ASAP7_75t_L u_slow10 (.A(a_s9),  .Y(a_s10));
  BUFx2_ASAP7_75t_L u_slow11 (.A(a_s10), .Y(a_s11));
  BUFx2_ASAP7_75t_L u_slow12 (.A(a_s11), .Y(a_s12));
  BUFx2_ASAP7_75t_L u_slow13 (.A(a_s12), .Y(a_s13));
  BUFx2_ASAP7_75t_L u_slow14 (.A(a_s13), .Y(a_slow));

  // Capture register and the crossings into clk_h and clk_q
  AND3x1_ASAP7_75t_L   u_join (.A(a_slow), .B(b_q), .C(z_q), .Y(c_d));
  DFFHQNx1_ASAP7_75t_L r_c    (.CLK(clk_root),  .D(c_d), .QN(c_q));
  DFFHQNx1_ASAP7_75t_L r_h    (.CLK(clk_h_net), .D(c_q), .QN(h_q));
  DFFHQNx1_ASAP7_75t_L r_q    (.CLK(clk_q_net), .D(h_q), .QN(q_out));
endmodule
