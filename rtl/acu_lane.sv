module acu_lane
  import acu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              freeze,
  input  logic              scan_en,

  input  logic [15:0]       ops_ratio,
  input  logic [11:0]       ops_noise_low,
  input  logic [11:0]       ops_noise_high,
  input  logic [11:0]       ops_sat_level,

  input  logic              in_valid,
  input  logic [SIDE_W-1:0] in_side,
  input  logic [1:0]        in_fx,
  input  logic [1:0]        in_fy,
  input  logic [11:0]       in_u00,
  input  logic [11:0]       in_u10,
  input  logic [11:0]       in_u01,
  input  logic [11:0]       in_u11,
  input  logic [11:0]       in_lit,

  output logic              out_valid,
  output logic [SIDE_W-1:0] out_side,
  output logic [11:0]       out_pixel,
  output logic [2:0]        out_flags
);

  // clock gates
  logic interp_clk;
  logic scale_clk;
  logic residual_clk;

  acu_clock_gate u_interp_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (interp_clk)
  );

  acu_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  acu_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (residual_clk)
  );

  // stage 1, horizontal interpolation and pairwise minimum
  logic              p1_valid;
  logic [SIDE_W-1:0] p1_side;
  logic [1:0]        p1_fy;
  logic [13:0]       p1_top;
  logic [13:0]       p1_bottom;
  logic [11:0]       p1_min_top;
  logic [11:0]       p1_min_bottom;
  logic [11:0]       p1_lit;
  logic              p1_saturated;
  logic [12:0]       p1_lit_plus_low;
  logic signed [12:0] p1_lit_minus_high;

  logic [2:0] weight_left;
  assign weight_left = 3'd4 - {1'b0, in_fx};

  always_ff @(posedge interp_clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= in_valid;
    end
    p1_side <= in_side;
    p1_fy <= in_fy;
    p1_top <= 14'(weight_left * in_u00) + 14'(in_fx * in_u10);
    p1_bottom <= 14'(weight_left * in_u01) + 14'(in_fx * in_u11);
    p1_min_top <= (in_u10 < in_u00) ? in_u10 : in_u00;
    p1_min_bottom <= (in_u11 < in_u01) ? in_u11 : in_u01;
    p1_lit <= in_lit;
    p1_saturated <= in_lit >= ops_sat_level;
    p1_lit_plus_low <= {1'b0, in_lit} + {1'b0, ops_noise_low};
    p1_lit_minus_high <= signed'({1'b0, in_lit}) - signed'({1'b0, ops_noise_high});
  end

  // stage 2, vertical interpolation and smallest tap
  logic              p2_valid;
  logic [SIDE_W-1:0] p2_side;
  logic [11:0]       p2_interp;
  logic [11:0]       p2_smallest;
  logic [11:0]       p2_lit;
  logic              p2_saturated;
  logic [12:0]       p2_lit_plus_low;
  logic signed [12:0] p2_lit_minus_high;

  logic [2:0] weight_top;
  assign weight_top = 3'd4 - {1'b0, p1_fy};

  always_ff @(posedge interp_clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
    p2_side <= p1_side;
    p2_interp <= 12'((17'(weight_top * p1_top) + 17'(p1_fy * p1_bottom) + 17'd8) >> 4);
    p2_smallest <= (p1_min_bottom < p1_min_top) ? p1_min_bottom : p1_min_top;
    p2_lit <= p1_lit;
    p2_saturated <= p1_saturated;
    p2_lit_plus_low <= p1_lit_plus_low;
    p2_lit_minus_high <= p1_lit_minus_high;
  end

  // stage 3, partial products of the ratio
  logic              p3_valid;
  logic [SIDE_W-1:0] p3_side;
  logic [19:0]       p3_interp_high;
  logic [19:0]       p3_interp_low;
  logic [19:0]       p3_smallest_high;
  logic [19:0]       p3_smallest_low;
  logic [11:0]       p3_lit;
  logic              p3_saturated;
  logic [12:0]       p3_lit_plus_low;
  logic signed [12:0] p3_lit_minus_high;

  always_ff @(posedge scale_clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
    p3_side <= p2_side;
    p3_interp_high <= p2_interp * ops_ratio[15:8];
    p3_interp_low <= p2_interp * ops_ratio[7:0];
    p3_smallest_high <= p2_smallest * ops_ratio[15:8];
    p3_smallest_low <= p2_smallest * ops_ratio[7:0];
    p3_lit <= p2_lit;
    p3_saturated <= p2_saturated;
    p3_lit_plus_low <= p2_lit_plus_low;
    p3_lit_minus_high <= p2_lit_minus_high;
  end

  // stage 4, rounded scaled taps
  logic              p4_valid;
  logic [SIDE_W-1:0] p4_side;
  logic [15:0]       p4_scaled;
  logic [15:0]       p4_smallest_scaled;
  logic [11:0]       p4_lit;
  logic              p4_saturated;
  logic [12:0]       p4_lit_plus_low;
  logic signed [12:0] p4_lit_minus_high;

  always_ff @(posedge scale_clk) begin
    if (rst) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
    p4_side <= p3_side;
    p4_scaled <= 16'(({p3_interp_high, 8'd0} + 28'(p3_interp_low) + 28'd2048) >> 12);
    p4_smallest_scaled <= 16'(({p3_smallest_high, 8'd0} + 28'(p3_smallest_low) + 28'd2048) >> 12);
    p4_lit <= p3_lit;
    p4_saturated <= p3_saturated;
    p4_lit_plus_low <= p3_lit_plus_low;
    p4_lit_minus_high <= p3_lit_minus_high;
  end

  // stage 5, residual and motion
  logic                p5_valid;
  logic [SIDE_W-1:0]   p5_side;
  logic signed [16:0]  p5_residual;
  logic                p5_motion;
  logic                p5_update;
  logic                p5_saturated;

  logic               motion;
  logic               within_high;
  logic signed [16:0] residual_direct;
  logic signed [16:0] residual_smallest;

  // r < -noise_low and r <= noise_high are decided on the scaled tap, in parallel with the subtraction
  assign motion = {3'd0, p4_lit_plus_low} < p4_scaled;
  assign within_high = signed'({1'b0, p4_scaled}) >= 17'(p4_lit_minus_high);
  assign residual_direct = signed'({5'd0, p4_lit}) - signed'({1'b0, p4_scaled});
  assign residual_smallest = signed'({5'd0, p4_lit}) - signed'({1'b0, p4_smallest_scaled});

  always_ff @(posedge residual_clk) begin
    if (rst) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
    p5_side <= p4_side;
    p5_residual <= motion ? residual_smallest : residual_direct;
    p5_motion <= motion;
    p5_update <= p4_valid & ~motion & within_high;
    p5_saturated <= p4_saturated;
  end

  // offset tracker, a loop of one cycle
  logic signed [16:0] offset;
  logic signed [17:0] offset_target;
  logic signed [17:0] offset_difference;
  logic signed [16:0] offset_next;
  logic               offset_clear;

  // the update rounds half up: off + ((r * 16 - off + 8) >>> 4); the 18-bit difference holds the added 8
  assign offset_target = 18'(p5_residual) <<< 4;
  assign offset_difference = offset_target - 18'(offset) + 18'sd8;
  assign offset_next = offset + 17'(offset_difference >>> 4);

  // the clear takes effect as the subframe's first pixel enters stage 5, so that pixel sees zero
  assign offset_clear = p4_valid & p4_side[SIDE_FIRST];

  always_ff @(posedge residual_clk) begin
    if (rst || offset_clear) begin
      offset <= '0;
    end else if (p5_update) begin
      offset <= offset_next;
    end
  end

  // stage 6, offset correction from the tracker before this pixel's update
  logic               p6_valid;
  logic [SIDE_W-1:0]  p6_side;
  logic signed [16:0] p6_residual;
  logic signed [13:0] p6_correction;
  logic               p6_motion;
  logic               p6_saturated;

  always_ff @(posedge residual_clk) begin
    if (rst) begin
      p6_valid <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
    end
    p6_side <= p5_side;
    p6_residual <= p5_residual;
    p6_correction <= 14'((18'(offset) + 18'sd8) >>> 4);
    p6_motion <= p5_motion;
    p6_saturated <= p5_saturated;
  end

  // stage 7, corrected result and clamp
  logic signed [17:0] corrected;
  logic               below_zero;
  logic               above_full;

  assign corrected = 18'(p6_residual) - 18'(p6_correction);
  assign below_zero = corrected < 0;
  assign above_full = corrected > 18'sd4095;

  always_ff @(posedge residual_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= p6_valid;
    end
    out_side <= p6_side;
    if (below_zero) begin
      out_pixel <= '0;
    end else if (above_full) begin
      out_pixel <= 12'd4095;
    end else begin
      out_pixel <= corrected[11:0];
    end
    out_flags <= {below_zero | above_full, p6_saturated, p6_motion};
  end

  // assertion enable
  // The initial block acts in simulation only. Nothing is judged before the first reset, and the
  // checks resume in the second cycle after every reset.
  logic reset_seen;
  logic check_armed;
  logic check_enable;

  initial begin
    reset_seen = 1'b0;
    check_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    check_armed <= reset_seen & ~rst;
  end

  assign check_enable = check_armed & ~rst;

  // nothing moves while frozen
  localparam int INTERP_BITS = 164;
  localparam int SCALE_BITS = 198;
  localparam int RESIDUAL_BITS = 97;

  logic                     freeze_seen;
  logic [INTERP_BITS-1:0]   interp_state;
  logic [INTERP_BITS-1:0]   interp_state_before;
  logic [SCALE_BITS-1:0]    scale_state;
  logic [SCALE_BITS-1:0]    scale_state_before;
  logic [RESIDUAL_BITS-1:0] residual_state;
  logic [RESIDUAL_BITS-1:0] residual_state_before;

  assign interp_state = {
    p1_valid, p1_side, p1_fy, p1_top, p1_bottom, p1_min_top, p1_min_bottom, p1_lit,
    p1_saturated, p1_lit_plus_low, p1_lit_minus_high,
    p2_valid, p2_side, p2_interp, p2_smallest, p2_lit, p2_saturated, p2_lit_plus_low, p2_lit_minus_high
  };

  assign scale_state = {
    p3_valid, p3_side, p3_interp_high, p3_interp_low, p3_smallest_high, p3_smallest_low,
    p3_lit, p3_saturated, p3_lit_plus_low, p3_lit_minus_high,
    p4_valid, p4_side, p4_scaled, p4_smallest_scaled, p4_lit, p4_saturated, p4_lit_plus_low, p4_lit_minus_high
  };

  assign residual_state = {
    p5_valid, p5_side, p5_residual, p5_motion, p5_update, p5_saturated, offset,
    p6_valid, p6_side, p6_residual, p6_correction, p6_motion, p6_saturated,
    out_valid, out_side, out_pixel, out_flags
  };

  always_ff @(posedge clk) begin
    if (check_enable && freeze_seen) begin
      assert (interp_state === interp_state_before) else $error("lane interpolation stages changed while frozen");
      assert (scale_state === scale_state_before) else $error("lane scaling stages changed while frozen");
      assert (residual_state === residual_state_before)
      else $error("lane residual stages or tracker changed while frozen");
    end
    freeze_seen <= freeze;
    interp_state_before <= interp_state;
    scale_state_before <= scale_state;
    residual_state_before <= residual_state;
  end

endmodule
