module acu_fetch
  import acu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                freeze,
  input  logic                scan_en,

  input  logic [10:0]         ops_height,

  input  logic                grp_valid,
  input  logic                grp_row_head,
  input  logic [LANES*12-1:0] grp_pixels,
  input  logic [LANES-1:0]    grp_lane_valid,
  input  logic [10:0]         grp_row,
  input  logic [7:0]          grp_block,
  input  logic [1:0]          grp_phase,
  input  logic [SIDE_W-1:0]   grp_side,

  output logic [6:0]          rb_rd_en,
  output logic [7:0]          rb_rd_addr,
  input  logic [7*128-1:0]    rb_rd_data,

  output logic                vs_rd_en,
  output logic [7:0]          vs_rd_addr,
  input  logic [31:0]         vs_rd_data,

  output logic                lit_row_done,

  output logic                tap_valid,
  output logic [LANES-1:0]    tap_lane_valid,
  output logic [SIDE_W-1:0]   tap_side,
  output logic [1:0]          tap_fx,
  output logic [1:0]          tap_fy,
  output logic [LANES*12-1:0] tap_u00,
  output logic [LANES*12-1:0] tap_u10,
  output logic [LANES*12-1:0] tap_u01,
  output logic [LANES*12-1:0] tap_u11,
  output logic [LANES*12-1:0] tap_lit
);

  localparam int PHASES = (8 + LANES - 1) / LANES;
  localparam logic [1:0] LAST_PHASE = 2'(PHASES - 1);
  localparam logic [7:0] LAST_BLOCK = 8'(BLOCKS - 1);
  localparam logic [7:0] LAST_WORD = 8'(COLUMNS / 8 - 1);

  // gated clocks
  logic row_clk;
  logic pick_clk;
  logic tap_clk;

  acu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  acu_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  acu_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (tap_clk)
  );

  // row start
  logic [3:0]  row_start;
  logic [10:0] row;
  logic        bank;
  logic [4:0]  residue_sum;
  logic [2:0]  residue;
  logic [1:0]  rows_above;
  logic [1:0]  rows_below;
  logic [5:0][6:0] row_buffer;
  logic [5:0][6:0] row_buffer_next;
  logic [10:0] last_row;
  logic [10:0] rows_left;
  logic [3:0]  residue_fold;
  logic [3:0]  residue_small;

  assign last_row = ops_height - 11'd1;
  assign rows_left = last_row - row;

  // y mod 7 as the sum of its octal digits, since 8 is 1 modulo 7
  assign residue_fold = {1'b0, residue_sum[2:0]} + {2'b00, residue_sum[4:3]};
  assign residue_small = {1'b0, residue_fold[2:0]} + {3'b000, residue_fold[3]};

  // buffer of row clamp(y + d) for d = -2 .. 3, a fixed rotation of the buffer of y
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      int offset;
      int position;
      offset = d - 2;
      if (offset < -int'(rows_above)) begin
        offset = -int'(rows_above);
      end
      if (offset > int'(rows_below)) begin
        offset = int'(rows_below);
      end
      position = int'(residue) + offset;
      if (position < 0) begin
        position = position + 7;
      end
      if (position > 6) begin
        position = position - 7;
      end
      row_buffer_next[d] = 7'b1 << position;
    end
  end

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row_start <= '0;
    end else begin
      row_start <= {row_start[2:0], grp_row_head};
    end
  end

  always_ff @(posedge row_clk) begin
    if (grp_row_head) begin
      row <= grp_row;
      bank <= grp_row[3];
    end
    if (row_start[0]) begin
      residue_sum <= {2'b00, row[2:0]} + {2'b00, row[5:3]} + {2'b00, row[8:6]} + {3'b000, row[10:9]};
      rows_above <= (row > 11'd2) ? 2'd2 : row[1:0];
      rows_below <= (rows_left > 11'd3) ? 2'd3 : rows_left[1:0];
    end
    if (row_start[1]) begin
      residue <= (residue_small >= 4'd7) ? 3'(residue_small - 4'd7) : residue_small[2:0];
    end
    if (row_start[2]) begin
      row_buffer <= row_buffer_next;
    end
  end

  // vector reads, word 0 at the row head and then one word every two blocks
  logic        vector_read;
  logic        vector_arrives;
  logic [31:0] vector_word;

  assign vector_read = grp_row_head | (grp_valid & (grp_phase == 2'd0) & ~grp_block[0] & (grp_block < LAST_BLOCK - 8'd2));

  always_ff @(posedge row_clk) begin
    if (rst) begin
      vs_rd_en <= 1'b0;
      vector_arrives <= 1'b0;
    end else begin
      vs_rd_en <= vector_read;
      vector_arrives <= vs_rd_en;
    end
  end

  always_ff @(posedge row_clk) begin
    if (grp_row_head) begin
      vs_rd_addr <= {grp_row[3], 7'd0};
    end else if (vector_read) begin
      vs_rd_addr <= {bank, 7'(grp_block[7:1] + 7'd1)};
    end
    if (vector_arrives) begin
      vector_word <= vs_rd_data;
    end
  end

  // vector decode, one block ahead of its reads
  logic              decode_now;
  logic [7:0]        decode_block;
  logic [15:0]       decode_vector;
  logic signed [7:0] dx;
  logic signed [7:0] dy;
  logic signed [4:0] dx_clamped;
  logic signed [4:0] dy_clamped;
  logic [2:0]        step_x;
  logic [2:0]        step_y;
  logic              step_left;
  logic [2:0]        row0_index;
  logic [2:0]        row1_index;

  assign decode_now = row_start[3] | (grp_valid & (grp_phase == LAST_PHASE) & (grp_block != LAST_BLOCK));
  assign decode_block = row_start[3] ? 8'd0 : grp_block + 8'd1;
  assign decode_vector = decode_block[0] ? vector_word[31:16] : vector_word[15:0];
  assign dx = decode_vector[7:0];
  assign dy = decode_vector[15:8];

  always_comb begin
    if (dx < -8'sd16) begin
      dx_clamped = -5'sd16;
    end else if (dx > 8'sd15) begin
      dx_clamped = 5'sd15;
    end else begin
      dx_clamped = dx[4:0];
    end
    if (dy < -8'sd8) begin
      dy_clamped = -5'sd8;
    end else if (dy > 8'sd11) begin
      dy_clamped = 5'sd11;
    end else begin
      dy_clamped = dy[4:0];
    end
  end

  assign step_x = dx_clamped[4:2];
  assign step_y = dy_clamped[4:2];
  assign step_left = step_x[2];
  assign row0_index = step_y + 3'd2;
  assign row1_index = step_y + 3'd3;

  logic [6:0] current_select0;
  logic [6:0] current_select1;
  logic [7:0] current_addr0;
  logic [7:0] current_addr1;
  logic       current_left;
  logic       current_right;
  logic [2:0] current_offset;
  logic [1:0] current_fx;
  logic [1:0] current_fy;

  always_ff @(posedge row_clk) begin
    if (decode_now) begin
      current_select0 <= row_buffer[row0_index];
      current_select1 <= row_buffer[row1_index];
      current_left <= (decode_block == 8'd0) & step_left;
      current_right <= (decode_block == LAST_WORD) & ~step_left;
      current_addr0 <= ((decode_block == 8'd0) & step_left) ? 8'd0 : decode_block - {7'd0, step_left};
      current_addr1 <= ((decode_block == LAST_WORD) & ~step_left) ? LAST_WORD : decode_block + {7'd0, ~step_left};
      current_offset <= step_x;
      current_fx <= dx_clamped[1:0];
      current_fy <= dy_clamped[1:0];
    end
  end

  // row-buffer reads at w' and w'+1 in the block's first two cycles
  logic read_now;

  assign read_now = grp_valid & (grp_phase < 2'd2);

  logic                issue_valid;
  logic [1:0]          issue_phase;
  logic [SIDE_W-1:0]   issue_side;
  logic [LANES-1:0]    issue_lane_valid;
  logic [LANES*12-1:0] issue_lit;
  logic [6:0]          issue_select0;
  logic [6:0]          issue_select1;
  logic                issue_left;
  logic                issue_right;
  logic [2:0]          issue_offset;
  logic [1:0]          issue_fx;
  logic [1:0]          issue_fy;

  always_ff @(posedge row_clk) begin
    if (rst) begin
      rb_rd_en <= '0;
      lit_row_done <= 1'b0;
      issue_valid <= 1'b0;
      issue_phase <= '0;
      issue_side <= '0;
      issue_lane_valid <= '0;
    end else begin
      rb_rd_en <= read_now ? (current_select0 | current_select1) : 7'd0;
      lit_row_done <= grp_valid & (grp_phase == 2'd1) & (grp_block == LAST_BLOCK);
      issue_valid <= grp_valid;
      issue_phase <= grp_phase;
      issue_side <= grp_side;
      issue_lane_valid <= grp_lane_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    if (read_now) begin
      rb_rd_addr <= grp_phase[0] ? current_addr1 : current_addr0;
    end
    issue_lit <= grp_pixels;
    issue_select0 <= current_select0;
    issue_select1 <= current_select1;
    issue_left <= current_left;
    issue_right <= current_right;
    issue_offset <= current_offset;
    issue_fx <= current_fx;
    issue_fy <= current_fy;
  end

  // read data cycle: pick, edge columns and window shift
  logic                pick_valid;
  logic [1:0]          pick_phase;
  logic [SIDE_W-1:0]   pick_side;
  logic [LANES-1:0]    pick_lane_valid;
  logic [LANES*12-1:0] pick_lit;
  logic [6:0]          pick_select0;
  logic [6:0]          pick_select1;
  logic                pick_left;
  logic                pick_right;
  logic [2:0]          pick_offset;
  logic [1:0]          pick_fx;
  logic [1:0]          pick_fy;

  always_ff @(posedge pick_clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_phase <= '0;
      pick_side <= '0;
      pick_lane_valid <= '0;
    end else begin
      pick_valid <= issue_valid;
      pick_phase <= issue_phase;
      pick_side <= issue_side;
      pick_lane_valid <= issue_lane_valid;
    end
  end

  always_ff @(posedge pick_clk) begin
    pick_lit <= issue_lit;
    pick_select0 <= issue_select0;
    pick_select1 <= issue_select1;
    pick_left <= issue_left;
    pick_right <= issue_right;
    pick_offset <= issue_offset;
    pick_fx <= issue_fx;
    pick_fy <= issue_fy;
  end

  logic [127:0]     picked0;
  logic [127:0]     picked1;
  logic [7:0][11:0] column0;
  logic [7:0][11:0] column1;
  logic [7:0][11:0] first0;
  logic [7:0][11:0] first1;
  logic [15:0][11:0] span0;
  logic [15:0][11:0] span1;
  logic [8:0][11:0] window0;
  logic [8:0][11:0] window1;
  logic [8:0][11:0] window0_next;
  logic [8:0][11:0] window1_next;

  // unread macros drive X, which the one-hot AND-OR keeps out of the pick
  always_comb begin
    picked0 = '0;
    picked1 = '0;
    for (int j = 0; j < 7; j++) begin
      picked0 = picked0 | ({128{pick_select0[j]}} & rb_rd_data[j*128 +: 128]);
      picked1 = picked1 | ({128{pick_select1[j]}} & rb_rd_data[j*128 +: 128]);
    end
    for (int c = 0; c < 8; c++) begin
      column0[c] = picked0[c*16 +: 12];
      column1[c] = picked1[c*16 +: 12];
    end
  end

  // words -1 and 240 were read as 0 and 239, so their columns become the edge column
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      span0[c] = first0[c];
      span1[c] = first1[c];
      span0[8 + c] = pick_right ? column0[7] : column0[c];
      span1[8 + c] = pick_right ? column1[7] : column1[c];
    end
    for (int k = 0; k < 9; k++) begin
      window0_next[k] = span0[4'(pick_offset) + 4'(k)];
      window1_next[k] = span1[4'(pick_offset) + 4'(k)];
    end
  end

  always_ff @(posedge pick_clk) begin
    if (pick_valid && pick_phase == 2'd0) begin
      for (int c = 0; c < 8; c++) begin
        first0[c] <= pick_left ? column0[0] : column0[c];
        first1[c] <= pick_left ? column1[0] : column1[c];
      end
    end
    if (pick_valid && pick_phase == 2'd1) begin
      window0 <= window0_next;
      window1 <= window1_next;
    end
  end

  // wait for the block's window
  logic                wait_valid;
  logic [1:0]          wait_phase;
  logic [SIDE_W-1:0]   wait_side;
  logic [LANES-1:0]    wait_lane_valid;
  logic [LANES*12-1:0] wait_lit;
  logic [1:0]          wait_fx;
  logic [1:0]          wait_fy;

  always_ff @(posedge pick_clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      wait_phase <= '0;
      wait_side <= '0;
      wait_lane_valid <= '0;
    end else begin
      wait_valid <= pick_valid;
      wait_phase <= pick_phase;
      wait_side <= pick_side;
      wait_lane_valid <= pick_lane_valid;
    end
  end

  always_ff @(posedge pick_clk) begin
    wait_lit <= pick_lit;
    wait_fx <= pick_fx;
    wait_fy <= pick_fy;
  end

  // taps of each lane's pixel
  logic                select_valid;
  logic [1:0]          select_phase;
  logic [SIDE_W-1:0]   select_side;
  logic [LANES-1:0]    select_lane_valid;
  logic [LANES*12-1:0] select_lit;
  logic [1:0]          select_fx;
  logic [1:0]          select_fy;
  logic [LANES*12-1:0] u00_next;
  logic [LANES*12-1:0] u10_next;
  logic [LANES*12-1:0] u01_next;
  logic [LANES*12-1:0] u11_next;

  always_ff @(posedge tap_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_phase <= '0;
      select_side <= '0;
      select_lane_valid <= '0;
    end else begin
      select_valid <= wait_valid;
      select_phase <= wait_phase;
      select_side <= wait_side;
      select_lane_valid <= wait_lane_valid;
    end
  end

  always_ff @(posedge tap_clk) begin
    select_lit <= wait_lit;
    select_fx <= wait_fx;
    select_fy <= wait_fy;
  end

  logic [9:0][11:0] window0_padded;
  logic [9:0][11:0] window1_padded;

  assign window0_padded = {12'd0, window0};
  assign window1_padded = {12'd0, window1};

  always_comb begin
    u00_next = '0;
    u10_next = '0;
    u01_next = '0;
    u11_next = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int p = 0; p < PHASES; p++) begin
        if (select_phase == 2'(p) && p * LANES + i < 8) begin
          u00_next[i*12 +: 12] = window0_padded[p * LANES + i];
          u10_next[i*12 +: 12] = window0_padded[p * LANES + i + 1];
          u01_next[i*12 +: 12] = window1_padded[p * LANES + i];
          u11_next[i*12 +: 12] = window1_padded[p * LANES + i + 1];
        end
      end
    end
  end

  always_ff @(posedge tap_clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_lane_valid <= '0;
      tap_side <= '0;
    end else begin
      tap_valid <= select_valid;
      tap_lane_valid <= select_lane_valid;
      tap_side <= select_side;
    end
  end

  always_ff @(posedge tap_clk) begin
    tap_fx <= select_fx;
    tap_fy <= select_fy;
    tap_u00 <= u00_next;
    tap_u10 <= u10_next;
    tap_u01 <= u01_next;
    tap_u11 <= u11_next;
    tap_lit <= select_lit;
  end

  // rows the strip may have written so far, as the lit side counts them
  logic [6:0][10:0] written_row;
  logic [6:0]       written;
  logic [10:0]      newest_row;
  logic [10:0]      freed_row;
  logic [2:0]       freed_buffer;

  assign newest_row = (row + 11'd3 > last_row) ? last_row : row + 11'd3;
  assign freed_row = row + 11'd5;
  assign freed_buffer = (residue >= 3'd2) ? residue - 3'd2 : residue + 3'd5;

  always_ff @(posedge row_clk) begin
    if (rst) begin
      written <= '0;
    end else if (grp_row_head && grp_row == 11'd0) begin
      for (int j = 0; j < 7; j++) begin
        written[j] <= 11'(j) < ops_height;
        written_row[j] <= 11'(j);
      end
    end else if (lit_row_done && freed_row >= 11'd7 && freed_row <= last_row) begin
      written_row[freed_buffer] <= freed_row;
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

  always_ff @(posedge row_clk) begin
    for (int j = 0; j < 7; j++) begin
      if (check_enable && rb_rd_en[j]) begin
        assert (written[j] && written_row[j] <= newest_row)
          else $error("row buffer %0d read at lit row %0d holds no row up to %0d", j, row, newest_row);
      end
    end
    if (check_enable && issue_valid && issue_phase != LAST_PHASE) begin
      assert (grp_valid && grp_phase == issue_phase + 2'd1)
        else $error("groups of a block are not back to back");
    end
    if (check_enable && grp_row_head) begin
      assert (!grp_valid) else $error("row head together with a group");
    end
    if (check_enable && row_start != 4'd0) begin
      assert (!grp_valid && !grp_row_head)
        else $error("group or row head within the gap after a row head");
    end
  end

  // nothing moves while frozen
  localparam int STATE_BITS = 661 + 113 * LANES;

  logic                  freeze_seen;
  logic [STATE_BITS-1:0] stage_state;
  logic [STATE_BITS-1:0] stage_state_before;

  assign stage_state = {
    row_start, row, bank, residue_sum, residue, rows_above, rows_below, row_buffer,
    vs_rd_en, vs_rd_addr, vector_arrives, vector_word,
    current_select0, current_select1, current_addr0, current_addr1, current_left, current_right,
    current_offset, current_fx, current_fy,
    rb_rd_en, rb_rd_addr, lit_row_done,
    issue_valid, issue_phase, issue_side, issue_lane_valid, issue_lit, issue_select0, issue_select1,
    issue_left, issue_right, issue_offset, issue_fx, issue_fy,
    pick_valid, pick_phase, pick_side, pick_lane_valid, pick_lit, pick_select0, pick_select1,
    pick_left, pick_right, pick_offset, pick_fx, pick_fy,
    first0, first1, window0, window1,
    wait_valid, wait_phase, wait_side, wait_lane_valid, wait_lit, wait_fx, wait_fy,
    select_valid, select_phase, select_side, select_lane_valid, select_lit, select_fx, select_fy,
    tap_valid, tap_lane_valid, tap_side, tap_fx, tap_fy, tap_u00, tap_u10, tap_u01, tap_u11, tap_lit
  };

  always_ff @(posedge clk) begin
    if (check_enable && freeze_seen) begin
      assert (stage_state === stage_state_before) else $error("fetch register changed while frozen");
    end
    freeze_seen <= freeze;
    stage_state_before <= stage_state;
  end

endmodule
