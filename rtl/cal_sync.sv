// ----------------------------------------------------------------------------
// cal_sync.sv  Two-stage bit synchronizer
// ----------------------------------------------------------------------------

module cal_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The second stage takes the first stage's inverted output, so the pair
  // restores the polarity with no cell between the flops.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic stage1_n;

    DFFHQNx1_ASAP7_75t_L u_stage1 (
      .CLK (clk),
      .D   (d[b]),
      .QN  (stage1_n)
    );

    DFFHQNx1_ASAP7_75t_L u_stage2 (
      .CLK (clk),
      .D   (stage1_n),
      .QN  (q[b])
    );
  end

endmodule
