module acu_front
  import acu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_early,
  input  logic                freeze,
  input  logic                scan_en,

  input  logic [47:0]         s_lit_tdata,
  input  logic                s_lit_tuser,
  input  logic                s_lit_tlast,
  input  logic                s_lit_tvalid,
  output logic                s_lit_tready,

  input  logic                hdr_valid,
  input  logic [7:0]          hdr_tag,
  input  logic                strip_free,
  input  logic                strip_error,
  input  logic                strip_gap,
  output logic                sf_start,
  output logic                sf_drop_dma,
  output logic [10:0]         sf_height,
  input  logic [10:0]         rows_loaded,
  input  logic                status_sent,

  output logic [15:0]         ops_ratio,
  output logic [11:0]         ops_noise_low,
  output logic [11:0]         ops_noise_high,
  output logic [11:0]         ops_sat_level,
  output logic [10:0]         ops_height,
  output logic [7:0]          ops_tag,
  output logic [4:0]          ops_error,

  output logic                grp_valid,
  output logic                grp_row_head,
  output logic [LANES*12-1:0] grp_pixels,
  output logic [LANES-1:0]    grp_lane_valid,
  output logic [10:0]         grp_row,
  output logic [7:0]          grp_block,
  output logic [1:0]          grp_phase,
  output logic [SIDE_W-1:0]   grp_side
);

  localparam int PHASES = (8 + LANES - 1) / LANES;
  localparam logic [1:0] LAST_PHASE = 2'(PHASES - 1);
  localparam logic [7:0] LAST_BLOCK = 8'(LIT_BEATS / 2 - 1);

  // input buffer of four beats, the two beats of a block leave it together
  logic [3:0][49:0] buffer_beat;
  logic [2:0]       buffer_count;
  logic [1:0]       buffer_write;
  logic [1:0]       buffer_read;
  logic             push;
  logic [1:0]       take;
  logic [1:0]       pop;
  logic             full_unless_pop;
  logic             head_valid;
  logic [47:0]      head_data;
  logic             head_user;
  logic             head_last;
  logic             next_valid;
  logic [47:0]      next_data;
  logic             next_user;
  logic             next_last;

  assign push = s_lit_tvalid & s_lit_tready;
  assign pop = take & {2{~freeze}};
  assign head_valid = buffer_count != 3'd0;
  assign next_valid = buffer_count > 3'd1;
  assign {head_user, head_last, head_data} = buffer_beat[buffer_read];
  assign {next_user, next_last, next_data} = buffer_beat[buffer_read + 2'd1];
  assign full_unless_pop = (buffer_count == 3'd4) | ((buffer_count == 3'd3) & push);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
    end else begin
      buffer_count <= buffer_count + {2'b00, push} - {1'b0, pop};
      buffer_write <= buffer_write + {1'b0, push};
      buffer_read <= buffer_read + pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_beat[buffer_write] <= {s_lit_tuser, s_lit_tlast, s_lit_tdata};
    end
  end

  // ready only if a slot will be free at the next edge
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      s_lit_tready <= 1'b0;
    end else begin
      s_lit_tready <= ~full_unless_pop | (pop != 2'd0);
    end
  end

  logic unit_clk;
  logic data_clk;

  acu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  acu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  typedef enum logic [2:0] {
    EXPECT_CONFIG,
    CONFIG_SECOND,
    CONFIG_SKIP,
    PAIRING,
    DROPPING,
    ROW_WAIT,
    ROW_BEATS
  } mode_t;

  mode_t       mode;
  logic        tail_skip;
  logic        pad_row;
  logic        pad_frame;
  logic        pair_wait;
  logic [10:0] frame_height;
  logic [10:0] row;
  logic [10:0] row_needed;
  logic [7:0]  block;
  logic [2:0]  head_wait;
  logic        status_owed;
  logic        error_current;
  logic        lit_gap_current;
  logic        lit_gap_next;
  logic        dropped_current;
  logic        dropped_next;
  logic        dma_gap_current;

  // configuration fields
  logic [10:0] config_height;
  logic [15:0] config_ratio;
  logic [7:0]  config_tag;
  logic [11:0] config_noise_low;
  logic [11:0] config_noise_high;
  logic [11:0] config_sat_level;

  // block being sent as groups
  logic [7:0][11:0] block_pixels;
  logic             block_valid;
  logic [7:0]       block_index;
  logic [10:0]      block_row;
  logic             block_last_row;
  logic [1:0]       emit_phase;

  logic        in_rows;
  logic        last_row;
  logic        emit_now;
  logic        emit_done;
  logic        block_free;
  logic        rows_ready;
  logic        pad_now;
  logic        packet_in_rows;
  logic        single_now;
  logic        pair_beats_now;
  logic        block_now;
  logic        row_done;
  logic [7:0]  tag_difference;
  logic        pair_now;
  logic        head_now;

  assign in_rows = (mode == ROW_WAIT) | (mode == ROW_BEATS);
  assign last_row = row == frame_height - 11'd1;
  assign emit_now = block_valid & (head_wait == 3'd0);
  assign emit_done = emit_now & (emit_phase == LAST_PHASE);
  assign block_free = ~block_valid | emit_done;
  assign tag_difference = config_tag - hdr_tag;
  assign pair_now = (mode == PAIRING) & hdr_valid & strip_free & ~pair_wait;
  assign head_now = (mode == ROW_WAIT) & ~pair_wait & ~block_valid & (rows_loaded > row_needed)
                  & ((row != 11'd0) | ~status_owed);

  // a block starts from padding, from one beat that ends the row or meets a packet, or from two beats
  assign rows_ready = (mode == ROW_BEATS) & ~tail_skip & block_free;
  assign pad_now = rows_ready & (pad_row | pad_frame);
  assign packet_in_rows = rows_ready & ~pad_row & ~pad_frame & head_valid & head_user;
  assign single_now = rows_ready & ~pad_row & ~pad_frame & head_valid & ~head_user
                    & (head_last | (next_valid & next_user));
  assign pair_beats_now = rows_ready & ~pad_row & ~pad_frame & head_valid & ~head_user & ~head_last
                        & next_valid & ~next_user;
  assign block_now = pad_now | single_now | pair_beats_now;
  assign row_done = block_now & (block == LAST_BLOCK);

  always_comb begin
    take = 2'd0;
    if (head_valid) begin
      if (tail_skip) begin
        take = {1'b0, ~head_user};
      end else begin
        case (mode)
          EXPECT_CONFIG: take = 2'd1;
          CONFIG_SECOND: take = {1'b0, head_user};
          CONFIG_SKIP:   take = {1'b0, head_user};
          DROPPING:      take = {1'b0, ~head_user};
          ROW_BEATS:     take = pair_beats_now ? 2'd2 : {1'b0, single_now};
          default:       take = 2'd0;
        endcase
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mode <= EXPECT_CONFIG;
      tail_skip <= 1'b0;
      pad_row <= 1'b0;
      pad_frame <= 1'b0;
      pair_wait <= 1'b0;
      frame_height <= '0;
      row <= '0;
      row_needed <= '0;
      block <= '0;
      head_wait <= '0;
      // the status packet of the reset is in flight, and row 0 waits for it
      status_owed <= 1'b1;
      error_current <= 1'b0;
      lit_gap_current <= 1'b0;
      lit_gap_next <= 1'b0;
      dropped_current <= 1'b0;
      dropped_next <= 1'b0;
      dma_gap_current <= 1'b0;
      sf_start <= 1'b0;
      sf_drop_dma <= 1'b0;
      sf_height <= '0;
      config_height <= '0;
      config_ratio <= '0;
      config_tag <= '0;
      config_noise_low <= '0;
      config_noise_high <= '0;
      config_sat_level <= '0;
      ops_ratio <= '0;
      ops_noise_low <= '0;
      ops_noise_high <= '0;
      ops_sat_level <= '0;
      ops_height <= '0;
      ops_tag <= '0;
      ops_error <= '0;
      block_valid <= 1'b0;
      emit_phase <= '0;
      grp_valid <= 1'b0;
      grp_row_head <= 1'b0;
      grp_lane_valid <= '0;
      grp_phase <= '0;
      grp_side <= '0;
    end else begin
      sf_start <= 1'b0;
      sf_drop_dma <= 1'b0;
      grp_row_head <= 1'b0;

      // beats after a long row, up to tlast or a configuration beat; after the last row they are a gap
      if (tail_skip && head_valid) begin
        if (head_user || head_last) begin
          tail_skip <= 1'b0;
        end
        if (!head_user && !in_rows) begin
          lit_gap_next <= 1'b1;
        end
      end

      // configuration packet
      if (head_valid && !tail_skip) begin
        case (mode)
          EXPECT_CONFIG: begin
            if (!head_user || head_last) begin
              lit_gap_next <= 1'b1;
            end else begin
              config_height <= head_data[10:0];
              config_ratio <= head_data[31:16];
              config_tag <= head_data[39:32];
              mode <= CONFIG_SECOND;
            end
          end
          CONFIG_SECOND: begin
            if (!head_user) begin
              lit_gap_next <= 1'b1;
              mode <= EXPECT_CONFIG;
            end else if (!head_last) begin
              lit_gap_next <= 1'b1;
              mode <= CONFIG_SKIP;
            end else if (config_height == 11'd0 || config_height > 11'(MAX_HEIGHT)) begin
              lit_gap_next <= 1'b1;
              mode <= EXPECT_CONFIG;
            end else begin
              config_noise_low <= head_data[11:0];
              config_noise_high <= head_data[23:12];
              config_sat_level <= head_data[35:24];
              mode <= PAIRING;
            end
          end
          CONFIG_SKIP: begin
            if (!head_user || head_last) begin
              mode <= EXPECT_CONFIG;
            end
          end
          DROPPING: begin
            if (head_user) begin
              mode <= EXPECT_CONFIG;
            end
          end
          default: begin
          end
        endcase
      end

      // pairing with the held DMA header, each pulse outstanding until hdr_valid falls
      if (pair_wait && !hdr_valid) begin
        pair_wait <= 1'b0;
      end
      if (pair_now) begin
        if (tag_difference == 8'd0) begin
          sf_start <= 1'b1;
          pair_wait <= 1'b1;
          sf_height <= config_height;
          frame_height <= config_height;
          row <= '0;
          row_needed <= (config_height > 11'd3) ? 11'd3 : config_height - 11'd1;
          block <= '0;
          mode <= ROW_WAIT;
          error_current <= 1'b0;
          lit_gap_current <= lit_gap_next;
          lit_gap_next <= 1'b0;
          dropped_current <= dropped_next;
          dropped_next <= 1'b0;
          dma_gap_current <= strip_gap;
        end else if (!tag_difference[7]) begin
          sf_drop_dma <= 1'b1;
          pair_wait <= 1'b1;
          dropped_next <= 1'b1;
        end else begin
          dropped_next <= 1'b1;
          mode <= DROPPING;
        end
      end

      // row head, with the operands at row 0
      if (head_now) begin
        grp_row_head <= 1'b1;
        grp_row <= row;
        head_wait <= 3'(ROW_GAP);
        mode <= ROW_BEATS;
        if (row == 11'd0) begin
          ops_ratio <= config_ratio;
          ops_noise_low <= config_noise_low;
          ops_noise_high <= config_noise_high;
          ops_sat_level <= config_sat_level;
          ops_height <= frame_height;
          ops_tag <= config_tag;
          ops_error[4:2] <= {dma_gap_current, lit_gap_current, dropped_current};
        end
      end else if (head_wait != 3'd0) begin
        head_wait <= head_wait - 3'd1;
      end

      // faults within the rows
      if (packet_in_rows || (single_now && next_valid && next_user && !head_last)) begin
        pad_frame <= 1'b1;
        error_current <= 1'b1;
      end
      if (single_now && head_last) begin
        pad_row <= 1'b1;
        error_current <= 1'b1;
      end
      if (pair_beats_now && next_last && block != LAST_BLOCK) begin
        pad_row <= 1'b1;
        error_current <= 1'b1;
      end
      if (pair_beats_now && !next_last && block == LAST_BLOCK) begin
        tail_skip <= 1'b1;
        if (!last_row) begin
          error_current <= 1'b1;
        end
      end

      // blocks of the row
      if (block_now) begin
        if (row_done) begin
          block <= '0;
          pad_row <= 1'b0;
          if (last_row) begin
            pad_frame <= 1'b0;
            mode <= EXPECT_CONFIG;
          end else begin
            row <= row + 11'd1;
            row_needed <= (row + 11'd4 > frame_height - 11'd1) ? frame_height - 11'd1 : row + 11'd4;
            mode <= ROW_WAIT;
          end
        end else begin
          block <= block + 8'd1;
        end
      end

      // groups of the held block
      if (block_now) begin
        block_valid <= 1'b1;
      end else if (emit_done) begin
        block_valid <= 1'b0;
      end
      grp_valid <= emit_now;
      if (emit_now) begin
        grp_phase <= emit_phase;
        grp_side <= '0;
        grp_side[SIDE_FIRST] <= (block_row == 11'd0) && (block_index == 8'd0) && (emit_phase == 2'd0);
        grp_side[SIDE_ROW_END] <= (block_index == LAST_BLOCK) && (emit_phase == LAST_PHASE);
        grp_side[SIDE_LAST_ROW] <= block_last_row;
        for (int i = 0; i < LANES; i++) begin
          grp_lane_valid[i] <= i + int'(emit_phase) * LANES < 8;
        end
        emit_phase <= (emit_phase == LAST_PHASE) ? 2'd0 : emit_phase + 2'd1;
      end

      // the subframe's last group
      if (emit_done && block_last_row && block_index == LAST_BLOCK) begin
        status_owed <= 1'b1;
        ops_error[1:0] <= {strip_error, error_current};
      end else if (status_sent) begin
        status_owed <= 1'b0;
      end
    end
  end

  // pixel path
  always_ff @(posedge data_clk) begin
    if (block_now) begin
      for (int k = 0; k < 4; k++) begin
        block_pixels[k] <= pad_now ? 12'd0 : head_data[k*12 +: 12];
        block_pixels[4 + k] <= pair_beats_now ? next_data[k*12 +: 12] : 12'd0;
      end
      block_index <= block;
      block_row <= row;
      block_last_row <= last_row;
    end
    if (emit_now) begin
      grp_block <= block_index;
      for (int i = 0; i < LANES; i++) begin
        grp_pixels[i*12 +: 12] <= '0;
        for (int p = 0; p < PHASES; p++) begin
          if (emit_phase == 2'(p) && p * LANES + i < 8) begin
            grp_pixels[i*12 +: 12] <= block_pixels[(p * LANES + i) % 8];
          end
        end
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
    reset_seen <= reset_seen | rst_early | rst;
    check_armed <= reset_seen & ~rst_early & ~rst;
  end

  assign check_enable = check_armed & ~rst_early & ~rst;

  // nothing moves while frozen
  localparam int STATE_BITS = 363 + 13 * LANES;

  logic                  freeze_seen;
  logic [STATE_BITS-1:0] stage_state;
  logic [STATE_BITS-1:0] stage_state_before;

  assign stage_state = {
    mode, tail_skip, pad_row, pad_frame, pair_wait, frame_height, row, row_needed, block, head_wait, status_owed,
    error_current, lit_gap_current, lit_gap_next, dropped_current, dropped_next, dma_gap_current,
    sf_start, sf_drop_dma, sf_height,
    config_height, config_ratio, config_tag, config_noise_low, config_noise_high, config_sat_level,
    ops_ratio, ops_noise_low, ops_noise_high, ops_sat_level, ops_height, ops_tag, ops_error,
    block_pixels, block_valid, block_index, block_row, block_last_row, emit_phase,
    grp_valid, grp_row_head, grp_pixels, grp_lane_valid, grp_row, grp_block, grp_phase, grp_side
  };

  always_ff @(posedge clk) begin
    if (check_enable && freeze_seen) begin
      assert (stage_state === stage_state_before) else $error("front register changed while frozen");
    end
    freeze_seen <= freeze;
    stage_state_before <= stage_state;
  end

endmodule
