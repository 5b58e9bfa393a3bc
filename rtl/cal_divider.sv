// ----------------------------------------------------------------------------
// cal_divider.sv  Restoring divider, one quotient bit per cycle
// ----------------------------------------------------------------------------

module cal_divider #(
  parameter int QUOT_W = 56,
  parameter int DIV_W  = 40
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [DIV_W-1:0]  remainder_in,
  input  logic [QUOT_W-1:0] dividend,
  input  logic [DIV_W-1:0]  divisor,
  input  logic [5:0]        steps,
  output logic              busy,
  output logic [QUOT_W-1:0] quotient
);

  logic [DIV_W-1:0]  remainder;
  logic [DIV_W-1:0]  divisor_q;
  logic [QUOT_W-1:0] shift;
  logic [5:0]        count;
  logic [DIV_W:0]    partial;
  logic [DIV_W+1:0]  trial;

  // ==========================================================================
  // One step
  // ==========================================================================

  // The dividend is taken from the top of the shift register, so a value of
  // fewer than QUOT_W bits is given left-aligned, and the quotient collects in
  // the low bits.
  assign partial = {remainder, shift[QUOT_W-1]};
  assign trial   = {1'b0, partial} - {2'b00, divisor_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      remainder <= '0;
      divisor_q <= '0;
      shift     <= '0;
      count     <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      remainder <= remainder_in;
      divisor_q <= divisor;
      shift     <= dividend;
      count     <= steps;
    end else if (busy) begin
      if (trial[DIV_W+1]) begin
        remainder <= partial[DIV_W-1:0];
        shift     <= {shift[QUOT_W-2:0], 1'b0};
      end else begin
        remainder <= trial[DIV_W-1:0];
        shift     <= {shift[QUOT_W-2:0], 1'b1};
      end
      count <= count - 6'd1;
      if (count == 6'd1) begin
        busy <= 1'b0;
      end
    end
  end

  assign quotient = shift;

endmodule
