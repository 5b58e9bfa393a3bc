// ----------------------------------------------------------------------------
// cal_sub.sv  Pilot tone reconstruction and subtraction
// ----------------------------------------------------------------------------

module cal_sub
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic [LANES-1:0][SAMPLE_W-1:0]     fir_y,
  input  logic                               fir_valid,
  input  logic                               fir_grp,
  input  logic                               m1_grp,
  input  logic [LANES-1:0][TRIG_W-1:0]       nco_cos,
  input  logic [LANES-1:0][TRIG_W-1:0]       nco_sin,
  // Only bits 23:8 of each estimate reach the tone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PHASES-1:0][EST_W-1:0]       est_i,
  input  logic [PHASES-1:0][EST_W-1:0]       est_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               sub_en,
  output logic [LANES*SAMPLE_W-1:0]          chz_data,
  output logic                               chz_valid,
  output logic [LANES-1:0][SAMPLE_W-1:0]     res_e,
  output logic [LANES-1:0][TRIG_W-1:0]       res_cos,
  output logic [LANES-1:0][TRIG_W-1:0]       res_sin,
  output logic                               res_valid,
  output logic                               res_grp
);

  localparam int COEF_W = 16;
  localparam int HALF_W = 8;
  localparam int PART_W = 20;
  localparam int PROD_W = 28;
  localparam int TONE_W = 14;
  localparam int DIFF_W = 15;

  // ==========================================================================
  // Estimate and SUB_EN copies
  // ==========================================================================

  logic [PHASES-1:0][COEF_W-1:0] coef_i;
  logic [PHASES-1:0][COEF_W-1:0] coef_q;
  logic                          sub_en_copy;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PHASES; p++) begin
      coef_i[p] <= est_i[p][EST_W-1:EST_W-COEF_W];
      coef_q[p] <= est_q[p][EST_W-1:EST_W-COEF_W];
    end
    sub_en_copy <= sub_en;
  end

  // ==========================================================================
  // Tone stage 1: partial products
  // ==========================================================================

  // Each estimate is split into a signed upper byte and an unsigned lower
  // byte, so that a stage holds one 12 x 9 multiply.
  logic [LANES-1:0][COEF_W-1:0] lane_i;
  logic [LANES-1:0][COEF_W-1:0] lane_q;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_i[j] = m1_grp ? coef_i[LANES + j] : coef_i[j];
      lane_q[j] = m1_grp ? coef_q[LANES + j] : coef_q[j];
    end
  end

  function automatic logic signed [PART_W-1:0] multiply_high(input logic signed [TRIG_W-1:0] trig,
                                                            input logic signed [HALF_W-1:0] upper);
    return PART_W'(trig) * PART_W'(upper);
  endfunction

  function automatic logic signed [PART_W-1:0] multiply_low(input logic signed [TRIG_W-1:0] trig,
                                                           input logic        [HALF_W-1:0] lower);
    return PART_W'(trig) * PART_W'(signed'({1'b0, lower}));
  endfunction

  logic signed [PART_W-1:0]   i_high [LANES];
  logic signed [PART_W-1:0]   i_low  [LANES];
  logic signed [PART_W-1:0]   q_high [LANES];
  logic signed [PART_W-1:0]   q_low  [LANES];
  logic [LANES-1:0][TRIG_W-1:0] cos_e4;
  logic [LANES-1:0][TRIG_W-1:0] sin_e4;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      i_high[j] <= multiply_high(nco_cos[j], lane_i[j][COEF_W-1:HALF_W]);
      i_low[j]  <= multiply_low(nco_cos[j], lane_i[j][HALF_W-1:0]);
      q_high[j] <= multiply_high(nco_sin[j], lane_q[j][COEF_W-1:HALF_W]);
      q_low[j]  <= multiply_low(nco_sin[j], lane_q[j][HALF_W-1:0]);
    end
    cos_e4 <= nco_cos;
    sin_e4 <= nco_sin;
  end

  // ==========================================================================
  // Tone stage 2: products
  // ==========================================================================

  logic signed [PROD_W-1:0]     i_cos [LANES];
  logic signed [PROD_W-1:0]     q_sin [LANES];
  logic [LANES-1:0][TRIG_W-1:0] cos_e5;
  logic [LANES-1:0][TRIG_W-1:0] sin_e5;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      i_cos[j] <= (PROD_W'(i_high[j]) <<< HALF_W) + PROD_W'(i_low[j]);
      q_sin[j] <= (PROD_W'(q_high[j]) <<< HALF_W) + PROD_W'(q_low[j]);
    end
    cos_e5 <= cos_e4;
    sin_e5 <= sin_e4;
  end

  // ==========================================================================
  // Tone T
  // ==========================================================================

  logic signed [TONE_W-1:0]     tone [LANES];
  logic [LANES-1:0][TRIG_W-1:0] cos_e6;
  logic [LANES-1:0][TRIG_W-1:0] sin_e6;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      tone[j] <= tone_round(i_cos[j], q_sin[j]);
    end
    cos_e6 <= cos_e5;
    sin_e6 <= sin_e5;
  end

  function automatic logic signed [TONE_W-1:0] tone_round(input logic signed [PROD_W-1:0] cos_term,
                                                         input logic signed [PROD_W-1:0] sin_term);
    return TONE_W'(((PROD_W+1)'(cos_term) + (PROD_W+1)'(sin_term) + (PROD_W+1)'(16384)) >>> 15);
  endfunction

  // ==========================================================================
  // Subtract and output register O
  // ==========================================================================

  logic [LANES-1:0][SAMPLE_W-1:0] residual;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      residual[j] = subtract_saturate(fir_y[j], tone[j]);
    end
  end

  function automatic logic [SAMPLE_W-1:0] subtract_saturate(input logic signed [SAMPLE_W-1:0] sample,
                                                           input logic signed [TONE_W-1:0]   tone_value);
    logic signed [DIFF_W-1:0] difference;
    difference = DIFF_W'(sample) - DIFF_W'(tone_value);
    if (difference > DIFF_W'(2047)) begin
      return 12'h7ff;
    end else if (difference < -DIFF_W'(2048)) begin
      return 12'h800;
    end else begin
      return difference[SAMPLE_W-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      chz_data  <= '0;
      chz_valid <= 1'b0;
      res_valid <= 1'b0;
      res_grp   <= 1'b0;
    end else begin
      if (fir_valid) begin
        chz_data <= sub_en_copy ? residual : fir_y;
      end
      chz_valid <= fir_valid;
      res_valid <= fir_valid;
      res_grp   <= fir_grp;
    end
  end

  always_ff @(posedge clk) begin
    res_e   <= residual;
    res_cos <= cos_e6;
    res_sin <= sin_e6;
  end

endmodule
