// ----------------------------------------------------------------------------
// cal_solver.sv  Bank solve, fit across hops and integrator update
// ----------------------------------------------------------------------------

module cal_solver
  import cal_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               start,
  input  logic                               bank,
  input  logic [6:0]                         hops,
  input  logic                               cal_en,
  input  logic [3:0]                         loop_shift,
  input  logic [15:0]                        hop_base,
  input  logic [15:0]                        hop_step,
  input  logic                               manual_load,
  input  logic [PHASES-1:0][CORR_W-1:0]      dg_set,
  input  logic [PHASES-1:0][CORR_W-1:0]      dt_set,
  input  logic                               acc_grant,
  input  logic [PHASES-1:0][2*SUM_W-1:0]     acc_rdata,
  output logic [PHASES-1:0]                  acc_req,
  output logic                               acc_we,
  output logic [6:0]                         acc_addr,
  input  logic [1:0][31:0]                   err_rdata,
  output logic [1:0]                         err_req,
  output logic                               err_we,
  output logic [7:0]                         err_addr,
  output logic [31:0]                        err_wdata,
  output logic                               busy,
  output logic                               manual_busy,
  output logic [PHASES-1:0][INTEG_W-1:0]     dg,
  output logic [PHASES-1:0][INTEG_W-1:0]     dt,
  output logic [15:0]                        sweeps,
  output logic                               taps_request
);

  localparam int CW = 36;

  // Pilot response weights are 65536 / (pi * k). The rotation starts from
  // 65536 / K, times 4 for the two guard bits of the x and y paths.
  localparam logic signed [17:0]   RESP_C1   = 18'sd20861;
  localparam logic signed [17:0]   RESP_C2   = 18'sd10430;
  localparam logic signed [17:0]   RESP_C3   = 18'sd6954;
  localparam logic signed [CW-1:0] SIN_START = 36'sd159188;

  typedef enum logic [5:0] {
    S_IDLE,
    S_HOP,
    S_SUM_READ,
    S_SUM_WAIT,
    S_SUM_ADD,
    S_NORM,
    S_SUM_CORDIC,
    S_PH_READ,
    S_PH_WAIT,
    S_PH_LOAD,
    S_PH_CORDIC,
    S_PH_GAIN,
    S_PH_DIV,
    S_PH_WRITE,
    S_CLEAR,
    S_FIT_START,
    S_FIT_PHASE,
    S_FIT_HOP,
    S_ROT,
    S_ROT_WAIT,
    S_MUL_SIN,
    S_ACC_SIN,
    S_SH,
    S_MUL_DT,
    S_U,
    S_MUL_IU,
    S_ACC_IU,
    S_MUL_II,
    S_ACC_II,
    S_GAIN_DIV,
    S_GAIN_WAIT,
    S_TAU_DIV,
    S_TAU_WAIT,
    S_FIT_NEXT,
    S_UPD_SUM,
    S_UPD_WRITE
  } solve_state_t;

  solve_state_t state;

  logic                        solve_bank;
  logic [6:0]                  hop_total;
  logic [6:0]                  hop;
  logic [2:0]                  phase;
  logic [1:0]                  harmonic;
  logic                        manual_pending;

  logic signed [34:0]          sum_i;
  logic signed [34:0]          sum_q;
  logic [3:0]                  norm_shift;
  logic                        sum_fits;
  logic [23:0]                 mag_sum;
  logic [15:0]                 angle_sum;
  logic [33:0]                 mag_phase;
  logic signed [37:0]          gain_diff_q;
  logic [15:0]                 angle_phase;
  logic signed [37:0]          gain_diff;
  logic [37:0]                 gain_abs;
  logic                        gain_sat;
  logic signed [15:0]          err_gain;
  logic [15:0]                 err_angle;

  logic [2*SUM_W-1:0]          acc_word;
  logic signed [SUM_W-1:0]     acc_word_i;
  logic signed [SUM_W-1:0]     acc_word_q;
  logic signed [SUM_W-1:0]     norm_i;
  logic signed [SUM_W-1:0]     norm_q;

  logic                        cordic_start;
  logic                        cordic_rotate;
  logic signed [CW-1:0]        cordic_x_in;
  logic signed [CW-1:0]        cordic_y_in;
  logic [15:0]                 cordic_angle_in;
  logic                        cordic_busy;
  logic signed [CW-1:0]        cordic_x;
  logic signed [CW-1:0]        cordic_y;
  logic [15:0]                 cordic_angle;

  logic                        div_start;
  logic [39:0]                 div_remainder;
  logic [55:0]                 div_dividend;
  logic [39:0]                 div_divisor;
  logic [5:0]                  div_steps;
  logic                        div_busy;
  logic [55:0]                 div_quotient;

  logic signed [17:0]          mul_a;
  logic signed [17:0]          mul_b;
  logic signed [35:0]          mul_p;
  logic                        mul_en;

  logic [15:0]                 inc;
  logic signed [33:0]          resp_acc;
  logic signed [33:0]          resp_round;
  logic signed [17:0]          resp_const;
  logic [15:0]                 rot_angle;
  logic signed [22:0]          fit_sum_e;
  logic signed [39:0]          fit_sum_iu;
  logic [39:0]                 fit_sum_ii;
  logic [21:0]                 fit_abs_e;
  logic [39:0]                 fit_abs_iu;
  logic signed [15:0]          err_e_read;
  logic signed [15:0]          err_a_read;
  logic signed [15:0]          dt16_sel;
  logic signed [15:0]          u_angle;
  logic signed [56:0]          tau_signed;
  logic signed [23:0]          tau_sat;

  logic [PHASES-1:0][15:0]     gbar;
  logic [PHASES-1:0][23:0]     tau;

  logic signed [25:0]          dg_step;
  logic signed [25:0]          dg_next;
  logic signed [33:0]          dt_diff;
  logic signed [33:0]          dt_step;
  logic signed [33:0]          dt_next;
  logic                        update_half;
  logic signed [25:0]          dg_next_q;
  logic signed [33:0]          dt_next_q;
  logic signed [28:0]          dg_total;
  logic signed [36:0]          dt_total;
  logic signed [28:0]          dg_mean_free;
  logic signed [37:0]          dt_mean_free;
  logic signed [23:0]          dg_sat;
  logic signed [23:0]          dt_sat;

  // ==========================================================================
  // Shared CORDIC, divider and multiplier
  // ==========================================================================

  cal_cordic #(
    .WIDTH(CW)
  ) u_cordic (
    .clk      (clk),
    .rst      (rst),
    .start    (cordic_start),
    .rotate   (cordic_rotate),
    .x_in     (cordic_x_in),
    .y_in     (cordic_y_in),
    .angle_in (cordic_angle_in),
    .busy     (cordic_busy),
    .x_out    (cordic_x),
    .y_out    (cordic_y),
    .angle_out(cordic_angle)
  );

  cal_divider #(
    .QUOT_W(56),
    .DIV_W (40)
  ) u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (div_start),
    .remainder_in(div_remainder),
    .dividend    (div_dividend),
    .divisor     (div_divisor),
    .steps       (div_steps),
    .busy        (div_busy),
    .quotient    (div_quotient)
  );

  assign mul_en = (state == S_MUL_SIN) || (state == S_MUL_DT) || (state == S_MUL_IU) ||
                  (state == S_MUL_II);

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_p <= '0;
    end else if (mul_en) begin
      mul_p <= mul_a * mul_b;
    end
  end

  // ==========================================================================
  // Accumulator word of the current phase
  // ==========================================================================

  assign acc_word   = acc_rdata[phase];
  assign acc_word_i = acc_word[2*SUM_W-1:SUM_W];
  assign acc_word_q = acc_word[SUM_W-1:0];
  assign norm_i     = acc_word_i >>> norm_shift;
  assign norm_q     = acc_word_q >>> norm_shift;

  // Sum fits in 22 bits signed when bits 34..21 agree
  assign sum_fits = ((sum_i[34:21] == '0) || (sum_i[34:21] == '1)) &&
                    ((sum_q[34:21] == '0) || (sum_q[34:21] == '1));

  // ==========================================================================
  // Gain and angle error of one phase
  // ==========================================================================

  assign mag_phase = 34'(cordic_x >>> 2);
  assign gain_diff = signed'({1'b0, mag_phase, 3'b000}) - signed'({14'd0, mag_sum});
  assign gain_abs  = gain_diff_q[37] ? 38'(-gain_diff_q) : 38'(gain_diff_q);
  assign gain_sat  = {gain_abs, 1'b0} >= {15'd0, mag_sum};

  // ==========================================================================
  // Fit arithmetic
  // ==========================================================================

  assign err_e_read = err_rdata[phase[2]][31:16];
  assign err_a_read = err_rdata[phase[2]][15:0];
  assign dt16_sel   = dt[phase][23:8];
  assign rot_angle  = (harmonic == 2'd1) ? inc :
                      (harmonic == 2'd2) ? {inc[14:0], 1'b0} :
                      16'({inc, 1'b0} + {1'b0, inc});
  assign resp_round = resp_acc + 34'sd32768;

  always_comb begin
    case (harmonic)
      2'd1:    resp_const = RESP_C1;
      2'd2:    resp_const = RESP_C2;
      default: resp_const = RESP_C3;
    endcase
  end

  assign u_angle    = err_a_read + 16'(mul_p >>> 16);
  assign fit_abs_e  = fit_sum_e[22] ? 22'(-fit_sum_e) : 22'(fit_sum_e);
  assign fit_abs_iu = fit_sum_iu[39] ? 40'(-fit_sum_iu) : 40'(fit_sum_iu);
  assign tau_signed = fit_sum_iu[39] ? -signed'({1'b0, div_quotient}) : signed'({1'b0, div_quotient});

  always_comb begin
    if (tau_signed > 57'sd8388607) begin
      tau_sat = 24'sd8388607;
    end else if (tau_signed < -57'sd8388608) begin
      tau_sat = -24'sd8388608;
    end else begin
      tau_sat = 24'(tau_signed);
    end
  end

  // ==========================================================================
  // Integrator update of the current phase
  // ==========================================================================

  assign dg_step = 26'(signed'({gbar[phase], 8'h00}) >>> loop_shift);
  assign dg_next = signed'(26'(signed'(dg[phase]))) + dg_step;
  assign dt_diff = signed'({{2{tau[phase][23]}}, tau[phase], 8'h00}) - signed'(34'(signed'(dt[phase])));
  assign dt_step = dt_diff >>> loop_shift;
  assign dt_next = signed'(34'(signed'(dt[phase]))) + dt_step;

  assign dg_mean_free = signed'(29'(dg_next_q)) - (dg_total >>> 3);
  assign dt_mean_free = signed'(38'(dt_next_q)) - signed'(38'(dt_total >>> 3));

  always_comb begin
    if (dg_mean_free > 29'sd8388607) begin
      dg_sat = 24'sd8388607;
    end else if (dg_mean_free < -29'sd8388608) begin
      dg_sat = -24'sd8388608;
    end else begin
      dg_sat = 24'(dg_mean_free);
    end
    if (dt_mean_free > 38'sd8388607) begin
      dt_sat = 24'sd8388607;
    end else if (dt_mean_free < -38'sd8388608) begin
      dt_sat = -24'sd8388608;
    end else begin
      dt_sat = 24'(dt_mean_free);
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= S_IDLE;
      solve_bank  <= 1'b0;
      hop_total   <= HOP_COUNT_RESET;
      hop         <= '0;
      phase       <= '0;
      harmonic    <= '0;
      sum_i       <= '0;
      sum_q       <= '0;
      norm_shift  <= '0;
      mag_sum     <= '0;
      angle_sum   <= '0;
      gain_diff_q <= '0;
      angle_phase <= '0;
      err_gain    <= '0;
      err_angle   <= '0;
      inc         <= '0;
      resp_acc    <= '0;
      fit_sum_e   <= '0;
      fit_sum_iu  <= '0;
      fit_sum_ii  <= '0;
      mul_a       <= '0;
      mul_b       <= '0;
      gbar        <= '0;
      tau         <= '0;
      update_half <= 1'b0;
      dg_next_q   <= '0;
      dt_next_q   <= '0;
      dg_total    <= '0;
      dt_total    <= '0;
      sweeps      <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state      <= S_HOP;
            solve_bank <= bank;
            hop        <= '0;
            if (hops == 7'd0) begin
              hop_total <= 7'd1;
            end else if (hops > 7'd64) begin
              hop_total <= 7'd64;
            end else begin
              hop_total <= hops;
            end
          end
        end

        // Per hop: phasor sum, then the error of each phase
        S_HOP: begin
          phase <= '0;
          sum_i <= '0;
          sum_q <= '0;
          if (hop < hop_total) begin
            state <= S_SUM_READ;
          end else begin
            state <= S_CLEAR;
          end
        end

        S_SUM_READ: begin
          if (acc_grant) begin
            state <= S_SUM_WAIT;
          end
        end

        S_SUM_WAIT: begin
          state <= S_SUM_ADD;
        end

        S_SUM_ADD: begin
          sum_i <= sum_i + 35'(acc_word_i);
          sum_q <= sum_q + 35'(acc_word_q);
          phase <= phase + 3'd1;
          if (phase == 3'd7) begin
            state      <= S_NORM;
            norm_shift <= '0;
          end else begin
            state <= S_SUM_READ;
          end
        end

        S_NORM: begin
          if (sum_fits) begin
            state <= S_SUM_CORDIC;
          end else begin
            sum_i      <= sum_i >>> 1;
            sum_q      <= sum_q >>> 1;
            norm_shift <= norm_shift + 4'd1;
          end
        end

        S_SUM_CORDIC: begin
          if (!cordic_busy) begin
            state     <= S_PH_READ;
            mag_sum   <= 24'(cordic_x >>> 2);
            angle_sum <= cordic_angle;
            phase     <= '0;
          end
        end

        S_PH_READ: begin
          if (acc_grant) begin
            state <= S_PH_WAIT;
          end
        end

        S_PH_WAIT: begin
          state <= S_PH_LOAD;
        end

        S_PH_LOAD: begin
          state <= S_PH_CORDIC;
        end

        S_PH_CORDIC: begin
          if (!cordic_busy) begin
            state       <= S_PH_GAIN;
            gain_diff_q <= gain_diff;
            angle_phase <= cordic_angle;
          end
        end

        // Angles are the tone phase, the negative of the (I, Q) vector angle
        S_PH_GAIN: begin
          if (mag_sum == '0) begin
            state     <= S_PH_WRITE;
            err_gain  <= '0;
            err_angle <= '0;
          end else if (gain_sat) begin
            state     <= S_PH_WRITE;
            err_gain  <= gain_diff_q[37] ? -16'sd32768 : 16'sd32767;
            err_angle <= angle_sum - angle_phase;
          end else begin
            state     <= S_PH_DIV;
            err_angle <= angle_sum - angle_phase;
          end
        end

        S_PH_DIV: begin
          if (!div_busy) begin
            state    <= S_PH_WRITE;
            err_gain <= gain_diff_q[37] ? -signed'(div_quotient[15:0]) : signed'(div_quotient[15:0]);
          end
        end

        S_PH_WRITE: begin
          phase <= phase + 3'd1;
          if (phase == 3'd7) begin
            state <= S_CLEAR;
          end else begin
            state <= S_PH_READ;
          end
        end

        S_CLEAR: begin
          if (acc_grant) begin
            hop <= hop + 7'd1;
            if (hop == 7'd63) begin
              state <= S_FIT_START;
            end else begin
              state <= S_HOP;
            end
          end
        end

        // Fit per phase over the used hops
        S_FIT_START: begin
          phase <= '0;
          if (cal_en) begin
            state <= S_FIT_PHASE;
          end else begin
            state <= S_IDLE;
          end
        end

        S_FIT_PHASE: begin
          state      <= S_FIT_HOP;
          hop        <= '0;
          inc        <= hop_base;
          fit_sum_e  <= '0;
          fit_sum_iu <= '0;
          fit_sum_ii <= '0;
        end

        S_FIT_HOP: begin
          state    <= S_ROT;
          harmonic <= 2'd1;
          resp_acc <= '0;
        end

        S_ROT: begin
          state <= S_ROT_WAIT;
        end

        S_ROT_WAIT: begin
          if (!cordic_busy) begin
            state <= S_MUL_SIN;
            mul_a <= 18'(cordic_y >>> 2);
            mul_b <= resp_const;
          end
        end

        S_MUL_SIN: begin
          state <= S_ACC_SIN;
        end

        S_ACC_SIN: begin
          if (harmonic[0]) begin
            resp_acc <= resp_acc + 34'(mul_p);
          end else begin
            resp_acc <= resp_acc - 34'(mul_p);
          end
          harmonic <= harmonic + 2'd1;
          if (harmonic == 2'(HALF)) begin
            state <= S_SH;
          end else begin
            state <= S_ROT;
          end
        end

        S_SH: begin
          state <= S_MUL_DT;
          mul_a <= 18'(resp_round >>> 16);
          mul_b <= 18'(dt16_sel);
        end

        S_MUL_DT: begin
          state <= S_U;
        end

        S_U: begin
          state <= S_MUL_IU;
          mul_a <= signed'({2'b00, inc});
          mul_b <= 18'(u_angle);
        end

        S_MUL_IU: begin
          state <= S_ACC_IU;
        end

        S_ACC_IU: begin
          state      <= S_MUL_II;
          fit_sum_iu <= fit_sum_iu + 40'(mul_p);
          fit_sum_e  <= fit_sum_e + 23'(err_e_read);
          mul_b      <= signed'({2'b00, inc});
        end

        S_MUL_II: begin
          state <= S_ACC_II;
        end

        S_ACC_II: begin
          fit_sum_ii <= fit_sum_ii + 40'(unsigned'(mul_p));
          inc        <= inc + hop_step;
          hop        <= hop + 7'd1;
          if (hop + 7'd1 >= hop_total) begin
            state <= S_GAIN_DIV;
          end else begin
            state <= S_FIT_HOP;
          end
        end

        S_GAIN_DIV: begin
          state <= S_GAIN_WAIT;
        end

        S_GAIN_WAIT: begin
          if (!div_busy) begin
            state <= S_TAU_DIV;
            if (fit_sum_e[22]) begin
              gbar[phase] <= 16'(-div_quotient[21:0]);
            end else begin
              gbar[phase] <= div_quotient[15:0];
            end
          end
        end

        S_TAU_DIV: begin
          if (fit_sum_ii == '0) begin
            state      <= S_FIT_NEXT;
            tau[phase] <= '0;
          end else begin
            state <= S_TAU_WAIT;
          end
        end

        S_TAU_WAIT: begin
          if (!div_busy) begin
            state      <= S_FIT_NEXT;
            tau[phase] <= tau_sat;
          end
        end

        S_FIT_NEXT: begin
          phase <= phase + 3'd1;
          if (phase == 3'd7) begin
            state    <= S_UPD_SUM;
            dg_total <= '0;
            dt_total <= '0;
          end else begin
            state <= S_FIT_PHASE;
          end
        end

        // Integrator update. The means are taken before subtraction, and each
        // phase takes two cycles, the first registering its new value.
        S_UPD_SUM: begin
          update_half <= ~update_half;
          if (!cal_en) begin
            state       <= S_IDLE;
            update_half <= 1'b0;
          end else if (!update_half) begin
            dg_next_q <= dg_next;
            dt_next_q <= dt_next;
          end else begin
            dg_total <= dg_total + 29'(dg_next_q);
            dt_total <= dt_total + 37'(dt_next_q);
            phase    <= phase + 3'd1;
            if (phase == 3'd7) begin
              state <= S_UPD_WRITE;
            end
          end
        end

        S_UPD_WRITE: begin
          update_half <= ~update_half;
          if (!update_half) begin
            dg_next_q <= dg_next;
            dt_next_q <= dt_next;
          end else begin
            phase <= phase + 3'd1;
            if (phase == 3'd7) begin
              state  <= S_IDLE;
              sweeps <= sweeps + 16'd1;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Integrators and manual load
  // ==========================================================================

  // A manual load waits while the update writes, so that the last writer of
  // every phase is the same.
  always_ff @(posedge clk) begin
    if (rst) begin
      dg             <= '0;
      dt             <= '0;
      manual_pending <= 1'b0;
      taps_request   <= 1'b0;
    end else begin
      taps_request <= 1'b0;
      if (manual_load) begin
        manual_pending <= 1'b1;
      end
      if (state == S_UPD_WRITE) begin
        if (update_half) begin
          dg[phase] <= dg_sat;
          dt[phase] <= dt_sat;
          if (phase == 3'd7) begin
            taps_request <= 1'b1;
          end
        end
      end else if (manual_pending) begin
        manual_pending <= manual_load;
        taps_request   <= 1'b1;
        for (int p = 0; p < PHASES; p++) begin
          dg[p] <= {dg_set[p], 8'h00};
          dt[p] <= {dt_set[p], 8'h00};
        end
      end
    end
  end

  // ==========================================================================
  // CORDIC, divider and memory requests
  // ==========================================================================

  always_comb begin
    cordic_start    = 1'b0;
    cordic_rotate   = 1'b0;
    cordic_x_in     = CW'(sum_i) <<< 2;
    cordic_y_in     = CW'(sum_q) <<< 2;
    cordic_angle_in = rot_angle;
    case (state)
      S_NORM: begin
        cordic_start = sum_fits;
      end
      S_PH_LOAD: begin
        cordic_start = 1'b1;
        cordic_x_in  = CW'(norm_i) <<< 2;
        cordic_y_in  = CW'(norm_q) <<< 2;
      end
      S_ROT: begin
        cordic_start  = 1'b1;
        cordic_rotate = 1'b1;
        cordic_x_in   = SIN_START;
        cordic_y_in   = '0;
      end
      default: begin
        cordic_start = 1'b0;
      end
    endcase
  end

  always_comb begin
    div_start     = 1'b0;
    div_remainder = '0;
    div_dividend  = '0;
    div_divisor   = {16'd0, mag_sum};
    div_steps     = 6'd16;
    case (state)
      S_PH_GAIN: begin
        div_start     = (mag_sum != '0) && !gain_sat;
        div_remainder = 40'(gain_abs);
      end
      S_GAIN_DIV: begin
        div_start    = 1'b1;
        div_dividend = {fit_abs_e, 34'd0};
        div_divisor  = {33'd0, hop_total};
        div_steps    = 6'd22;
      end
      S_TAU_DIV: begin
        div_start    = (fit_sum_ii != '0);
        div_dividend = {fit_abs_iu, 16'd0};
        div_divisor  = fit_sum_ii;
        div_steps    = 6'd56;
      end
      default: begin
        div_start = 1'b0;
      end
    endcase
  end

  always_comb begin
    acc_req   = '0;
    acc_we    = 1'b0;
    acc_addr  = {solve_bank, hop[5:0]};
    err_req   = '0;
    err_we    = 1'b0;
    err_addr  = {phase[1:0], hop[5:0]};
    err_wdata = {err_gain, err_angle};
    case (state)
      S_SUM_READ, S_PH_READ: begin
        acc_req[phase] = 1'b1;
      end
      S_CLEAR: begin
        acc_req = '1;
        acc_we  = 1'b1;
      end
      S_PH_WRITE: begin
        err_req[phase[2]] = 1'b1;
        err_we            = 1'b1;
      end
      S_FIT_HOP: begin
        err_req[phase[2]] = 1'b1;
      end
      default: begin
        acc_req = '0;
      end
    endcase
  end

  assign busy        = (state != S_IDLE);
  assign manual_busy = manual_pending;

endmodule
