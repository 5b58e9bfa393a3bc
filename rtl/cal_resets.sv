// ----------------------------------------------------------------------------
// cal_resets.sv  Reset synchronizers, release sequencer, domain resets
// ----------------------------------------------------------------------------

module cal_resets (
  input  logic clk_aon,
  input  logic clk_dp,
  input  logic clk_h,
  input  logic clk_q,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic tst_mode,
  output logic [1:0] aon_ph,
  output logic rst_aon,
  output logic rst_dp,
  output logic rst_h,
  output logic rst_q,
  output logic rst_ring,
  output logic rst_any
);

  localparam int HOLD_CYCLES = 20;

  logic       arst_conv_n;
  logic       arst_ring_n;
  logic       rst_aon_sync_n;
  logic       rst_ring_sync_n;
  logic       clr_done;
  logic       clr_req;
  logic [4:0] count;
  logic       count_done;
  logic       rst_pre;

  // ==========================================================================
  // Asynchronous assertion
  // ==========================================================================

  assign arst_conv_n = rst_n | tst_mode;
  assign arst_ring_n = ring_rst_n | tst_mode;

  cal_reset_sync u_aon_rsync (
    .clk    (clk_aon),
    .arst_n (arst_conv_n),
    .rst_n  (rst_aon_sync_n)
  );

  cal_reset_sync u_ring_rsync (
    .clk    (clk_ring),
    .arst_n (arst_ring_n),
    .rst_n  (rst_ring_sync_n)
  );

  assign rst_ring = ~rst_ring_sync_n;

  // ==========================================================================
  // Division phase
  // ==========================================================================

  // The phase is cleared on the first edge after the synchronizer releases,
  // not at assertion, because only the release is a known event at power-up.
  // Until then it runs free, so the divided clocks keep their edges while
  // the reset is asserted. aon_ph == 0 means that the next edge is a clk_q
  // edge, and every even value that the next edge is a clk_h edge.
  always_ff @(posedge clk_aon) begin
    clr_done <= rst_aon_sync_n;
  end

  assign clr_req = rst_aon_sync_n & ~clr_done;

  always_ff @(posedge clk_aon) begin
    if (clr_req) begin
      aon_ph <= 2'd1;
    end else begin
      aon_ph <= aon_ph + 2'd1;
    end
  end

  // ==========================================================================
  // Release sequencer
  // ==========================================================================

  assign count_done = (count >= 5'(HOLD_CYCLES));

  always_ff @(posedge clk_aon) begin
    if (!rst_aon_sync_n) begin
      count <= 5'd0;
    end else if (!count_done) begin
      count <= count + 5'd1;
    end
  end

  // Released one edge ahead of a clk_q rising edge
  always_ff @(posedge clk_aon) begin
    if (!rst_aon_sync_n) begin
      rst_pre <= 1'b1;
    end else if (count_done && (aon_ph == 2'd3)) begin
      rst_pre <= 1'b0;
    end
  end

  // ==========================================================================
  // Domain resets
  // ==========================================================================

  always_ff @(posedge clk_aon) begin
    rst_aon <= rst_pre;
  end

  always_ff @(posedge clk_dp) begin
    rst_dp <= rst_pre;
  end

  always_ff @(posedge clk_h) begin
    rst_h <= rst_pre;
  end

  always_ff @(posedge clk_q) begin
    rst_q <= rst_pre;
  end

  always_ff @(posedge clk_aon) begin
    rst_any <= rst_pre | rst_aon | rst_dp | rst_h | rst_q;
  end

endmodule
