// ----------------------------------------------------------------------------
// ring_pair_tb.sv  Two copies in series on one register ring
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ring_pair_tb;

  // ==========================================================================
  // Register map and ring words
  // ==========================================================================

  localparam logic [7:0] R_ID            = 8'h00;
  localparam logic [7:0] R_RSTAT         = 8'h01;
  localparam logic [7:0] R_MU            = 8'h03;
  localparam logic [7:0] R_HOP_BASE      = 8'h08;
  localparam logic [7:0] R_UNMAPPED      = 8'h0A;
  localparam logic [7:0] R_SWEEPS        = 8'h21;
  localparam logic [7:0] R_DG0           = 8'h30;
  localparam logic [7:0] R_UNMAPPED_HIGH = 8'h50;

  localparam logic [1:0] ST_OK       = 2'd0;
  localparam logic [1:0] ST_ERR_ADDR = 2'd2;

  localparam int NODES = 2;
  localparam int SLOTS = 1024;

  function automatic logic [15:0] request(input bit write, input logic [4:0] count, input logic [7:0] address);
    return {1'b1, write, 1'b0, count, address};
  endfunction

  function automatic logic [15:0] response(input bit write, input logic [1:0] status, input logic [7:0] address);
    return {1'b1, write, 1'b1, status, 3'b000, address};
  endfunction

  // ==========================================================================
  // Two nodes and the master
  // ==========================================================================

  logic        clk_smp    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_in    = '0;
  wire  [15:0] ring_link;
  wire  [15:0] ring_out;

  alkalurops_cal u_node0 (
    .clk_smp    (clk_smp),
    .rst_n      (rst_n),
    .adc_data   (48'h0),
    .adc_valid  (1'b0),
    .chz_data   (),
    .chz_valid  (),
    .hop_clk    (),
    .hop_idx    (),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_link),
    .tst_clk    (1'b0),
    .tst_mode   (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   ()
  );

  alkalurops_cal u_node1 (
    .clk_smp    (clk_smp),
    .rst_n      (rst_n),
    .adc_data   (48'h0),
    .adc_valid  (1'b0),
    .chz_data   (),
    .chz_valid  (),
    .hop_clk    (),
    .hop_idx    (),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link),
    .ring_out   (ring_out),
    .tst_clk    (1'b0),
    .tst_mode   (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   ()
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
  // Reporting
  // ==========================================================================

  int unsigned errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("RING PAIR FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // A slot is one ring_clk cycle, numbered by the edge that samples the word.
  // Every word sent in slot s is expected on node0.ring_out in slot s + 2 and
  // on node1.ring_out in slot s + 4, and idle slots must stay idle.
  typedef struct packed {
    logic [15:0] word;
    logic [15:0] link;
    logic [15:0] out;
    logic        link_known;
    logic        out_known;
    logic        header;
  } entry_t;

  entry_t      tx_queue[$];
  int          slot = 0;
  int          header_slot = 0;
  logic [15:0] want_link [SLOTS];
  logic [15:0] want_out  [SLOTS];
  bit          care_link [SLOTS];
  bit          care_out  [SLOTS];
  logic [15:0] seen_link [SLOTS];
  logic [15:0] seen_out  [SLOTS];
  event        slot_done;

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      want_link[i] = '0;
      want_out[i]  = '0;
      care_link[i] = 1'b1;
      care_out[i]  = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    entry_t entry;
    slot++;

    // Check the words now on both node outputs
    seen_link[slot % SLOTS] = ring_link;
    seen_out[slot % SLOTS]  = ring_out;
    if (slot > 2) begin
      if (care_link[slot % SLOTS] && ring_link !== want_link[slot % SLOTS])
        fail($sformatf("slot %0d node0.ring_out %04h, expected %04h", slot, ring_link, want_link[slot % SLOTS]));
      if (care_out[slot % SLOTS] && ring_out !== want_out[slot % SLOTS])
        fail($sformatf("slot %0d node1.ring_out %04h, expected %04h", slot, ring_out, want_out[slot % SLOTS]));
    end

    // Send the next word and note what it must become
    entry = '{word: 16'h0000, link: 16'h0000, out: 16'h0000, link_known: 1'b1, out_known: 1'b1, header: 1'b0};
    if (tx_queue.size() > 0) entry = tx_queue.pop_front();
    if (entry.header) header_slot = slot;
    ring_in = entry.word;
    want_link[(slot + 2) % SLOTS] = entry.link;
    care_link[(slot + 2) % SLOTS] = entry.link_known;
    want_out[(slot + 4) % SLOTS]  = entry.out;
    care_out[(slot + 4) % SLOTS]  = entry.out_known;
    ->slot_done;
  end

  task automatic wait_slots(input int count);
    repeat (count) @(slot_done);
  endtask

  // Expected words after each node, as the frame format gives them
  task automatic send(input int position, input bit write, input logic [7:0] address, input logic [15:0] data,
                      input logic [1:0] status, input logic [15:0] value, input bit value_known);
    logic [15:0] header;
    logic [15:0] word;
    logic [15:0] after_header [NODES];
    logic [15:0] after_data [NODES];
    bit          data_known [NODES];
    bit          known;

    header = request(write, 5'(position), address);
    word = data;
    known = 1'b1;
    for (int node = 0; node < NODES; node++) begin
      if (header[13] == 1'b0 && header[12:8] == 5'd0) begin
        header = response(write, status, address);
        word = (status == ST_OK) ? value : 16'h0000;
        known = value_known || status != ST_OK;
      end else if (header[13] == 1'b0) begin
        header[12:8] = header[12:8] - 5'd1;
      end
      after_header[node] = header;
      after_data[node] = word;
      data_known[node] = known;
    end

    tx_queue.push_back('{word: request(write, 5'(position), address), link: after_header[0], out: after_header[1],
                         link_known: 1'b1, out_known: 1'b1, header: 1'b1});
    tx_queue.push_back('{word: data, link: after_data[0], out: after_data[1],
                         link_known: data_known[0], out_known: data_known[1], header: 1'b0});
  endtask

  task automatic drain();
    while (tx_queue.size() > 0) @(slot_done);
    wait_slots(8);
  endtask

  // One frame alone on the ring, with its latency through each node
  int latency_node0_min = 99;
  int latency_node0_max = 0;
  int latency_pair_min  = 99;
  int latency_pair_max  = 0;
  int frames = 0;

  task automatic frame(input int position, input bit write, input logic [7:0] address, input logic [15:0] data,
                       input logic [1:0] status, input logic [15:0] value, input bit value_known,
                       output logic [15:0] reply);
    int latency_node0;
    int latency_pair;

    drain();
    send(position, write, address, data, status, value, value_known);
    drain();
    reply = seen_out[(header_slot + 5) % SLOTS];

    latency_node0 = -1;
    latency_pair = -1;
    for (int i = 7; i >= 0; i--) begin
      if (seen_link[(header_slot + i) % SLOTS] !== 16'h0000) latency_node0 = i;
      if (seen_out[(header_slot + i) % SLOTS] !== 16'h0000) latency_pair = i;
    end
    if (latency_node0 != 2 || latency_pair != 4)
      fail($sformatf("header in slot %0d reached node0.ring_out after %0d and node1.ring_out after %0d cycles",
                     header_slot, latency_node0, latency_pair));
    latency_node0_min = (latency_node0 < latency_node0_min) ? latency_node0 : latency_node0_min;
    latency_node0_max = (latency_node0 > latency_node0_max) ? latency_node0 : latency_node0_max;
    latency_pair_min  = (latency_pair < latency_pair_min) ? latency_pair : latency_pair_min;
    latency_pair_max  = (latency_pair > latency_pair_max) ? latency_pair : latency_pair_max;
    frames++;
  endtask

  task automatic read_expect(input int position, input logic [7:0] address, input logic [1:0] status,
                             input logic [15:0] value);
    logic [15:0] reply;
    frame(position, 1'b0, address, 16'hFFFF, status, value, 1'b1, reply);
  endtask

  task automatic write_expect(input int position, input logic [7:0] address, input logic [15:0] data,
                              input logic [1:0] status, input logic [15:0] value);
    logic [15:0] reply;
    frame(position, 1'b1, address, data, status, value, 1'b1, reply);
  endtask

  // Both copies out of reset with their configuration transferred
  task automatic wait_ready(input int position);
    logic [15:0] reply;
    for (int poll = 0; poll < 50; poll++) begin
      frame(position, 1'b0, R_RSTAT, 16'hFFFF, ST_OK, 16'h0000, 1'b0, reply);
      if (reply[15:2] !== 14'h0) fail($sformatf("RSTAT of position %0d reads %04h", position, reply));
      if (reply[1:0] === 2'b01) return;
    end
    fail($sformatf("position %0d never reported CONV_READY with CFG_BUSY clear", position));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #20000;
    fail("watchdog");
    $fatal(1, "RING PAIR FAIL: watchdog");
  end

  initial begin
    // Resets
    wait_slots(4);
    ring_rst_n = 1'b1;
    #7.1;
    rst_n = 1'b1;
    wait_slots(8);
    wait_ready(0);
    wait_ready(1);
    read_expect(0, R_ID, ST_OK, 16'hA1CA);
    read_expect(1, R_ID, ST_OK, 16'hA1CA);

    // Writes reach only their own copy
    read_expect(0, R_MU, ST_OK, 16'd6);
    read_expect(1, R_MU, ST_OK, 16'd6);
    write_expect(0, R_MU, 16'd9, ST_OK, 16'd9);
    read_expect(1, R_MU, ST_OK, 16'd6);
    write_expect(1, R_MU, 16'd4, ST_OK, 16'd4);
    read_expect(0, R_MU, ST_OK, 16'd9);
    read_expect(1, R_MU, ST_OK, 16'd4);

    read_expect(0, R_HOP_BASE, ST_OK, 16'd29491);
    read_expect(1, R_HOP_BASE, ST_OK, 16'd29491);
    write_expect(1, R_HOP_BASE, 16'd27000, ST_OK, 16'd27000);
    read_expect(0, R_HOP_BASE, ST_OK, 16'd29491);
    write_expect(0, R_HOP_BASE, 16'd30000, ST_OK, 16'd30000);
    read_expect(0, R_HOP_BASE, ST_OK, 16'd30000);
    read_expect(1, R_HOP_BASE, ST_OK, 16'd27000);

    // Positions beyond the last node come back unclaimed. The data words look
    // like headers for position 0 and 1 and must pass as data.
    read_expect(2, R_MU, ST_OK, 16'h0000);
    write_expect(2, R_MU, 16'h8003, ST_OK, 16'h0000);
    write_expect(5, R_HOP_BASE, 16'h8108, ST_OK, 16'h0000);
    read_expect(0, R_MU, ST_OK, 16'd9);
    read_expect(1, R_MU, ST_OK, 16'd4);
    read_expect(1, R_HOP_BASE, ST_OK, 16'd27000);

    // Address errors at position 1
    read_expect(1, R_UNMAPPED, ST_ERR_ADDR, 16'h0000);
    write_expect(1, R_UNMAPPED, 16'h0007, ST_ERR_ADDR, 16'h0000);
    read_expect(1, R_UNMAPPED_HIGH, ST_ERR_ADDR, 16'h0000);
    write_expect(1, R_ID, 16'h1234, ST_ERR_ADDR, 16'h0000);
    write_expect(1, R_SWEEPS, 16'h0005, ST_ERR_ADDR, 16'h0000);
    write_expect(1, R_DG0, 16'h0100, ST_ERR_ADDR, 16'h0000);
    read_expect(1, R_ID, ST_OK, 16'hA1CA);
    read_expect(1, R_SWEEPS, ST_OK, 16'h0000);
    read_expect(1, R_DG0, ST_OK, 16'h0000);
    read_expect(0, R_UNMAPPED, ST_ERR_ADDR, 16'h0000);

    // Back-to-back frames to every position
    drain();
    send(1, 1'b0, R_MU, 16'h0000, ST_OK, 16'd4, 1'b1);
    send(0, 1'b0, R_MU, 16'h8103, ST_OK, 16'd9, 1'b1);
    send(2, 1'b0, R_HOP_BASE, 16'h8008, ST_OK, 16'h0000, 1'b1);
    send(1, 1'b1, R_MU, 16'd11, ST_OK, 16'd11, 1'b1);
    send(0, 1'b0, R_HOP_BASE, 16'h0000, ST_OK, 16'd30000, 1'b1);
    send(1, 1'b0, R_MU, 16'h0000, ST_OK, 16'd11, 1'b1);
    drain();
    read_expect(0, R_MU, ST_OK, 16'd9);

    // Result
    $display("ring pair: %0d single frames, node0.ring_out after %0d..%0d and node1.ring_out after %0d..%0d ring_clk cycles",
             frames, latency_node0_min, latency_node0_max, latency_pair_min, latency_pair_max);
    if (errors != 0) $fatal(1, "RING PAIR FAIL: %0d errors", errors);
    $display("RING PAIR PASS");
    $finish;
  end

endmodule
