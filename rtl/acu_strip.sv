module acu_strip
  import acu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         freeze,
  input  logic         scan_en,

  input  logic [127:0] s_dma_tdata,
  input  logic [1:0]   s_dma_tuser,
  input  logic         s_dma_tlast,
  input  logic         s_dma_tvalid,
  output logic         s_dma_tready,

  output logic         hdr_valid,
  output logic [7:0]   hdr_tag,
  output logic         strip_free,
  output logic         strip_error,
  output logic         strip_gap,
  input  logic         sf_start,
  input  logic         sf_drop_dma,
  input  logic [10:0]  sf_height,
  output logic [10:0]  rows_loaded,
  input  logic         lit_row_done,

  output logic [6:0]   rb_wr_en,
  output logic [7:0]   rb_wr_addr,
  output logic [127:0] rb_wr_data,

  input  logic         vs_rd_en,
  output logic         vs_wr_en,
  output logic [7:0]   vs_wr_addr,
  output logic [31:0]  vs_wr_data
);

  localparam logic [7:0] LAST_BEAT = 8'(DMA_BEATS - 1);
  localparam logic [4:0] LAST_VECTOR_BEAT = 5'(VECTOR_BEATS - 1);

  // input buffer
  logic [1:0][130:0] buffer_beat;
  logic [1:0]        buffer_count;
  logic              buffer_write;
  logic              buffer_read;
  logic              push;
  logic              pop;
  logic              take;
  logic              head_valid;
  logic [127:0]      head_data;
  logic [1:0]        head_user;
  logic              head_last;
  logic              head_header;

  assign push = s_dma_tvalid & s_dma_tready;
  assign pop = take & ~freeze;
  assign head_valid = buffer_count != 2'd0;
  assign {head_user, head_last, head_data} = buffer_beat[buffer_read];
  assign head_header = head_user[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
      buffer_write <= buffer_write ^ push;
      buffer_read <= buffer_read ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_beat[buffer_write] <= {s_dma_tuser, s_dma_tlast, s_dma_tdata};
    end
  end

  // ready only if a slot will be free at the next edge
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      s_dma_tready <= 1'b0;
    end else begin
      s_dma_tready <= pop | ~((buffer_count == 2'd2) | ((buffer_count == 2'd1) & push));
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

  typedef enum logic [1:0] {
    WAIT_HEADER,
    HOLD_HEADER,
    DISCARD,
    LOAD
  } mode_t;

  mode_t       mode;
  logic        tail_skip;
  logic [10:0] height;
  logic [10:0] row;
  logic [2:0]  row_buffer;
  logic [7:0]  beat;
  logic        vector_phase;
  logic [4:0]  vector_beat;
  logic [1:0]  word;
  logic [10:0] lit_done;
  logic        write_row_end;
  logic        vector_pending;

  logic        vector_done;
  logic        vector_slot_free;
  logic        vector_allowed;
  logic        pixel_allowed;
  logic        loading;
  logic        vector_now;
  logic        pixel_now;
  logic        row_end;
  logic        last_row;

  // a write waits one cycle behind a fetch read
  assign vs_wr_en = vector_pending & ~vs_rd_en;
  assign vector_done = vs_wr_en;
  assign vector_slot_free = ~vector_pending | vector_done;

  // a bank takes block row k once lit row 8k-9 is done, a buffer takes row u once lit row u-5 is done
  assign vector_allowed = (row < 11'd16) | ({1'b0, lit_done} + 12'd8 >= {1'b0, row});
  assign pixel_allowed = (row < 11'd7) | ({1'b0, lit_done} + 12'd4 >= {1'b0, row});

  assign loading = (mode == LOAD) & head_valid & ~tail_skip & ~head_header;
  assign vector_now = loading & vector_phase & vector_allowed & vector_slot_free;
  assign pixel_now = loading & ~vector_phase & pixel_allowed & vector_slot_free;
  assign row_end = (beat == LAST_BEAT) | head_last;
  assign last_row = row == height - 11'd1;

  always_comb begin
    take = 1'b0;
    if (head_valid) begin
      if (tail_skip) begin
        take = ~head_header;
      end else begin
        case (mode)
          WAIT_HEADER: take = 1'b1;
          DISCARD:     take = ~head_header;
          LOAD:        take = pixel_now | (vector_now & (word == 2'd3));
          default:     take = 1'b0;
        endcase
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mode <= WAIT_HEADER;
      tail_skip <= 1'b0;
      height <= '0;
      row <= '0;
      row_buffer <= '0;
      beat <= '0;
      vector_phase <= 1'b0;
      vector_beat <= '0;
      word <= '0;
      lit_done <= '0;
      rows_loaded <= '0;
      strip_free <= 1'b1;
      strip_error <= 1'b0;
      strip_gap <= 1'b0;
      hdr_valid <= 1'b0;
      hdr_tag <= '0;
      rb_wr_en <= '0;
      write_row_end <= 1'b0;
      vector_pending <= 1'b0;
    end else begin
      rb_wr_en <= '0;
      write_row_end <= 1'b0;
      if (vector_done) begin
        vector_pending <= 1'b0;
      end

      // beats after a long row or group, up to tlast or a header; after the last row they are a gap
      if (tail_skip && head_valid) begin
        if (head_header || head_last) begin
          tail_skip <= 1'b0;
        end
        if (!head_header && mode != LOAD) begin
          strip_gap <= 1'b1;
        end
      end

      if (head_valid && !tail_skip) begin
        case (mode)
          WAIT_HEADER: begin
            if (head_header) begin
              hdr_tag <= head_data[7:0];
              hdr_valid <= 1'b1;
              mode <= HOLD_HEADER;
            end else begin
              strip_gap <= 1'b1;
            end
          end
          DISCARD: begin
            if (head_header) begin
              mode <= WAIT_HEADER;
            end
          end
          LOAD: begin
            if (head_header) begin
              strip_error <= 1'b1;
              mode <= WAIT_HEADER;
            end
          end
          default: begin
          end
        endcase
      end

      // subframe start or drop
      if (mode == HOLD_HEADER && sf_start) begin
        mode <= LOAD;
        hdr_valid <= 1'b0;
        height <= sf_height;
        row <= '0;
        row_buffer <= '0;
        beat <= '0;
        vector_phase <= 1'b1;
        vector_beat <= '0;
        word <= '0;
        lit_done <= '0;
        strip_free <= 1'b0;
        strip_error <= 1'b0;
        strip_gap <= 1'b0;
      end
      if (mode == HOLD_HEADER && sf_drop_dma) begin
        mode <= DISCARD;
        hdr_valid <= 1'b0;
      end

      // vector beats, four words each
      if (vector_now) begin
        vector_pending <= 1'b1;
        word <= word + 2'd1;
        if (word == 2'd3) begin
          if (!head_user[0]) begin
            strip_error <= 1'b1;
          end
          if (head_last && vector_beat != LAST_VECTOR_BEAT) begin
            strip_error <= 1'b1;
          end
          if (!head_last && vector_beat == LAST_VECTOR_BEAT) begin
            strip_error <= 1'b1;
            tail_skip <= 1'b1;
          end
          if (head_last || vector_beat == LAST_VECTOR_BEAT) begin
            vector_phase <= 1'b0;
            vector_beat <= '0;
          end else begin
            vector_beat <= vector_beat + 5'd1;
          end
        end
      end

      // pixel beats, one row-buffer word each
      if (pixel_now) begin
        rb_wr_en <= 7'b1 << row_buffer;
        write_row_end <= row_end;
        if (head_user[0]) begin
          strip_error <= 1'b1;
        end
        if (head_last && beat != LAST_BEAT) begin
          strip_error <= 1'b1;
        end
        if (!head_last && beat == LAST_BEAT) begin
          tail_skip <= 1'b1;
          if (!last_row) begin
            strip_error <= 1'b1;
          end
        end
        if (row_end) begin
          beat <= '0;
          row <= row + 11'd1;
          row_buffer <= (row_buffer == 3'd6) ? 3'd0 : row_buffer + 3'd1;
          vector_phase <= row[2:0] == 3'd7;
          if (last_row) begin
            mode <= WAIT_HEADER;
          end
        end else begin
          beat <= beat + 8'd1;
        end
      end

      // residency
      if (mode == LOAD && head_valid && !tail_skip && head_header) begin
        rows_loaded <= height;
      end else if (mode == HOLD_HEADER && sf_start) begin
        rows_loaded <= '0;
      end else if (write_row_end) begin
        rows_loaded <= rows_loaded + 11'd1;
      end
      if (lit_row_done) begin
        lit_done <= lit_done + 11'd1;
        if (lit_done + 11'd1 == height) begin
          strip_free <= 1'b1;
        end
      end
    end
  end

  // write data
  logic [10:0] write_row;
  logic [7:0]  vector_block_row;

  always_ff @(posedge data_clk) begin
    if (pixel_now) begin
      rb_wr_addr <= beat;
      rb_wr_data <= head_data;
      write_row <= row;
    end
    if (vector_now) begin
      vs_wr_addr <= {row[3], 7'({vector_beat, word})};
      vs_wr_data <= head_data[word*32 +: 32];
      vector_block_row <= row[10:3];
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

  // the lit side's reads against these writes
  logic lit_reading;

  assign lit_reading = lit_done < height;

  always_ff @(posedge unit_clk) begin
    if (check_enable) begin
      assert (!(vs_wr_en && vs_rd_en)) else $error("vector write meets a vector read");
      if (vs_wr_en && lit_reading) begin
        assert (vector_block_row == lit_done[10:3] || vs_wr_addr[7] != lit_done[3])
          else $error("vectors of block row %0d written into the bank of lit row %0d", vector_block_row, lit_done);
      end
      if (rb_wr_en != 7'd0) begin
        assert (write_row < 11'd7 || write_row < lit_done + 11'd5)
          else $error("row %0d written over a row that lit row %0d may still read", write_row, lit_done);
      end
    end
  end

  // nothing moves while frozen
  localparam int STATE_BITS = 263;

  logic                  freeze_seen;
  logic [STATE_BITS-1:0] stage_state;
  logic [STATE_BITS-1:0] stage_state_before;

  assign stage_state = {
    mode, tail_skip, height, row, row_buffer, beat, vector_phase, vector_beat, word, lit_done,
    rows_loaded, strip_free, strip_error, strip_gap, hdr_valid, hdr_tag,
    rb_wr_en, rb_wr_addr, rb_wr_data, write_row_end, vector_pending, vs_wr_addr, vs_wr_data
  };

  always_ff @(posedge clk) begin
    if (check_enable && freeze_seen) begin
      assert (stage_state === stage_state_before) else $error("strip register changed while frozen");
    end
    freeze_seen <= freeze;
    stage_state_before <= stage_state;
  end

endmodule
