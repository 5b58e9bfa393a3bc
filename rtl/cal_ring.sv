// ----------------------------------------------------------------------------
// cal_ring.sv  Register ring node and configuration transfer
// ----------------------------------------------------------------------------

module cal_ring
  import cal_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] ring_in,
  input  logic        cfg_ack,
  input  sts_t        sts_bundle,
  input  logic        sts_req,
  input  logic        conv_rst,
  output logic [15:0] ring_out,
  output cfg_t        cfg_bundle,
  output logic        cfg_req,
  output logic        sts_ack
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [15:0] in_word;
  logic        in_is_data;
  logic        in_is_header;
  logic        hdr_write;
  logic        hdr_resp;
  logic [4:0]  hdr_count;
  logic [7:0]  hdr_addr;
  logic        claim;
  logic        forward;
  logic        addr_local;
  logic        addr_cfg;
  logic        addr_sts;
  logic [1:0]  hdr_status;

  logic        claim_q;
  logic        claim_write;
  logic [7:0]  claim_addr;
  logic [1:0]  claim_status;
  logic        reg_write;
  logic [15:0] write_value;
  logic [15:0] read_value;
  logic [15:0] resp_data;
  logic [15:0] out_next;

  cfg_t        regs;
  sts_t        sts_copy;

  logic        cfg_ack_ring;
  logic        sts_req_ring;
  logic        conv_rst_ring;
  logic        conv_ready;
  logic        cfg_dirty;
  logic        cfg_start;
  logic        cfg_busy;
  logic        sts_capture;

  // ==========================================================================
  // Crossings into the ring domain
  // ==========================================================================

  cal_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_ring)
  );

  cal_sync #(.WIDTH(1)) u_sts_sync (
    .clk (clk),
    .d   (sts_req),
    .q   (sts_req_ring)
  );

  cal_sync #(.WIDTH(1)) u_conv_sync (
    .clk (clk),
    .d   (conv_rst),
    .q   (conv_rst_ring)
  );

  assign conv_ready = ~conv_rst_ring;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      in_word    <= 16'd0;
      in_is_data <= 1'b0;
    end else begin
      in_word    <= ring_in;
      in_is_data <= in_is_header;
    end
  end

  // The word after a header is its data word, whatever bit 15 holds
  assign in_is_header = in_word[15] & ~in_is_data;
  assign hdr_write    = in_word[14];
  assign hdr_resp     = in_word[13];
  assign hdr_count    = in_word[12:8];
  assign hdr_addr     = in_word[7:0];

  assign claim   = in_is_header & ~hdr_resp & (hdr_count == 5'd0);
  assign forward = in_is_header & ~hdr_resp & (hdr_count != 5'd0);

  // ==========================================================================
  // Address decode and status
  // ==========================================================================

  assign addr_local = (hdr_addr == ADDR_ID) | (hdr_addr == ADDR_RSTAT);

  assign addr_cfg = ((hdr_addr >= ADDR_CTRL) & (hdr_addr <= ADDR_HOP_STEP)) |
                    (hdr_addr[7:4] == 4'h1);

  assign addr_sts = ((hdr_addr >= ADDR_CSTAT) & (hdr_addr <= ADDR_TAPSETS)) |
                    ((hdr_addr >= ADDR_DG) & (hdr_addr <= ADDR_EST_Q + 8'd7));

  // ID and RSTAT answer in every state. Every other address reports
  // ERR_RESET before it is checked, because the map behind it is not live.
  always_comb begin
    if (addr_local) begin
      hdr_status = hdr_write ? RING_ERR_ADDR : RING_OK;
    end else if (!conv_ready) begin
      hdr_status = RING_ERR_RESET;
    end else if (addr_cfg) begin
      hdr_status = RING_OK;
    end else if (addr_sts) begin
      hdr_status = hdr_write ? RING_ERR_ADDR : RING_OK;
    end else begin
      hdr_status = RING_ERR_ADDR;
    end
  end

  // ==========================================================================
  // Claimed frame
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_q <= 1'b0;
    end else begin
      claim_q <= claim;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      claim_write  <= hdr_write;
      claim_addr   <= hdr_addr;
      claim_status <= hdr_status;
    end
  end

  assign reg_write = claim_q & claim_write & (claim_status == RING_OK);

  // ==========================================================================
  // Write clamps
  // ==========================================================================

  function automatic logic [15:0] clamp(logic [15:0] value, logic [15:0] low, logic [15:0] high);
    logic [15:0] result;
    if (value < low) begin
      result = low;
    end else if (value > high) begin
      result = high;
    end else begin
      result = value;
    end
    return result;
  endfunction

  always_comb begin
    case (claim_addr)
      ADDR_CTRL:       write_value = {14'd0, in_word[1:0]};
      ADDR_MU:         write_value = clamp(in_word, 16'(MU_MIN), 16'(MU_MAX));
      ADDR_LOOP_SHIFT: write_value = clamp(in_word, 16'(LOOP_SHIFT_MIN), 16'(LOOP_SHIFT_MAX));
      ADDR_HOP_COUNT:  write_value = clamp(in_word, 16'(HOP_COUNT_MIN), 16'(HOP_COUNT_MAX));
      default:         write_value = in_word;
    endcase
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      regs <= CFG_RESET;
    end else if (reg_write) begin
      case (claim_addr)
        ADDR_CTRL: begin
          regs.cal_en <= write_value[0];
          regs.sub_en <= write_value[1];
        end
        ADDR_MU:         regs.mu         <= write_value[3:0];
        ADDR_LOOP_SHIFT: regs.loop_shift <= write_value[3:0];
        ADDR_HOP_COUNT:  regs.hop_count  <= write_value[6:0];
        ADDR_SETTLE:     regs.settle     <= write_value;
        ADDR_WINDOW:     regs.window     <= write_value;
        ADDR_HOP_BASE:   regs.hop_base   <= write_value;
        ADDR_HOP_STEP:   regs.hop_step   <= write_value;
        default: begin
          if (claim_addr[3]) begin
            regs.dt_set[claim_addr[2:0]] <= write_value;
          end else begin
            regs.dg_set[claim_addr[2:0]] <= write_value;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (claim_addr)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_RSTAT:      read_value = {14'd0, cfg_busy, conv_ready};
      ADDR_CTRL:       read_value = {14'd0, regs.sub_en, regs.cal_en};
      ADDR_MU:         read_value = {12'd0, regs.mu};
      ADDR_LOOP_SHIFT: read_value = {12'd0, regs.loop_shift};
      ADDR_HOP_COUNT:  read_value = {9'd0, regs.hop_count};
      ADDR_SETTLE:     read_value = regs.settle;
      ADDR_WINDOW:     read_value = regs.window;
      ADDR_HOP_BASE:   read_value = regs.hop_base;
      ADDR_HOP_STEP:   read_value = regs.hop_step;
      ADDR_CSTAT:      read_value = {13'd0, sts_copy.tap_busy, sts_copy.solve_busy, sts_copy.cal_running};
      ADDR_SWEEPS:     read_value = sts_copy.sweeps;
      ADDR_HOP:        read_value = {10'd0, sts_copy.hop};
      ADDR_TAPSETS:    read_value = sts_copy.tapsets;
      default: begin
        case (claim_addr[7:3])
          ADDR_DG_SET[7:3]: read_value = regs.dg_set[claim_addr[2:0]];
          ADDR_DT_SET[7:3]: read_value = regs.dt_set[claim_addr[2:0]];
          ADDR_DG[7:3]:     read_value = sts_copy.dg[claim_addr[2:0]];
          ADDR_DT[7:3]:     read_value = sts_copy.dt[claim_addr[2:0]];
          ADDR_EST_I[7:3]:  read_value = sts_copy.est_i[claim_addr[2:0]];
          ADDR_EST_Q[7:3]:  read_value = sts_copy.est_q[claim_addr[2:0]];
          default:          read_value = 16'd0;
        endcase
      end
    endcase
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // A write answers with the value the register holds after it, clamped.
  // An error response carries zero data.
  always_comb begin
    if (claim_status != RING_OK) begin
      resp_data = 16'd0;
    end else if (claim_write) begin
      resp_data = write_value;
    end else begin
      resp_data = read_value;
    end
  end

  always_comb begin
    if (claim) begin
      out_next = {1'b1, hdr_write, 1'b1, hdr_status, 3'd0, hdr_addr};
    end else if (forward) begin
      out_next = {in_word[15:13], hdr_count - 5'd1, hdr_addr};
    end else if (claim_q) begin
      out_next = resp_data;
    end else begin
      out_next = in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= 16'd0;
    end else begin
      ring_out <= out_next;
    end
  end

  // ==========================================================================
  // Configuration transfer
  // ==========================================================================

  // Every register is sent again after a write, after this node's reset
  // (cfg_dirty resets to 1) and after the converter reset. cfg_dirty is held
  // through the converter reset, so CFG_BUSY reads 1 until the copies are
  // reloaded.
  assign cfg_start = cfg_dirty & conv_ready & ~cfg_req & ~cfg_ack_ring;
  assign cfg_busy  = cfg_dirty | cfg_req | cfg_ack_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_dirty <= 1'b1;
    end else if (reg_write | ~conv_ready) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_start) begin
      cfg_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_ring) begin
      cfg_req <= 1'b0;
    end
  end

  // Held from the request to the next start, so the converter side may
  // capture it on its own synchronized request
  always_ff @(posedge clk) begin
    if (cfg_start) begin
      cfg_bundle <= regs;
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  assign sts_capture = sts_req_ring & ~sts_ack & conv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_ack <= 1'b0;
    end else if (sts_capture) begin
      sts_ack <= 1'b1;
    end else if (!sts_req_ring) begin
      sts_ack <= 1'b0;
    end
  end

  // Cleared while the converter is in reset, so reads never return a
  // snapshot older than the last converter reset
  always_ff @(posedge clk) begin
    if (rst | conv_rst_ring) begin
      sts_copy <= '0;
    end else if (sts_capture) begin
      sts_copy <= sts_bundle;
    end
  end

endmodule
