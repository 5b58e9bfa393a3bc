// ----------------------------------------------------------------------------
// cal_tap_build.sv  Tap construction, bank swap, copy and commit
// ----------------------------------------------------------------------------

module cal_tap_build
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               request,
  input  logic [PHASES-1:0][INTEG_W-1:0]     dg,
  input  logic [PHASES-1:0][INTEG_W-1:0]     dt,
  output logic [1:0]                         tap_req,
  output logic                               tap_we,
  output logic [5:0]                         tap_addr,
  output logic [27:0]                        tap_wdata,
  input  logic [1:0][27:0]                   tap_rdata,
  input  logic                               commit_ack,
  output logic                               commit_req,
  output logic [2:0]                         commit_phase,
  output logic [NTAPS-1:0][TAP_W-1:0]        commit_taps,
  output logic                               busy,
  output logic [15:0]                        tapsets
);

  typedef enum logic [2:0] {
    T_IDLE,
    T_BUILD,
    T_SWAP,
    T_READ,
    T_COMMIT,
    T_RELEASE
  } tap_state_t;

  tap_state_t                state;
  logic                      pending;
  logic                      active;
  logic [2:0]                phase;
  logic [2:0]                index;
  logic [3:0]                count;
  logic signed [15:0]        dg16;
  logic signed [15:0]        dt16;
  logic [2:0]                next_phase;
  logic signed [TAP_W-1:0]   tap_centre;
  logic signed [TAP_W-1:0]   tap_one;
  logic signed [TAP_W-1:0]   tap_two;
  logic signed [TAP_W-1:0]   tap_three;
  logic signed [TAP_W-1:0]   tap;
  logic                      write_valid;
  logic [5:0]                write_addr;
  logic signed [TAP_W-1:0]   write_tap;

  // ==========================================================================
  // First-order construction for one tap
  // ==========================================================================

  // A phase's corrections are held while its taps are built, because a
  // manual load can change every integrator between two taps of a phase.
  // The load's own request then builds the whole set again.
  assign next_phase = (state == T_IDLE) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk) begin
    if ((state == T_IDLE) || ((state == T_BUILD) && (index == 3'(NTAPS - 1)))) begin
      dg16 <= dg[next_phase][23:8];
      dt16 <= dt[next_phase][23:8];
    end
  end

  assign tap_centre = TAP_ONE - TAP_W'(dg16);
  assign tap_one    = TAP_W'(dt16);
  assign tap_two    = TAP_W'(dt16 >>> 1);

  if (HALF >= 3) begin : g_third
    logic signed [31:0] third_product;

    assign third_product = 32'(dt16) * 32'sd21845 + 32'sd32768;
    assign tap_three     = TAP_W'(third_product >>> 16);
  end else begin : g_no_third
    assign tap_three = '0;
  end

  // Index i holds offset k = i - HALF
  always_comb begin
    case (signed'(4'(index)) - 4'(HALF))
      4'sd0:   tap = tap_centre;
      4'sd1:   tap = tap_one;
      -4'sd1:  tap = -tap_one;
      4'sd2:   tap = -tap_two;
      -4'sd2:  tap = tap_two;
      4'sd3:   tap = tap_three;
      -4'sd3:  tap = -tap_three;
      default: tap = '0;
    endcase
  end

  // ==========================================================================
  // Build, swap, copy and commit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= T_IDLE;
      pending      <= 1'b0;
      active       <= 1'b0;
      phase        <= '0;
      index        <= '0;
      count        <= '0;
      commit_req   <= 1'b0;
      commit_phase <= '0;
      commit_taps  <= '0;
      tapsets      <= '0;
    end else begin
      if (request) begin
        pending <= 1'b1;
      end
      case (state)
        T_IDLE: begin
          if (pending) begin
            state   <= T_BUILD;
            pending <= request;
            phase   <= '0;
            index   <= '0;
          end
        end

        T_BUILD: begin
          if (index == 3'(NTAPS - 1)) begin
            index <= '0;
            phase <= phase + 3'd1;
            if (phase == 3'd7) begin
              state <= T_SWAP;
            end
          end else begin
            index <= index + 3'd1;
          end
        end

        T_SWAP: begin
          state  <= T_READ;
          active <= ~active;
          phase  <= '0;
          count  <= '0;
        end

        // Reads of one phase issue back to back and land two cycles later
        T_READ: begin
          count <= count + 4'd1;
          if (count >= 4'd2) begin
            commit_taps[count - 4'd2] <= tap_rdata[active][TAP_W-1:0];
          end
          if (count == 4'(NTAPS + 1)) begin
            state        <= T_COMMIT;
            commit_req   <= 1'b1;
            commit_phase <= phase;
          end
        end

        T_COMMIT: begin
          if (commit_ack) begin
            state      <= T_RELEASE;
            commit_req <= 1'b0;
            if (phase == 3'd7) begin
              tapsets <= tapsets + 16'd1;
            end
          end
        end

        T_RELEASE: begin
          if (!commit_ack) begin
            if (phase == 3'd7) begin
              state <= T_IDLE;
            end else begin
              state <= T_READ;
              phase <= phase + 3'd1;
              count <= '0;
            end
          end
        end

        default: begin
          state <= T_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Tap bank port
  // ==========================================================================

  // Writes leave from a register because the wrapper samples on the falling
  // edge, which leaves half a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_addr  <= '0;
      write_tap   <= '0;
    end else begin
      write_valid <= (state == T_BUILD);
      write_addr  <= {phase, index};
      write_tap   <= tap;
    end
  end

  // The last build write goes out in T_SWAP, before the pointer turns.
  always_comb begin
    tap_req   = '0;
    tap_we    = 1'b0;
    tap_addr  = write_addr;
    tap_wdata = 28'(write_tap);
    if (write_valid) begin
      tap_req[~active] = 1'b1;
      tap_we           = 1'b1;
    end else if (state == T_READ) begin
      tap_req[active] = (count < 4'(NTAPS));
      tap_addr        = {phase, count[2:0]};
    end
  end

  assign busy = (state != T_IDLE) || pending;

endmodule
