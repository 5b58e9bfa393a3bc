// ----------------------------------------------------------------------------
// cal_demod.sv  LMS tone estimate of one phase
// ----------------------------------------------------------------------------

module cal_demod
  import cal_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [SAMPLE_W-1:0]    e,
  input  logic [TRIG_W-1:0]      cos,
  input  logic [TRIG_W-1:0]      sin,
  input  logic                   valid,
  input  logic [3:0]             mu,
  output logic [EST_W-1:0]       est_i,
  output logic [EST_W-1:0]       est_q
);

  localparam int PROD_W = SAMPLE_W + TRIG_W;
  localparam int STEP_W = PROD_W + 1;
  localparam int TOTAL_W  = EST_W + 2;

  // ==========================================================================
  // Input register and MU copy
  // ==========================================================================

  logic [SAMPLE_W-1:0] in_e;
  logic [TRIG_W-1:0]   in_cos;
  logic [TRIG_W-1:0]   in_sin;
  logic                in_valid;
  logic [3:0]          mu_copy;

  always_ff @(posedge clk) begin
    in_e    <= e;
    in_cos  <= cos;
    in_sin  <= sin;
    mu_copy <= mu;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= valid;
    end
  end

  // ==========================================================================
  // Estimate update
  // ==========================================================================

  function automatic logic [EST_W-1:0] lms_update(input logic signed [EST_W-1:0]    estimate,
                                                  input logic signed [SAMPLE_W-1:0] residual,
                                                  input logic signed [TRIG_W-1:0]   trig,
                                                  input logic        [3:0]          shift);
    logic signed [STEP_W-1:0] step;
    logic signed [TOTAL_W-1:0]  total;
    step  = ((STEP_W'(residual) * STEP_W'(trig)) <<< 1) >>> shift;
    total = TOTAL_W'(estimate) + TOTAL_W'(step);
    if (total > TOTAL_W'(8388607)) begin
      return 24'h7fffff;
    end else if (total < -TOTAL_W'(8388608)) begin
      return 24'h800000;
    end else begin
      return total[EST_W-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      est_i <= '0;
      est_q <= '0;
    end else if (in_valid) begin
      est_i <= lms_update(est_i, in_e, in_cos, mu_copy);
      est_q <= lms_update(est_q, in_e, in_sin, mu_copy);
    end
  end

endmodule
