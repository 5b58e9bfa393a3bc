// ----------------------------------------------------------------------------
// cal_fir.sv  Per-phase first-order correction filter
// ----------------------------------------------------------------------------

module cal_fir
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic [LANES*SAMPLE_W-1:0]          in_data,
  input  logic                               in_valid,
  input  logic                               in_grp,
  input  logic                               commit_req,
  input  logic [2:0]                         commit_phase,
  input  logic [NTAPS-1:0][TAP_W-1:0]        commit_taps,
  output logic                               commit_ack,
  output logic [LANES-1:0][SAMPLE_W-1:0]     fir_y,
  output logic                               fir_valid,
  output logic                               fir_grp,
  output logic                               m1_grp
);

  localparam int PART_W = 21;
  localparam int PROD_W = 30;
  localparam int ACC_W  = 32;
  localparam int LOW_W  = 9;

  // ==========================================================================
  // Tap registers and commit
  // ==========================================================================

  logic [PHASES-1:0][NTAPS-1:0][TAP_W-1:0] taps;
  logic                                    commit_load;

  assign commit_load = commit_req & ~commit_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PHASES; p++) begin
        for (int i = 0; i < NTAPS; i++) begin
          taps[p][i] <= (i == HALF) ? TAP_ONE : '0;
        end
      end
    end else if (commit_load) begin
      taps[commit_phase] <= commit_taps;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (commit_load) begin
      commit_ack <= 1'b1;
    end else if (!commit_req) begin
      commit_ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Window registers R1 to R3
  // ==========================================================================

  logic [LANES-1:0][SAMPLE_W-1:0] r1_data;
  logic [LANES-1:0][SAMPLE_W-1:0] r2_data;
  logic [LANES-1:0][SAMPLE_W-1:0] r3_data;
  logic                           r1_valid;
  logic                           r2_valid;
  logic                           r3_valid;
  logic                           r1_grp;
  logic                           r2_grp;

  always_ff @(posedge clk) begin
    r1_data <= in_data;
    r2_data <= r1_data;
    r3_data <= r2_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r1_grp   <= 1'b0;
      r2_grp   <= 1'b0;
    end else begin
      r1_valid <= in_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r1_grp   <= in_grp;
      r2_grp   <= r1_grp;
    end
  end

  // Twelve samples, previous word first. Sample 4N + j - k sits at 4 + j - k.
  logic [3*LANES-1:0][SAMPLE_W-1:0] window;

  assign window = {r1_data, r2_data, r3_data};

  // A lane whose window reaches into an invalid word keeps its centre tap only
  logic [LANES-1:0] full;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      full[j] = r2_valid;
      if (j - HALF < 0) begin
        full[j] = full[j] & r3_valid;
      end
      if (j + HALF > LANES - 1) begin
        full[j] = full[j] & r1_valid;
      end
    end
  end

  // ==========================================================================
  // Lane taps
  // ==========================================================================

  // Lane j of group g takes the taps of phase 4g + j. The taps are selected
  // one edge ahead of M1 to keep the group mux out of the multiply stage. A
  // commit or reset on that edge passes straight through, so every word whose
  // M1 edge follows the load edge sees the new taps.
  logic [LANES-1:0][NTAPS-1:0][TAP_W-1:0] lane_tap;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (rst) begin
        for (int i = 0; i < NTAPS; i++) begin
          lane_tap[j][i] <= (i == HALF) ? TAP_ONE : '0;
        end
      end else if (commit_load && commit_phase == {r1_grp, 2'(j)}) begin
        lane_tap[j] <= commit_taps;
      end else begin
        lane_tap[j] <= r1_grp ? taps[LANES + j] : taps[j];
      end
    end
  end

  // ==========================================================================
  // Multiply stage M1: partial products
  // ==========================================================================

  // The tap is split into a signed upper half and an unsigned lower half, so
  // that each stage holds one 12 x 9 multiply.
  logic signed [PART_W-1:0] part_high [LANES][NTAPS];
  logic signed [PART_W-1:0] part_low  [LANES][NTAPS];
  logic        [LANES-1:0]  m1_full;
  logic                     m1_valid;

  function automatic logic signed [PART_W-1:0] multiply_high(input logic signed [SAMPLE_W-1:0]    sample,
                                                            input logic signed [TAP_W-LOW_W-1:0] upper);
    return PART_W'(sample) * PART_W'(upper);
  endfunction

  function automatic logic signed [PART_W-1:0] multiply_low(input logic signed [SAMPLE_W-1:0] sample,
                                                           input logic        [LOW_W-1:0]    lower);
    return PART_W'(sample) * PART_W'(signed'({1'b0, lower}));
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < NTAPS; i++) begin
        part_high[j][i] <= multiply_high(window[LANES + j - i + HALF], lane_tap[j][i][TAP_W-1:LOW_W]);
        part_low[j][i]  <= multiply_low(window[LANES + j - i + HALF], lane_tap[j][i][LOW_W-1:0]);
      end
    end
    m1_full <= full;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_grp   <= 1'b0;
    end else begin
      m1_valid <= r2_valid;
      m1_grp   <= r2_grp;
    end
  end

  // ==========================================================================
  // Multiply stage M2: products
  // ==========================================================================

  logic signed [PROD_W-1:0] product [LANES][NTAPS];
  logic                     m2_valid;
  logic                     m2_grp;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < NTAPS; i++) begin
        if (m1_full[j] || i == HALF) begin
          product[j][i] <= (PROD_W'(part_high[j][i]) <<< LOW_W) + PROD_W'(part_low[j][i]);
        end else begin
          product[j][i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
      m2_grp   <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      m2_grp   <= m1_grp;
    end
  end

  // ==========================================================================
  // Sum stage S
  // ==========================================================================

  logic signed [ACC_W-1:0] tap_sum [LANES];
  logic signed [ACC_W-1:0] acc     [LANES];
  logic                    s_valid;
  logic                    s_grp;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      tap_sum[j] = '0;
      for (int i = 0; i < NTAPS; i++) begin
        tap_sum[j] = tap_sum[j] + ACC_W'(product[j][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      acc[j] <= tap_sum[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_grp   <= 1'b0;
    end else begin
      s_valid <= m2_valid;
      s_grp   <= m2_grp;
    end
  end

  // ==========================================================================
  // Round and saturate stage C
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      fir_y[j] <= round_saturate(acc[j][ACC_W-1:15]);
    end
  end

  // Adding the half bit to the upper word equals (acc + 32768) >>> 16
  function automatic logic [SAMPLE_W-1:0] round_saturate(input logic [ACC_W-16:0] value);
    logic signed [16:0] rounded;
    rounded = 17'(signed'(value[ACC_W-16:1])) + 17'(value[0]);
    if (rounded > 17'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -17'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[SAMPLE_W-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      fir_valid <= 1'b0;
      fir_grp   <= 1'b0;
    end else begin
      fir_valid <= s_valid;
      fir_grp   <= s_grp;
    end
  end

endmodule
