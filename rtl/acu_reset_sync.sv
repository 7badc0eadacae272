module acu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync
);

  logic stage1;
  logic stage2;

  // both edges of rst_n are synchronized, so that the handshake outputs change only at a clock edge
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst_sync = stage2;

endmodule
