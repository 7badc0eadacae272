module acu_repair
  import acu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                freeze,
  input  logic                scan_en,

  input  logic [LANES-1:0]    in_lane_valid,
  input  logic [SIDE_W-1:0]   in_side,
  input  logic [LANES*12-1:0] in_pixel,
  input  logic [LANES*3-1:0]  in_flags,

  output logic [1:0]          lb_rd_en,
  output logic [1:0]          lb_wr_en,
  output logic [2*8-1:0]      lb_addr,
  output logic [2*128-1:0]    lb_wr_data,
  input  logic [2*128-1:0]    lb_rd_data,

  output logic                out_valid,
  output logic [LANES-1:0]    out_lane_valid,
  output logic [LANES*16-1:0] out_words,
  output logic                out_row_end,
  output logic                out_last
);

  localparam int PHASES = (8 + LANES - 1) / LANES;
  localparam logic [1:0] LAST_PHASE = 2'(PHASES - 1);
  localparam logic [7:0] LAST_BLOCK = 8'(BLOCKS - 1);
  localparam int SATURATED = 13;

  // clock gates
  logic slot_clk;
  logic window_clk;
  logic divide_clk;

  acu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  acu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  acu_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  // incoming group
  logic             group_valid;
  logic             first_group;
  logic             row_end;
  logic             last_row;
  logic [7:0][15:0] group_words;

  assign group_valid = in_lane_valid[0];
  assign first_group = in_side[SIDE_FIRST];
  assign row_end = in_side[SIDE_ROW_END];
  assign last_row = in_side[SIDE_LAST_ROW];

  always_comb begin
    group_words = '0;
    for (int i = 0; i < LANES; i++) begin
      group_words[i] = {in_flags[i*3+2], 1'b0, in_flags[i*3+1], in_flags[i*3], in_pixel[i*12 +: 12]};
    end
  end

  // slot sequence
  // A slot carries one group. Lane groups are followed by PHASES empty slots at the end of each
  // row, and the last row by a flush row without input. The phases of a block are consecutive slots.
  logic [7:0] block;
  logic [1:0] phase;
  logic [1:0] end_left;
  logic       flushing;
  logic [1:0] row_count;
  logic       write_buffer;

  logic       slot_end;
  logic       slot_flush;
  logic       slot_row_data;
  logic       slot_valid;
  logic [1:0] slot_phase;
  logic [1:0] slot_row;
  logic       slot_last_group;

  assign slot_end = ~group_valid & (end_left != 2'd0);
  assign slot_flush = ~group_valid & (end_left == 2'd0) & flushing;
  assign slot_row_data = group_valid | slot_flush;
  assign slot_valid = slot_row_data | slot_end;
  assign slot_phase = slot_end ? 2'(PHASES) - end_left : phase;
  assign slot_row = first_group ? 2'd0 : row_count;
  assign slot_last_group = (block == LAST_BLOCK) & (phase == LAST_PHASE);

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      block <= '0;
      phase <= '0;
      end_left <= '0;
      flushing <= 1'b0;
      row_count <= '0;
      write_buffer <= 1'b0;
    end else begin
      if (slot_row_data) begin
        if (slot_last_group || (group_valid && row_end)) begin
          block <= '0;
          phase <= '0;
        end else if (phase == LAST_PHASE) begin
          block <= block + 8'd1;
          phase <= '0;
        end else begin
          phase <= phase + 2'd1;
        end
      end

      if (group_valid) begin
        if (first_group) begin
          row_count <= '0;
        end
        if (row_end) begin
          row_count <= (slot_row == 2'd2) ? 2'd2 : slot_row + 2'd1;
          write_buffer <= ~write_buffer;
          end_left <= 2'(PHASES);
          if (last_row) begin
            flushing <= 1'b1;
          end
        end
      end else if (slot_end) begin
        end_left <= end_left - 2'd1;
      end else if (slot_flush && slot_last_group) begin
        flushing <= 1'b0;
        end_left <= 2'(PHASES);
      end
    end
  end

  // slot stages 1 and 2
  logic       s1_valid;
  logic       s1_real;
  logic       s1_end;
  logic [1:0] s1_phase;
  logic       s1_above;
  logic       s1_out_enable;
  logic       s1_last_block;
  logic       s1_last_row;

  logic       s2_valid;
  logic       s2_real;
  logic       s2_end;
  logic [1:0] s2_phase;
  logic       s2_above;
  logic       s2_out_enable;
  logic       s2_last_block;
  logic       s2_last_row;

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= slot_valid;
      s2_valid <= s1_valid;
    end
    s1_real <= group_valid;
    s1_end <= slot_end;
    s1_phase <= slot_phase;
    s1_above <= group_valid ? (slot_row == 2'd2) : (slot_flush & (row_count == 2'd2));
    s1_out_enable <= group_valid ? (slot_row != 2'd0) : slot_flush;
    s1_last_block <= block == LAST_BLOCK;
    s1_last_row <= slot_flush;

    s2_real <= s1_real;
    s2_end <= s1_end;
    s2_phase <= s1_phase;
    s2_above <= s1_above;
    s2_out_enable <= s1_out_enable;
    s2_last_block <= s1_last_block;
    s2_last_row <= s1_last_row;
  end

  // line buffers
  // The buffer that row y writes holds row y-2, and the other holds row y-1. Both are read in a
  // block's first slot, and row y is written in its last slot at the same address.
  logic             read_enable;
  logic [1:0]       write_enable;
  logic [7:0]       line_address;
  logic             read_swap;
  logic             read_arrive;
  logic [7:0][15:0] assembly;

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      write_enable <= '0;
      read_arrive <= 1'b0;
    end else begin
      read_enable <= slot_row_data & (slot_phase == 2'd0);
      write_enable <= (group_valid && slot_phase == LAST_PHASE) ? {write_buffer, ~write_buffer} : 2'b00;
      read_arrive <= read_enable;
    end

    if (slot_row_data && slot_phase == 2'd0) begin
      line_address <= block;
      read_swap <= write_buffer;
    end

    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < LANES; i++) begin
        if (p * LANES + i < 8 && in_lane_valid[i] && slot_phase == 2'(p)) begin
          assembly[p*LANES+i] <= group_words[i];
        end
      end
    end
  end

  assign lb_rd_en = {2{read_enable}};
  assign lb_wr_en = write_enable;
  assign lb_addr = {2{line_address}};
  assign lb_wr_data = {2{assembly}};

  // three rows of the block, with only value and saturated flag above and below
  logic [7:0][15:0] line_0;
  logic [7:0][15:0] line_1;
  logic [7:0][12:0] above;
  logic [7:0][15:0] middle;
  logic [7:0][12:0] below;

  assign line_0 = lb_rd_data[127:0];
  assign line_1 = lb_rd_data[255:128];

  // column sums of the unsaturated pixels inside the subframe
  logic             load;
  logic             above_inside;
  logic             middle_inside;
  logic             below_inside;
  logic [7:0][13:0] column_sum;
  logic [7:0][1:0]  column_count;

  assign load = s2_valid & (s2_phase == LAST_PHASE);
  assign above_inside = s2_above;
  assign middle_inside = s2_out_enable;
  assign below_inside = s2_real;

  // columns are generated, since some simulators reject a field select after a loop index
  for (genvar j = 0; j < 8; j++) begin : g_column
    logic take_above;
    logic take_middle;
    logic take_below;

    always_ff @(posedge slot_clk) begin
      if (read_arrive) begin
        if (read_swap) begin
          above[j] <= {line_1[j][SATURATED], line_1[j][11:0]};
          middle[j] <= line_0[j];
        end else begin
          above[j] <= {line_0[j][SATURATED], line_0[j][11:0]};
          middle[j] <= line_1[j];
        end
      end
      if (s1_valid && s1_real && s1_phase == LAST_PHASE) begin
        below[j] <= {assembly[j][SATURATED], assembly[j][11:0]};
      end
    end

    assign take_above = above_inside & ~above[j][12];
    assign take_middle = middle_inside & ~middle[j][SATURATED];
    assign take_below = below_inside & ~below[j][12];
    assign column_sum[j] = (take_above ? 14'(above[j][11:0]) : 14'd0)
                         + (take_middle ? 14'(middle[j][11:0]) : 14'd0)
                         + (take_below ? 14'(below[j][11:0]) : 14'd0);
    assign column_count[j] = 2'(take_above) + 2'(take_middle) + 2'(take_below);
  end

  // window of the block being output, the column before it and the block after it
  logic [7:0][13:0] next_sum;
  logic [7:0][1:0]  next_count;
  logic [7:0][15:0] next_word;
  logic             next_out_enable;
  logic             next_last_block;
  logic             next_last_row;

  logic [7:0][13:0] centre_sum;
  logic [7:0][1:0]  centre_count;
  logic [7:0][15:0] centre_word;
  logic             centre_out_enable;
  logic             centre_last_block;
  logic             centre_last_row;

  logic [13:0]      left_sum;
  logic [1:0]       left_count;

  logic             window_active;
  logic [1:0]       window_phase;

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_active <= 1'b0;
      window_phase <= '0;
      next_out_enable <= 1'b0;
      centre_out_enable <= 1'b0;
    end else if (load) begin
      window_active <= 1'b1;
      window_phase <= '0;
      next_out_enable <= s2_out_enable;
      centre_out_enable <= next_out_enable;
    end else if (window_active) begin
      window_active <= window_phase != LAST_PHASE;
      window_phase <= window_phase + 2'd1;
    end

    if (load) begin
      next_sum <= column_sum;
      next_count <= column_count;
      next_word <= middle;
      next_last_block <= s2_last_block;
      next_last_row <= s2_last_row;

      centre_sum <= next_sum;
      centre_count <= next_count;
      centre_word <= next_word;
      centre_last_block <= next_last_block;
      centre_last_row <= next_last_row;

      left_sum <= centre_sum[7];
      left_count <= centre_count[7];
    end
  end

  // stage 1 of the mean, neighbour sum and count over three columns
  logic [9:0][13:0]       span_sum;
  logic [9:0][1:0]        span_count;
  logic [LANES-1:0]       window_lanes;
  logic [LANES-1:0][13:0] left_pick;
  logic [LANES-1:0][13:0] middle_pick;
  logic [LANES-1:0][13:0] right_pick;
  logic [LANES-1:0][1:0]  left_pick_count;
  logic [LANES-1:0][1:0]  middle_pick_count;
  logic [LANES-1:0][1:0]  right_pick_count;
  logic [LANES-1:0][15:0] window_sum;
  logic [LANES-1:0][3:0]  window_count;
  logic [LANES-1:0][15:0] window_word;

  assign span_sum = {next_sum[0], centre_sum, left_sum};
  assign span_count = {next_count[0], centre_count, left_count};

  // pick the three columns of each lane, then add once
  always_comb begin
    window_lanes = '0;
    left_pick = '0;
    middle_pick = '0;
    right_pick = '0;
    left_pick_count = '0;
    middle_pick_count = '0;
    right_pick_count = '0;
    window_word = '0;
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < LANES; i++) begin
        if (p * LANES + i < 8 && window_phase == 2'(p)) begin
          window_lanes[i] = 1'b1;
          left_pick[i] = span_sum[p*LANES+i];
          middle_pick[i] = span_sum[p*LANES+i+1];
          right_pick[i] = span_sum[p*LANES+i+2];
          left_pick_count[i] = span_count[p*LANES+i];
          middle_pick_count[i] = span_count[p*LANES+i+1];
          right_pick_count[i] = span_count[p*LANES+i+2];
          window_word[i] = centre_word[p*LANES+i];
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      window_sum[i] = 16'(left_pick[i]) + 16'(middle_pick[i]) + 16'(right_pick[i]);
      window_count[i] = 4'(left_pick_count[i]) + 4'(middle_pick_count[i]) + 4'(right_pick_count[i]);
    end
  end

  logic                   r1_valid;
  logic [LANES-1:0]       r1_lanes;
  logic                   r1_row_end;
  logic                   r1_last;
  logic [LANES-1:0][15:0] r1_sum;
  logic [LANES-1:0][3:0]  r1_count;
  logic [LANES-1:0][15:0] r1_word;

  always_ff @(posedge divide_clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= window_active & centre_out_enable;
    end
    r1_lanes <= window_lanes;
    r1_row_end <= centre_last_block & (window_phase == LAST_PHASE);
    r1_last <= centre_last_block & centre_last_row & (window_phase == LAST_PHASE);
    r1_sum <= window_sum;
    r1_count <= window_count;
    r1_word <= window_word;
  end

  // stage 2 of the mean
  // (2s + n) / 2n equals (s + n/2) / n. With n = 2^a * m and m odd, the dividend is shifted
  // right by a here and divided by m (1, 3, 5 or 7) in the next two stages.
  logic                   r2_valid;
  logic [LANES-1:0]       r2_lanes;
  logic                   r2_row_end;
  logic                   r2_last;
  logic [LANES-1:0][14:0] r2_dividend;
  logic [LANES-1:0][1:0]  r2_odd;
  logic [LANES-1:0]       r2_repair;
  logic [LANES-1:0][15:0] r2_word;
  logic [LANES-1:0][15:0] rounded;

  always_ff @(posedge divide_clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
    r2_lanes <= r1_lanes;
    r2_row_end <= r1_row_end;
    r2_last <= r1_last;
    r2_word <= r1_word;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_shift
    assign rounded[i] = r1_sum[i] + 16'(r1_count[i][3:1]);

    always_ff @(posedge divide_clk) begin
      case (r1_count[i])
        4'd2:    r2_dividend[i] <= 15'(rounded[i] >> 1);
        4'd4:    r2_dividend[i] <= 15'(rounded[i] >> 2);
        4'd6:    r2_dividend[i] <= 15'(rounded[i] >> 1);
        4'd8:    r2_dividend[i] <= 15'(rounded[i] >> 3);
        default: r2_dividend[i] <= 15'(rounded[i]);
      endcase
      case (r1_count[i])
        4'd3:    r2_odd[i] <= 2'd1;
        4'd6:    r2_odd[i] <= 2'd1;
        4'd5:    r2_odd[i] <= 2'd2;
        4'd7:    r2_odd[i] <= 2'd3;
        default: r2_odd[i] <= 2'd0;
      endcase
      r2_repair[i] <= r1_word[i][SATURATED] & (r1_count[i] != 4'd0);
    end
  end

  // stage 3 of the mean
  // The dividend is multiplied by ceil(2^17 / m) in two partial products. The quotient is exact
  // for every dividend below 2^15, which covers sums up to 8 * 4095.
  logic                   r3_valid;
  logic [LANES-1:0]       r3_lanes;
  logic                   r3_row_end;
  logic                   r3_last;
  logic [LANES-1:0][24:0] r3_high;
  logic [LANES-1:0][22:0] r3_low;
  logic [LANES-1:0]       r3_repair;
  logic [LANES-1:0][15:0] r3_word;
  logic [LANES-1:0][17:0] reciprocal;

  always_ff @(posedge divide_clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
    r3_lanes <= r2_lanes;
    r3_row_end <= r2_row_end;
    r3_last <= r2_last;
    r3_repair <= r2_repair;
    r3_word <= r2_word;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_product
    always_comb begin
      case (r2_odd[i])
        2'd1:    reciprocal[i] = 18'd43691;
        2'd2:    reciprocal[i] = 18'd26215;
        2'd3:    reciprocal[i] = 18'd18725;
        default: reciprocal[i] = 18'd131072;
      endcase
    end

    always_ff @(posedge divide_clk) begin
      r3_high[i] <= r2_dividend[i] * reciprocal[i][17:8];
      r3_low[i] <= r2_dividend[i] * reciprocal[i][7:0];
    end
  end

  // stage 4 of the mean, quotient and result word
  logic [LANES-1:0][14:0] quotient;

  always_ff @(posedge divide_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= r3_valid;
    end
    out_lane_valid <= r3_lanes;
    out_row_end <= r3_row_end;
    out_last <= r3_last;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_result
    assign quotient[i] = 15'(({r3_high[i], 8'd0} + 33'(r3_low[i])) >> 17);

    always_ff @(posedge divide_clk) begin
      if (r3_repair[i]) begin
        out_words[i*16 +: 16] <= {r3_word[i][15], 1'b1, r3_word[i][13:12], quotient[i][11:0]};
      end else begin
        out_words[i*16 +: 16] <= r3_word[i];
      end
    end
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

  // read before write at one address, and no other access between
  logic [1:0]      line_open;
  logic [1:0][7:0] line_read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_open <= '0;
    end else if (!freeze) begin
      for (int k = 0; k < 2; k++) begin
        if (lb_rd_en[k]) begin
          line_open[k] <= 1'b1;
          line_read_address[k] <= lb_addr[k*8 +: 8];
        end else if (lb_wr_en[k]) begin
          line_open[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && !freeze) begin
      for (int k = 0; k < 2; k++) begin
        assert (!lb_wr_en[k] || (line_open[k] && line_read_address[k] == lb_addr[k*8 +: 8]))
        else $error("line buffer %0d written at %0d without a read of that word just before", k, lb_addr[k*8 +: 8]);
      end
    end
  end

  // the row gap leaves room for the end slots, and a block is out before the next one loads
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(group_valid && (end_left != 2'd0 || flushing)))
      else $error("lane group arrived during the end of a row or the flush of the last row");
      assert (!load || !window_active || window_phase == LAST_PHASE)
      else $error("repair window loaded before its block was out");
      for (int i = 0; i < LANES; i++) begin
        assert (!(r3_valid && r3_lanes[i] && r3_repair[i]) || quotient[i] < 15'd4096)
        else $error("repaired mean above 4095 in lane %0d", i);
      end
    end
  end

  // nothing moves while frozen
  localparam int SLOT_BITS = 511;
  localparam int WINDOW_BITS = 537;
  localparam int DIVIDE_BITS = 12 + 155 * LANES;

  logic                   freeze_seen;
  logic [SLOT_BITS-1:0]   slot_state;
  logic [SLOT_BITS-1:0]   slot_state_before;
  logic [WINDOW_BITS-1:0] window_state;
  logic [WINDOW_BITS-1:0] window_state_before;
  logic [DIVIDE_BITS-1:0] divide_state;
  logic [DIVIDE_BITS-1:0] divide_state_before;

  assign slot_state = {
    block, phase, end_left, flushing, row_count, write_buffer,
    s1_valid, s1_real, s1_end, s1_phase, s1_above, s1_out_enable, s1_last_block, s1_last_row,
    s2_valid, s2_real, s2_end, s2_phase, s2_above, s2_out_enable, s2_last_block, s2_last_row,
    read_enable, write_enable, line_address, read_swap, read_arrive, assembly,
    above, middle, below
  };

  assign window_state = {
    next_sum, next_count, next_word, next_out_enable, next_last_block, next_last_row,
    centre_sum, centre_count, centre_word, centre_out_enable, centre_last_block, centre_last_row,
    left_sum, left_count, window_active, window_phase
  };

  assign divide_state = {
    r1_valid, r1_lanes, r1_row_end, r1_last, r1_sum, r1_count, r1_word,
    r2_valid, r2_lanes, r2_row_end, r2_last, r2_dividend, r2_odd, r2_repair, r2_word,
    r3_valid, r3_lanes, r3_row_end, r3_last, r3_high, r3_low, r3_repair, r3_word,
    out_valid, out_lane_valid, out_words, out_row_end, out_last
  };

  always_ff @(posedge clk) begin
    if (check_enable && freeze_seen) begin
      assert (slot_state === slot_state_before) else $error("repair slot stages changed while frozen");
      assert (window_state === window_state_before) else $error("repair window changed while frozen");
      assert (divide_state === divide_state_before) else $error("repair divide stages changed while frozen");
    end
    freeze_seen <= freeze;
    slot_state_before <= slot_state;
    window_state_before <= window_state;
    divide_state_before <= divide_state;
  end

endmodule
