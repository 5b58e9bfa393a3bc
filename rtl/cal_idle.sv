// ----------------------------------------------------------------------------
// cal_idle.sv  Always-on root gate enables
// ----------------------------------------------------------------------------

module cal_idle (
  input  logic clk,
  input  logic rst,
  input  logic rst_any,
  input  logic adc_valid,
  input  logic cfg_req,
  input  logic commit_req,
  input  logic engine_busy,
  input  logic [1:0] aon_ph,
  output logic en_dp,
  output logic en_h,
  output logic en_q,
  output logic cfg_req_aon
);

  localparam logic [4:0] ACT_RELOAD  = 5'd31;
  localparam logic [3:0] HOLD_RELOAD = 4'd8;

  logic [4:0] act_cnt;
  logic [3:0] hold_cnt;
  logic       active;
  logic       cfg_hold;
  logic       wake;
  logic       h_next;
  logic       q_next;

  // ==========================================================================
  // Configuration request
  // ==========================================================================

  cal_sync #(.WIDTH(1)) u_cfg_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_aon)
  );

  // Keeps every copy clocked until the h and dp copies have reloaded
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_cnt <= 4'd0;
    end else if (cfg_req_aon) begin
      hold_cnt <= HOLD_RELOAD;
    end else if (hold_cnt != 4'd0) begin
      hold_cnt <= hold_cnt - 4'd1;
    end
  end

  assign cfg_hold = (hold_cnt != 4'd0);

  // ==========================================================================
  // Activity count
  // ==========================================================================

  // adc_valid is taken straight into the enable flops, so the gate is open
  // for the edge that moves a word from the input register into R1.
  always_ff @(posedge clk) begin
    if (rst) begin
      act_cnt <= 5'd0;
    end else if (adc_valid) begin
      act_cnt <= ACT_RELOAD;
    end else if (act_cnt != 5'd0) begin
      act_cnt <= act_cnt - 5'd1;
    end
  end

  assign active = (act_cnt != 5'd0);
  assign wake   = rst_any | adc_valid | active | cfg_req_aon | cfg_hold;

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  // Each enable governs the root edge after the one that loads it, so the
  // division phase is taken one edge ahead.
  assign h_next = aon_ph[0];
  assign q_next = (aon_ph == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      en_dp <= 1'b1;
      en_h  <= h_next;
      en_q  <= q_next;
    end else begin
      en_dp <= wake | commit_req;
      en_h  <= wake & h_next;
      en_q  <= (wake | engine_busy) & q_next;
    end
  end

endmodule
