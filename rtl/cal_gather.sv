// ----------------------------------------------------------------------------
// cal_gather.sv  Residual slots for the demodulators
// ----------------------------------------------------------------------------

module cal_gather
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic [LANES-1:0][SAMPLE_W-1:0]     res_e,
  input  logic [LANES-1:0][TRIG_W-1:0]       res_cos,
  input  logic [LANES-1:0][TRIG_W-1:0]       res_sin,
  input  logic                               res_valid,
  input  logic                               res_grp,
  output logic [PHASES-1:0][SAMPLE_W-1:0]    slot_e,
  output logic [PHASES-1:0][TRIG_W-1:0]      slot_cos,
  output logic [PHASES-1:0][TRIG_W-1:0]      slot_sin,
  output logic [PHASES-1:0]                  slot_valid
);

  // ==========================================================================
  // Slots of the word's group
  // ==========================================================================

  // Words of one group arrive every second edge, so every clk_h edge finds
  // each residual exactly once.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (res_grp == g[0]) begin
        for (int j = 0; j < LANES; j++) begin
          slot_e[LANES*g + j]   <= res_e[j];
          slot_cos[LANES*g + j] <= res_cos[j];
          slot_sin[LANES*g + j] <= res_sin[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (res_grp == g[0]) begin
          slot_valid[LANES*g +: LANES] <= {LANES{res_valid}};
        end
      end
    end
  end

endmodule
