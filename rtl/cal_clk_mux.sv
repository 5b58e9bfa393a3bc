// ----------------------------------------------------------------------------
// cal_clk_mux.sv  Static two-input clock multiplexer
// ----------------------------------------------------------------------------

module cal_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The select must be static while either clock runs, because the AND-OR
  // structure can glitch when it changes.
  INVx1_ASAP7_75t_L u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
