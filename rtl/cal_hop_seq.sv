// ----------------------------------------------------------------------------
// cal_hop_seq.sv  Hop sequencer, window sums and accumulator update
// ----------------------------------------------------------------------------

module cal_hop_seq
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               cal_en,
  input  logic [6:0]                         hop_count,
  input  logic [15:0]                        settle,
  input  logic [15:0]                        window,
  input  logic [15:0]                        hop_base,
  input  logic [15:0]                        hop_step,
  input  logic [15:0]                        vdelta,
  input  logic [PHASES-1:0][15:0]            est_i,
  input  logic [PHASES-1:0][15:0]            est_q,
  input  logic [PHASES-1:0][2*SUM_W-1:0]     acc_rdata,
  input  logic                               solve_busy,
  output logic [5:0]                         hop_idx,
  output logic [15:0]                        hop_inc,
  output logic                               running,
  output logic                               busy,
  output logic                               solve_start,
  output logic                               solve_bank,
  output logic [6:0]                         solve_hops,
  output logic                               acc_req,
  output logic                               acc_we,
  output logic [6:0]                         acc_addr,
  output logic [PHASES-1:0][2*SUM_W-1:0]     acc_wdata
);

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_CLEAR,
    SEQ_SETTLE,
    SEQ_WINDOW,
    SEQ_READ,
    SEQ_WAIT,
    SEQ_ADD,
    SEQ_WRITE,
    SEQ_SWEEP_END
  } seq_state_t;

  seq_state_t                 state;
  logic                       bank;
  logic [6:0]                 clear_addr;
  logic [16:0]                count;
  logic [16:0]                count_next;
  logic [16:0]                window_len;
  logic                       last_hop;
  logic [15:0]                hop_product;
  logic                       sum_clear;
  logic                       sum_window;
  logic                       sum_old;
  logic [PHASES-1:0][SUM_W-1:0] sum_i;
  logic [PHASES-1:0][SUM_W-1:0] sum_q;

  // ==========================================================================
  // Hop increment
  // ==========================================================================

  assign hop_product = 16'(hop_idx * hop_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_inc <= HOP_BASE_RESET;
    end else begin
      hop_inc <= hop_base + hop_product;
    end
  end

  // ==========================================================================
  // Valid-word counts
  // ==========================================================================

  assign count_next = count + {1'b0, vdelta};
  assign window_len = (window == 16'd0) ? 17'd1 : {1'b0, window};
  assign last_hop   = ({1'b0, hop_idx} + 7'd1) >= hop_count;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= SEQ_IDLE;
      bank        <= 1'b0;
      hop_idx     <= '0;
      clear_addr  <= '0;
      count       <= '0;
      solve_start <= 1'b0;
      solve_bank  <= 1'b0;
      solve_hops  <= HOP_COUNT_RESET;
    end else begin
      solve_start <= 1'b0;
      if (!cal_en) begin
        state <= SEQ_IDLE;
      end else begin
        case (state)
          SEQ_IDLE: begin
            // A solve left over from the last sweep owns one bank, so the
            // start clear waits for it.
            if (!solve_busy) begin
              state      <= SEQ_CLEAR;
              bank       <= 1'b0;
              hop_idx    <= '0;
              clear_addr <= '0;
            end
          end

          SEQ_CLEAR: begin
            clear_addr <= clear_addr + 7'd1;
            if (clear_addr == 7'd127) begin
              state <= SEQ_SETTLE;
              count <= '0;
            end
          end

          SEQ_SETTLE: begin
            count <= count_next;
            if (count_next >= {1'b0, settle}) begin
              state <= SEQ_WINDOW;
              count <= '0;
            end
          end

          SEQ_WINDOW: begin
            count <= count_next;
            if (vdelta != 16'd0 && count_next >= window_len) begin
              state <= SEQ_READ;
            end
          end

          SEQ_READ: begin
            state <= SEQ_WAIT;
          end

          SEQ_WAIT: begin
            state <= SEQ_ADD;
          end

          SEQ_ADD: begin
            state <= SEQ_WRITE;
          end

          SEQ_WRITE: begin
            count <= '0;
            if (last_hop) begin
              state <= SEQ_SWEEP_END;
            end else begin
              state   <= SEQ_SETTLE;
              hop_idx <= hop_idx + 6'd1;
            end
          end

          SEQ_SWEEP_END: begin
            if (!solve_busy) begin
              state       <= SEQ_SETTLE;
              bank        <= ~bank;
              hop_idx     <= '0;
              solve_start <= 1'b1;
              solve_bank  <= bank;
              solve_hops  <= hop_count;
            end
          end

          default: begin
            state <= SEQ_IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  // The old accumulator word is added through the same adders, so the
  // read-modify-write needs no adders of its own.
  // Sums are zero through the start clear, which writes them as its data.
  assign sum_clear  = (state == SEQ_IDLE) || (state == SEQ_CLEAR) || (state == SEQ_SETTLE);
  assign sum_window = (state == SEQ_WINDOW) && (vdelta != 16'd0);
  assign sum_old    = (state == SEQ_ADD);

  for (genvar p = 0; p < PHASES; p++) begin : g_sum
    logic [SUM_W-1:0] addend_i;
    logic [SUM_W-1:0] addend_q;

    always_comb begin
      if (sum_old) begin
        addend_i = acc_rdata[p][2*SUM_W-1:SUM_W];
        addend_q = acc_rdata[p][SUM_W-1:0];
      end else begin
        addend_i = {{(SUM_W-16){est_i[p][15]}}, est_i[p]};
        addend_q = {{(SUM_W-16){est_q[p][15]}}, est_q[p]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sum_i[p] <= '0;
        sum_q[p] <= '0;
      end else if (sum_clear) begin
        sum_i[p] <= '0;
        sum_q[p] <= '0;
      end else if (sum_window || sum_old) begin
        sum_i[p] <= sum_i[p] + addend_i;
        sum_q[p] <= sum_q[p] + addend_q;
      end
    end

    assign acc_wdata[p] = {sum_i[p], sum_q[p]};
  end

  // ==========================================================================
  // Accumulator port
  // ==========================================================================

  always_comb begin
    acc_req  = 1'b0;
    acc_we   = 1'b0;
    acc_addr = {bank, hop_idx};
    case (state)
      SEQ_CLEAR: begin
        acc_req  = 1'b1;
        acc_we   = 1'b1;
        acc_addr = clear_addr;
      end
      SEQ_READ: begin
        acc_req = 1'b1;
      end
      SEQ_WRITE: begin
        acc_req = 1'b1;
        acc_we  = 1'b1;
      end
      default: begin
        acc_req = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign running = (state != SEQ_IDLE);
  assign busy    = (state == SEQ_CLEAR) || (state == SEQ_READ) || (state == SEQ_WAIT) ||
                   (state == SEQ_ADD) || (state == SEQ_WRITE) ||
                   ((state == SEQ_SWEEP_END) && solve_busy);

endmodule
