`timescale 1ns/1ps

module acu_xcheck_tb;

  localparam int HEIGHT = 2;
  localparam int RESULT_BEATS = 2 + HEIGHT * 480 + 2;
  localparam int IDLE_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [47:0]  s_lit_tdata = '0;
  logic         s_lit_tuser = 1'b0;
  logic         s_lit_tlast = 1'b0;
  logic         s_lit_tvalid = 1'b0;
  logic         s_lit_tready;
  logic [127:0] s_dma_tdata = '0;
  logic [1:0]   s_dma_tuser = '0;
  logic         s_dma_tlast = 1'b0;
  logic         s_dma_tvalid = 1'b0;
  logic         s_dma_tready;
  logic [63:0]  m_res_tdata;
  logic         m_res_tuser;
  logic         m_res_tlast;
  logic         m_res_tvalid;
  logic         m_res_tready = 1'b1;
  logic [7:0]   scan_out;

  acu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_lit_tdata  (s_lit_tdata),
    .s_lit_tuser  (s_lit_tuser),
    .s_lit_tlast  (s_lit_tlast),
    .s_lit_tvalid (s_lit_tvalid),
    .s_lit_tready (s_lit_tready),
    .s_dma_tdata  (s_dma_tdata),
    .s_dma_tuser  (s_dma_tuser),
    .s_dma_tlast  (s_dma_tlast),
    .s_dma_tvalid (s_dma_tvalid),
    .s_dma_tready (s_dma_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tlast  (m_res_tlast),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // control outputs, judged from the fifth edge of reset on
  int  cycle = 0;
  bit  judging = 1'b0;
  int  unknown = 0;
  int  received = 0;
  bit  traffic = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (judging && (^{s_lit_tready, s_dma_tready, m_res_tvalid, m_res_tuser, m_res_tlast}) === 1'bx) begin
      if (unknown < 10) begin
        $display("cycle %0d: s_lit_tready %b s_dma_tready %b m_res_tvalid %b m_res_tuser %b m_res_tlast %b",
                 cycle, s_lit_tready, s_dma_tready, m_res_tvalid, m_res_tuser, m_res_tlast);
      end
      unknown++;
    end
    if (m_res_tvalid === 1'b1 && m_res_tready) begin
      received++;
    end
    if (traffic) begin
      m_res_tready <= $urandom_range(1);
    end
  end

  task automatic lit_beat(input logic [47:0] data, input logic user, input logic last);
    repeat ($urandom_range(3) == 0) @(posedge clk);
    s_lit_tdata <= data;
    s_lit_tuser <= user;
    s_lit_tlast <= last;
    s_lit_tvalid <= 1'b1;
    do @(posedge clk); while (s_lit_tready !== 1'b1);
    s_lit_tvalid <= 1'b0;
  endtask

  task automatic dma_beat(input logic [127:0] data, input logic [1:0] user, input logic last);
    repeat ($urandom_range(3) == 0) @(posedge clk);
    s_dma_tdata <= data;
    s_dma_tuser <= user;
    s_dma_tlast <= last;
    s_dma_tvalid <= 1'b1;
    do @(posedge clk); while (s_dma_tready !== 1'b1);
    s_dma_tvalid <= 1'b0;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // a subframe of HEIGHT rows with tag 1, unit ratio and random pixels and vectors
  task automatic lit_subframe();
    lit_beat({8'd0, 8'd1, 16'h1000, 5'd0, 11'(HEIGHT)}, 1'b1, 1'b0);
    lit_beat({12'd0, 12'd4000, 12'd64, 12'd16}, 1'b1, 1'b1);
    for (int row = 0; row < HEIGHT; row++) begin
      for (int beat = 0; beat < 480; beat++) begin
        lit_beat(random_word() & 48'h0fff_0fff_0fff, 1'b0, beat == 479);
      end
    end
  endtask

  task automatic dma_subframe();
    dma_beat(128'd1, 2'b10, 1'b1);
    for (int row = 0; row < HEIGHT; row++) begin
      if (row % 8 == 0) begin
        for (int beat = 0; beat < 30; beat++) begin
          dma_beat(random_word() & {8{16'h0707}}, 2'b01, beat == 29);
        end
      end
      for (int beat = 0; beat < 240; beat++) begin
        dma_beat(random_word() & {8{16'h0fff}}, 2'b00, beat == 239);
      end
    end
  endtask

  initial begin
    // reset, then idle inputs
    repeat (4) @(posedge clk);
    judging <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("idle: %0d result beats, %0d unknown cycles", received, unknown);

    // a short burst under random back-pressure
    traffic <= 1'b1;
    fork
      lit_subframe();
      dma_subframe();
      begin
        wait (received == RESULT_BEATS || cycle > TIMEOUT_CYCLES);
      end
    join
    traffic <= 1'b0;
    m_res_tready <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("burst: %0d of %0d result beats by cycle %0d, %0d unknown cycles", received, RESULT_BEATS, cycle, unknown);
    $display("%s", (unknown == 0 && received == RESULT_BEATS) ? "XCHECK PASS" : "XCHECK FAIL");
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 2);
    $display("XCHECK FAIL timed out");
    $finish;
  end

endmodule
