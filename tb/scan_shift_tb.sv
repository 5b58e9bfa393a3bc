// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift harness for the gate-level netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int TOP_CYCLES = 1024
);

  logic        tst_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [47:0] chz_data;
  wire         chz_valid;
  wire         hop_clk;
  wire  [5:0]  hop_idx;
  wire  [15:0] ring_out;

  // Shift mode: tst_clk at every root, functional clocks stopped
  alkalurops_cal dut (
    .clk_smp    (1'b0),
    .rst_n      (1'b0),
    .adc_data   (48'd0),
    .adc_valid  (1'b0),
    .chz_data   (chz_data),
    .chz_valid  (chz_valid),
    .hop_clk    (hop_clk),
    .hop_idx    (hop_idx),
    .ring_clk   (1'b0),
    .ring_rst_n (1'b0),
    .ring_in    (16'd0),
    .ring_out   (ring_out),
    .tst_clk    (tst_clk),
    .tst_mode   (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 tst_clk = ~tst_clk;

  // One 16-bit LFSR a chain, so that a pattern shifted by one cycle
  // never matches itself
  logic [15:0] lfsr [8];

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    end
    @(posedge tst_clk);
    for (int cycle = 0; cycle < TOP_CYCLES; cycle++) begin
      #2.5;
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
      end
      #5;
      $display("SHIFT %0d %02h %b", cycle, scan_in, scan_out);
      @(posedge tst_clk);
    end
    $finish;
  end

endmodule
