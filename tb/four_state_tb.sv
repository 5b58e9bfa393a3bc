// ----------------------------------------------------------------------------
// four_state_tb.sv  Unknown control outputs after reset from all-X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  logic        clk_smp    = 1'b0;
  logic        rst_n      = 1'b0;
  logic [47:0] adc_data;
  logic        adc_valid;
  wire  [47:0] chz_data;
  wire         chz_valid;
  wire         hop_clk;
  wire  [5:0]  hop_idx;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_in    = '0;
  wire  [15:0] ring_out;
  logic        tst_clk    = 1'b0;
  logic        tst_mode   = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  wire  [7:0]  scan_out;

  alkalurops_cal dut (
    .clk_smp    (clk_smp),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .chz_data   (chz_data),
    .chz_valid  (chz_valid),
    .hop_clk    (hop_clk),
    .hop_idx    (hop_idx),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .tst_clk    (tst_clk),
    .tst_mode   (tst_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.5 clk_smp = ~clk_smp;

  initial begin
    #3.337;
    forever #5.004 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Converter input
  // ==========================================================================

  // Valid stays low unless +valid=random is given
  bit random_valid = 1'b0;

  initial begin
    string mode;
    if ($value$plusargs("valid=%s", mode)) random_valid = (mode == "random");
  end

  always @(negedge clk_smp) begin
    adc_data  <= {$urandom, $urandom};
    adc_valid <= random_valid ? $urandom_range(0, 1) : 1'b0;
  end

  // ==========================================================================
  // Reset and checks
  // ==========================================================================

  int unsigned checks  = 0;
  int unsigned unknown = 0;
  bit          armed   = 1'b0;
  real         released;
  real         last_unknown = -1.0;

  // Outputs are watched from the release on. Unknowns within the reset
  // sequence (settle cycles) are only reported, later ones fail.
  function automatic void check(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if ($isunknown(value & mask)) begin
      last_unknown = $realtime;
      if (armed) begin
        unknown++;
        if (unknown <= 10) $error("%s unknown (%b) at %0.3f ns", name, value[15:0], $realtime);
      end
    end
  endfunction

  always @(negedge clk_smp or posedge clk_smp) begin
    if (armed) checks++;
    check("chz_valid", 64'(chz_valid), 1);
    check("hop_clk",   64'(hop_clk),   1);
    check("hop_idx",   64'(hop_idx),   6);
    check("ring_out",  64'(ring_out), 16);
    check("scan_out",  64'(scan_out),  8);
  end

  int cycles = 4000;
  int settle = 32;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("settle=%d", settle));
    repeat (40) @(posedge ring_clk);
    #0.3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = $realtime;
    repeat (settle) @(posedge clk_smp);
    armed = 1'b1;
    repeat (cycles) @(posedge clk_smp);
    $display("FOUR_STATE checks %0d unknown %0d last_unknown_after_release_ns %0.1f",
             checks, unknown, last_unknown < released ? 0.0 : last_unknown - released);
    $finish;
  end

endmodule
