module acu_out
  import acu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_early,
  output logic                freeze,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [LANES-1:0]    in_lane_valid,
  input  logic [LANES*16-1:0] in_words,
  input  logic                in_row_end,
  input  logic                in_last,

  input  logic [7:0]          ops_tag,
  input  logic [10:0]         ops_height,
  input  logic [4:0]          ops_error,
  output logic                status_sent,

  output logic [63:0]         m_res_tdata,
  output logic                m_res_tuser,
  output logic                m_res_tlast,
  output logic                m_res_tvalid,
  input  logic                m_res_tready
);

  localparam int MOTION = 12;
  localparam int SATURATED = 13;
  localparam int REPAIRED = 14;
  localparam int CLIPPED = 15;
  localparam int DEPTH = 4;

  // clock gates
  logic pack_clk;
  logic count_clk;

  acu_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  acu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~freeze),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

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

  // groups into beats of four words
  logic        pack_valid;
  logic [63:0] pack_data;
  logic        pack_last;

  if (LANES == 4) begin : g_direct
    assign pack_valid = in_valid;
    assign pack_data = in_words;
    assign pack_last = in_row_end;
  end else begin : g_three
    // the groups of a block hold 3, 3 and 2 pixels, and become two beats
    logic [1:0]       held_count;
    logic [2:0][15:0] held;
    logic [2:0][15:0] words;

    assign words = in_words;

    always_comb begin
      pack_valid = 1'b0;
      pack_data = {words[1], words[0], held[1], held[0]};
      pack_last = 1'b0;
      if (in_valid && held_count == 2'd3) begin
        pack_valid = 1'b1;
        pack_data = {words[0], held[2], held[1], held[0]};
      end else if (in_valid && held_count == 2'd2) begin
        pack_valid = 1'b1;
        pack_last = in_row_end;
      end
    end

    always_ff @(posedge pack_clk) begin
      if (rst) begin
        held_count <= '0;
      end else if (in_valid) begin
        case (held_count)
          2'd0:    held_count <= 2'd3;
          2'd3:    held_count <= 2'd2;
          default: held_count <= 2'd0;
        endcase
      end
      if (in_valid) begin
        if (held_count == 2'd0) begin
          held <= words;
        end else if (held_count == 2'd3) begin
          held[1:0] <= words[2:1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (check_enable) begin
        assert (!in_valid || (held_count == 2'd2) == (in_lane_valid == 3'b011))
        else $error("three-lane group out of step with its block");
      end
    end

    // nothing moves while frozen
    logic        held_freeze_seen;
    logic [49:0] held_before;

    always_ff @(posedge clk) begin
      if (check_enable && held_freeze_seen) begin
        assert ({held_count, held} === held_before) else $error("output packer changed while frozen");
      end
      held_freeze_seen <= freeze;
      held_before <= {held_count, held};
    end
  end

  // flag counts over the subframe
  logic [23:0] motion_count;
  logic [23:0] saturated_count;
  logic [23:0] repaired_count;
  logic [23:0] clipped_count;
  logic [2:0]  motion_pixels;
  logic [2:0]  saturated_pixels;
  logic [2:0]  repaired_pixels;
  logic [2:0]  clipped_pixels;

  always_comb begin
    motion_pixels = '0;
    saturated_pixels = '0;
    repaired_pixels = '0;
    clipped_pixels = '0;
    for (int i = 0; i < LANES; i++) begin
      if (in_lane_valid[i]) begin
        motion_pixels = motion_pixels + 3'(in_words[i*16+MOTION]);
        saturated_pixels = saturated_pixels + 3'(in_words[i*16+SATURATED]);
        repaired_pixels = repaired_pixels + 3'(in_words[i*16+REPAIRED]);
        clipped_pixels = clipped_pixels + 3'(in_words[i*16+CLIPPED]);
      end
    end
  end

  // status steps 1 and 2 load the two status beats
  logic [1:0] status_step;
  logic       reset_status;

  always_ff @(posedge count_clk) begin
    if (rst || status_step == 2'd2) begin
      motion_count <= '0;
      saturated_count <= '0;
      repaired_count <= '0;
      clipped_count <= '0;
    end else if (in_valid) begin
      motion_count <= motion_count + 24'(motion_pixels);
      saturated_count <= saturated_count + 24'(saturated_pixels);
      repaired_count <= repaired_count + 24'(repaired_pixels);
      clipped_count <= clipped_count + 24'(clipped_pixels);
    end
  end

  // last stage of the pipeline, a result beat or a status beat
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_user;
  logic        beat_last;

  // a reset is followed by its own status packet, with only the reset bit set
  always_ff @(posedge pack_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      status_step <= 2'd1;
      reset_status <= 1'b1;
      status_sent <= 1'b0;
    end else begin
      if (status_step != 2'd0) begin
        beat_valid <= 1'b1;
      end else begin
        beat_valid <= pack_valid;
      end

      if (in_valid && in_last) begin
        status_step <= 2'd1;
      end else if (status_step == 2'd1) begin
        status_step <= 2'd2;
      end else begin
        status_step <= 2'd0;
      end

      if (status_step == 2'd2) begin
        reset_status <= 1'b0;
      end

      // the second status beat enters the output buffer at this edge
      status_sent <= beat_valid & beat_user & beat_last;
    end

    if (status_step == 2'd1 && reset_status) begin
      beat_data <= {2'd0, 1'b1, 61'd0};
      beat_user <= 1'b1;
      beat_last <= 1'b0;
    end else if (status_step == 2'd1) begin
      beat_data <= {2'd0, 1'b0, ops_error, ops_tag, saturated_count, motion_count};
      beat_user <= 1'b1;
      beat_last <= 1'b0;
    end else if (status_step == 2'd2) begin
      beat_data <= reset_status ? 64'd0 : {5'd0, ops_height, clipped_count, repaired_count};
      beat_user <= 1'b1;
      beat_last <= 1'b1;
    end else begin
      beat_data <= pack_data;
      beat_user <= 1'b0;
      beat_last <= pack_last;
    end
  end

  // output buffer
  // The buffer is never frozen. It is pushed only while the freeze is clear, so that a beat held
  // in the frozen last stage enters once.
  logic                  push;
  logic                  pop;
  logic [2:0]            fill;
  logic [2:0]            fill_next;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]      entry_user;
  logic [DEPTH-1:0]      entry_last;

  assign push = beat_valid & ~freeze;
  assign pop = m_res_tvalid & m_res_tready;
  assign fill_next = fill + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      fill <= '0;
      m_res_tvalid <= 1'b0;
      freeze <= 1'b0;
    end else begin
      fill <= fill_next;
      m_res_tvalid <= fill_next != 3'd0;
      freeze <= ~m_res_tready & (m_res_tvalid | push);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && 3'(k) == fill - 3'(pop)) begin
        entry_data[k] <= beat_data;
      end else if (pop && k < DEPTH - 1) begin
        entry_data[k] <= entry_data[(k + 1) % DEPTH];
      end
    end
  end

  // tuser and tlast are framing, so they are known from reset
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      entry_user <= '0;
      entry_last <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (push && 3'(k) == fill - 3'(pop)) begin
          entry_user[k] <= beat_user;
          entry_last[k] <= beat_last;
        end else if (pop && k < DEPTH - 1) begin
          entry_user[k] <= entry_user[(k + 1) % DEPTH];
          entry_last[k] <= entry_last[(k + 1) % DEPTH];
        end
      end
    end
  end

  assign m_res_tdata = entry_data[0];
  assign m_res_tuser = entry_user[0];
  assign m_res_tlast = entry_last[0];

  // buffer bounds, and a push against a pop takes the older beat out
  logic        pop_before;
  logic        push_before;
  logic [2:0]  fill_before;
  logic [65:0] second_beat_before;
  logic [65:0] pushed_beat_before;

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!pop || fill != 3'd0) else $error("output buffer popped while empty");
      assert (fill_next <= 3'(DEPTH) && !(push && !pop && fill == 3'(DEPTH)))
      else $error("output buffer overflow");
      assert (!pop_before || fill_before < 3'd2 || {m_res_tdata, m_res_tuser, m_res_tlast} === second_beat_before)
      else $error("output buffer did not move its next older beat to the port");
      assert (!pop_before || fill_before != 3'd1 || !push_before
              || {m_res_tdata, m_res_tuser, m_res_tlast} === pushed_beat_before)
      else $error("output buffer did not move the pushed beat to the port after its last beat left");
      assert (!(in_valid && status_step != 2'd0)) else $error("result group arrived during the status packet");
    end
    pop_before <= pop;
    push_before <= push;
    fill_before <= fill;
    second_beat_before <= {entry_data[1], entry_user[1], entry_last[1]};
    pushed_beat_before <= {beat_data, beat_user, beat_last};
  end

  // nothing moves while frozen
  logic        freeze_seen;
  logic [70:0] stage_state_before;
  logic [95:0] count_state_before;

  always_ff @(posedge clk) begin
    if (check_enable && freeze_seen) begin
      assert ({beat_valid, beat_data, beat_user, beat_last, status_step, reset_status, status_sent}
              === stage_state_before)
      else $error("output stage changed while frozen");
      assert ({motion_count, saturated_count, repaired_count, clipped_count} === count_state_before)
      else $error("flag counts changed while frozen");
    end
    freeze_seen <= freeze;
    stage_state_before <= {beat_valid, beat_data, beat_user, beat_last, status_step, reset_status, status_sent};
    count_state_before <= {motion_count, saturated_count, repaired_count, clipped_count};
  end

endmodule
