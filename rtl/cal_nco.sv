// ----------------------------------------------------------------------------
// cal_nco.sv  Pilot phase accumulator and sine tables
// ----------------------------------------------------------------------------

module cal_nco
  import cal_pkg::*;
(
  input  logic                               clk_aon,
  input  logic                               rst_aon,
  input  logic                               clk_dp,
  input  logic [PHASE_W-1:0]                 hop_inc,
  output logic [LANES-1:0][TRIG_W-1:0]       nco_cos,
  output logic [LANES-1:0][TRIG_W-1:0]       nco_sin
);

  localparam int QUARTER = 256;
  localparam int MAG_W   = TRIG_W - 1;

  // ==========================================================================
  // Quarter-wave table
  // ==========================================================================

  // Entry i is round(2047 * sin(2 pi (i + 0.5) / 1024)). The sine is a Taylor
  // series to x^15 in Q30 integers, so elaboration needs no real arithmetic.
  // Every entry lies at least 6e-4 from a rounding boundary, far beyond the
  // error of the series.
  function automatic logic [QUARTER*MAG_W-1:0] quarter_table();
    logic [QUARTER*MAG_W-1:0] table_bits;
    longint angle;
    longint angle_sq;
    longint term;
    longint sum;
    table_bits = '0;
    for (int i = 0; i < QUARTER; i++) begin
      angle    = (64'sd3373259426 * longint'(2 * i + 1)) / 64'sd1024;
      angle_sq = (angle * angle) >>> 30;
      term     = angle;
      sum      = angle;
      for (int k = 1; k < 8; k++) begin
        term = ((term * angle_sq) >>> 30) / longint'(2 * k * (2 * k + 1));
        if (k % 2 == 1) begin
          sum = sum - term;
        end else begin
          sum = sum + term;
        end
      end
      table_bits[i*MAG_W +: MAG_W] = MAG_W'((64'sd2047 * sum + 64'sd536870912) >>> 30);
    end
    return table_bits;
  endfunction

  localparam logic [QUARTER*MAG_W-1:0] QUARTER_SINE = quarter_table();

  // ==========================================================================
  // Phase accumulator (always on)
  // ==========================================================================

  logic [PHASE_W-1:0] phase_acc;
  logic [PHASE_W-1:0] inc;
  logic [PHASE_W-1:0] ph0;
  logic [PHASE_W-1:0] inc0;

  always_ff @(posedge clk_aon) begin
    if (rst_aon) begin
      phase_acc <= '0;
      inc       <= HOP_BASE_RESET;
      ph0       <= '0;
      inc0      <= HOP_BASE_RESET;
    end else begin
      phase_acc <= phase_acc + {inc[PHASE_W-3:0], 2'b00};
      inc       <= hop_inc;
      ph0       <= phase_acc;
      inc0      <= inc;
    end
  end

  // ==========================================================================
  // Lane phases
  // ==========================================================================

  logic [LANES-1:0][PHASE_W-1:0] lane_phase;

  always_ff @(posedge clk_dp) begin
    lane_phase[0] <= ph0;
    lane_phase[1] <= ph0 + inc0;
    lane_phase[2] <= ph0 + {inc0[PHASE_W-2:0], 1'b0};
    lane_phase[3] <= ph0 + inc0 + {inc0[PHASE_W-2:0], 1'b0};
  end

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  // The table gives the magnitude and the quadrant the sign, which is applied
  // one stage later to keep the lookup and the negation apart.
  function automatic logic [7:0] quarter_index(input logic [8:0] angle);
    return angle[8] ? ~angle[7:0] : angle[7:0];
  endfunction

  logic [LANES-1:0][MAG_W-1:0] sin_mag;
  logic [LANES-1:0][MAG_W-1:0] cos_mag;
  logic [LANES-1:0]            sin_neg;
  logic [LANES-1:0]            cos_neg;

  always_ff @(posedge clk_dp) begin
    for (int j = 0; j < LANES; j++) begin
      sin_mag[j] <= QUARTER_SINE[quarter_index(lane_phase[j][14:6]) * MAG_W +: MAG_W];
      cos_mag[j] <= QUARTER_SINE[quarter_index({~lane_phase[j][14], lane_phase[j][13:6]}) * MAG_W +: MAG_W];
      sin_neg[j] <= lane_phase[j][15];
      cos_neg[j] <= lane_phase[j][15] ^ lane_phase[j][14];
    end
  end

  // ==========================================================================
  // Signed outputs
  // ==========================================================================

  always_ff @(posedge clk_dp) begin
    for (int j = 0; j < LANES; j++) begin
      nco_sin[j] <= sin_neg[j] ? -{1'b0, sin_mag[j]} : {1'b0, sin_mag[j]};
      nco_cos[j] <= cos_neg[j] ? -{1'b0, cos_mag[j]} : {1'b0, cos_mag[j]};
    end
  end

endmodule
