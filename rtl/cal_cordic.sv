// ----------------------------------------------------------------------------
// cal_cordic.sv  Iterative CORDIC, vectoring and rotation
// ----------------------------------------------------------------------------

module cal_cordic #(
  parameter int WIDTH = 36
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic [15:0]             angle_in,
  output logic                    busy,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out,
  output logic [15:0]             angle_out
);

  // Angles carry four guard bits below the 16-bit binary angle
  localparam int ZW = 20;

  logic                    mode_rotate;
  logic [3:0]              step;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [ZW-1:0]    z;
  logic signed [WIDTH-1:0] x_shift;
  logic signed [WIDTH-1:0] y_shift;
  logic [ZW-1:0]           arctan;
  logic                    turn_up;
  logic                    far_half;
  logic [ZW-1:0]           angle_wide;

  // ==========================================================================
  // Arctangent table, 2^20 per turn
  // ==========================================================================

  always_comb begin
    case (step)
      4'd0:    arctan = 20'd131072;
      4'd1:    arctan = 20'd77376;
      4'd2:    arctan = 20'd40884;
      4'd3:    arctan = 20'd20753;
      4'd4:    arctan = 20'd10417;
      4'd5:    arctan = 20'd5213;
      4'd6:    arctan = 20'd2607;
      4'd7:    arctan = 20'd1304;
      4'd8:    arctan = 20'd652;
      4'd9:    arctan = 20'd326;
      4'd10:   arctan = 20'd163;
      4'd11:   arctan = 20'd81;
      4'd12:   arctan = 20'd41;
      4'd13:   arctan = 20'd20;
      4'd14:   arctan = 20'd10;
      default: arctan = 20'd5;
    endcase
  end

  // ==========================================================================
  // Micro-rotation
  // ==========================================================================

  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  // Rotation turns towards zero residual angle, vectoring towards y = 0
  assign turn_up = mode_rotate ? ~z[ZW-1] : y[WIDTH-1];

  // ==========================================================================
  // Start with a half-turn pre-rotation into the right half plane
  // ==========================================================================

  assign far_half   = angle_in[15] ^ angle_in[14];
  assign angle_wide = {angle_in, 4'b0000};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      mode_rotate <= 1'b0;
      step        <= '0;
      x           <= '0;
      y           <= '0;
      z           <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      mode_rotate <= rotate;
      step        <= '0;
      if (rotate) begin
        if (far_half) begin
          x <= -x_in;
          y <= -y_in;
          z <= signed'(angle_wide ^ 20'h80000);
        end else begin
          x <= x_in;
          y <= y_in;
          z <= signed'(angle_wide);
        end
      end else begin
        if (x_in[WIDTH-1]) begin
          x <= -x_in;
          y <= -y_in;
          z <= signed'(20'h80000);
        end else begin
          x <= x_in;
          y <= y_in;
          z <= '0;
        end
      end
    end else if (busy) begin
      if (turn_up) begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - signed'(arctan);
      end else begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + signed'(arctan);
      end
      step <= step + 4'd1;
      if (step == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  assign angle_out   = 16'((z + 20'sd8) >>> 4);
  assign x_out       = x;
  assign y_out       = y;

endmodule
