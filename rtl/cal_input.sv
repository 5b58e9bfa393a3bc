// ----------------------------------------------------------------------------
// cal_input.sv  Input register, phase-group bit and valid count
// ----------------------------------------------------------------------------

module cal_input (
  input  logic        clk_aon,
  input  logic        rst_aon,
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic [47:0] adc_data,
  input  logic        adc_valid,
  output logic [47:0] in_data,
  output logic        in_valid,
  output logic        in_grp,
  output logic [15:0] vcnt
);

  logic grp;

  // ==========================================================================
  // Always-on register R0
  // ==========================================================================

  // The group bit toggles on every edge, valid or not, to follow the
  // converter's rotation through gaps.
  always_ff @(posedge clk_aon) begin
    if (rst_aon) begin
      grp <= 1'b0;
    end else begin
      grp <= ~grp;
    end
  end

  always_ff @(posedge clk_aon) begin
    if (rst_aon) begin
      in_data  <= '0;
      in_valid <= 1'b0;
      in_grp   <= 1'b0;
    end else begin
      if (adc_valid) begin
        in_data <= adc_data;
      end
      in_valid <= adc_valid;
      in_grp   <= grp;
    end
  end

  // ==========================================================================
  // Valid-word counter
  // ==========================================================================

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      vcnt <= '0;
    end else if (in_valid) begin
      vcnt <= vcnt + 16'd1;
    end
  end

endmodule
