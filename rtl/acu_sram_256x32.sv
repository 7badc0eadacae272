module acu_sram_256x32 (
  input  logic         clk,
  input  logic         rst,
  input  logic         freeze,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [31:0]  rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [31:0]  wr_data
);

  logic         freeze_q;
  logic         hold_clk;
  logic [31:0]  macro_data;
  logic [31:0]  hold_data;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   ((rd_en | wr_en) & ~freeze),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (macro_data)
  );

  always_ff @(posedge clk) begin
    freeze_q <= freeze;
  end

  // the macro drives X after a cycle without ce_in, so the word read before a freeze is held
  // from the second frozen cycle through the first cycle after it
  acu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (freeze & ~freeze_q),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= macro_data;
  end

  assign rd_data = freeze_q ? hold_data : macro_data;

  // assertion enable
  // rst feeds only this check, and the initial block acts in simulation only. Nothing is judged
  // before the first reset, and the check resumes in the second cycle after every reset.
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

  // one port a cycle
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(rd_en && wr_en)) else $error("read and write on one macro in one cycle");
    end
  end

endmodule
