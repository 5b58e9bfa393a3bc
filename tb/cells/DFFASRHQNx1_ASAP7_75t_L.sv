// ----------------------------------------------------------------------------
// DFFASRHQNx1_ASAP7_75t_L.sv  Simulation model of the set-reset flop
// ----------------------------------------------------------------------------

module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  // SETN wins when both are low, as in the cell's Liberty function
  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
