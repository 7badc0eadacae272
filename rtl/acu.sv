module acu #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [47:0]  s_lit_tdata,
  input  logic         s_lit_tuser,
  input  logic         s_lit_tlast,
  input  logic         s_lit_tvalid,
  output logic         s_lit_tready,

  input  logic [127:0] s_dma_tdata,
  input  logic [1:0]   s_dma_tuser,
  input  logic         s_dma_tlast,
  input  logic         s_dma_tvalid,
  output logic         s_dma_tready,

  output logic [63:0]  m_res_tdata,
  output logic         m_res_tuser,
  output logic         m_res_tlast,
  output logic         m_res_tvalid,
  input  logic         m_res_tready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import acu_pkg::*;

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset
  logic rst_sync;
  logic rst_front;
  logic rst_strip;
  logic rst_fetch;
  logic rst_repair;
  logic rst_out;
  logic [LANES-1:0] rst_lane;

  acu_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_sync (rst_sync)
  );

  // one register stage per region
  always_ff @(posedge clk) begin
    rst_front <= rst_sync;
    rst_strip <= rst_sync;
    rst_fetch <= rst_sync;
    rst_repair <= rst_sync;
    rst_out <= rst_sync;
    rst_lane <= {LANES{rst_sync}};
  end

  logic freeze;

  // front end and strip reader handshake
  logic        hdr_valid;
  logic [7:0]  hdr_tag;
  logic        strip_free;
  logic        strip_error;
  logic        strip_gap;
  logic        sf_start;
  logic        sf_drop_dma;
  logic [10:0] sf_height;
  logic [10:0] rows_loaded;
  logic        lit_row_done;
  logic        status_sent;

  // subframe operands
  logic [15:0] ops_ratio;
  logic [11:0] ops_noise_low;
  logic [11:0] ops_noise_high;
  logic [11:0] ops_sat_level;
  logic [10:0] ops_height;
  logic [7:0]  ops_tag;
  logic [4:0]  ops_error;

  // groups into the fetch
  logic                  grp_valid;
  logic                  grp_row_head;
  logic [LANES*12-1:0]   grp_pixels;
  logic [LANES-1:0]      grp_lane_valid;
  logic [10:0]           grp_row;
  logic [7:0]            grp_block;
  logic [1:0]            grp_phase;
  logic [SIDE_W-1:0]     grp_side;

  // row buffers
  logic [6:0]       rb_rd_en;
  logic [7:0]       rb_rd_addr;
  logic [7*128-1:0] rb_rd_data;
  logic [6:0]       rb_wr_en;
  logic [7:0]       rb_wr_addr;
  logic [127:0]     rb_wr_data;

  // vector store
  logic        vs_rd_en;
  logic [7:0]  vs_rd_addr;
  logic [31:0] vs_rd_data;
  logic        vs_wr_en;
  logic [7:0]  vs_wr_addr;
  logic [31:0] vs_wr_data;

  // taps into the lanes
  logic                tap_valid;
  logic [LANES-1:0]    tap_lane_valid;
  logic [SIDE_W-1:0]   tap_side;
  logic [1:0]          tap_fx;
  logic [1:0]          tap_fy;
  logic [LANES*12-1:0] tap_u00;
  logic [LANES*12-1:0] tap_u10;
  logic [LANES*12-1:0] tap_u01;
  logic [LANES*12-1:0] tap_u11;
  logic [LANES*12-1:0] tap_lit;

  // lane results
  logic [LANES-1:0]    res_valid;
  logic [LANES*12-1:0] res_pixel;
  logic [LANES*3-1:0]  res_flags;
  logic [SIDE_W-1:0]   res_side [LANES];

  // line buffers
  logic [1:0]       lb_rd_en;
  logic [1:0]       lb_wr_en;
  logic [2*8-1:0]   lb_addr;
  logic [2*128-1:0] lb_wr_data;
  logic [2*128-1:0] lb_rd_data;

  // repaired groups into the output
  logic                rep_valid;
  logic [LANES-1:0]    rep_lane_valid;
  logic [LANES*16-1:0] rep_words;
  logic                rep_row_end;
  logic                rep_last;

  acu_front #(.LANES(LANES)) u_front (
    .clk            (clk),
    .rst            (rst_front),
    .rst_early      (rst_sync),
    .freeze         (freeze),
    .scan_en        (scan_en),
    .s_lit_tdata    (s_lit_tdata),
    .s_lit_tuser    (s_lit_tuser),
    .s_lit_tlast    (s_lit_tlast),
    .s_lit_tvalid   (s_lit_tvalid),
    .s_lit_tready   (s_lit_tready),
    .hdr_valid      (hdr_valid),
    .hdr_tag        (hdr_tag),
    .strip_free     (strip_free),
    .strip_error    (strip_error),
    .strip_gap      (strip_gap),
    .sf_start       (sf_start),
    .sf_drop_dma    (sf_drop_dma),
    .sf_height      (sf_height),
    .rows_loaded    (rows_loaded),
    .status_sent    (status_sent),
    .ops_ratio      (ops_ratio),
    .ops_noise_low  (ops_noise_low),
    .ops_noise_high (ops_noise_high),
    .ops_sat_level  (ops_sat_level),
    .ops_height     (ops_height),
    .ops_tag        (ops_tag),
    .ops_error      (ops_error),
    .grp_valid      (grp_valid),
    .grp_row_head   (grp_row_head),
    .grp_pixels     (grp_pixels),
    .grp_lane_valid (grp_lane_valid),
    .grp_row        (grp_row),
    .grp_block      (grp_block),
    .grp_phase      (grp_phase),
    .grp_side       (grp_side)
  );

  acu_strip u_strip (
    .clk          (clk),
    .rst          (rst_strip),
    .rst_early    (rst_sync),
    .freeze       (freeze),
    .scan_en      (scan_en),
    .s_dma_tdata  (s_dma_tdata),
    .s_dma_tuser  (s_dma_tuser),
    .s_dma_tlast  (s_dma_tlast),
    .s_dma_tvalid (s_dma_tvalid),
    .s_dma_tready (s_dma_tready),
    .hdr_valid    (hdr_valid),
    .hdr_tag      (hdr_tag),
    .strip_free   (strip_free),
    .strip_error  (strip_error),
    .strip_gap    (strip_gap),
    .sf_start     (sf_start),
    .sf_drop_dma  (sf_drop_dma),
    .sf_height    (sf_height),
    .rows_loaded  (rows_loaded),
    .lit_row_done (lit_row_done),
    .rb_wr_en     (rb_wr_en),
    .rb_wr_addr   (rb_wr_addr),
    .rb_wr_data   (rb_wr_data),
    .vs_rd_en     (vs_rd_en),
    .vs_wr_en     (vs_wr_en),
    .vs_wr_addr   (vs_wr_addr),
    .vs_wr_data   (vs_wr_data)
  );

  // row buffers, one unlit row each
  acu_sram_256x128 u_rowbuf_0 (
    .clk     (clk),
    .rst     (rst_fetch),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (rb_rd_en[0]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[127:0]),
    .wr_en   (rb_wr_en[0]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  acu_sram_256x128 u_rowbuf_1 (
    .clk     (clk),
    .rst     (rst_fetch),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (rb_rd_en[1]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[255:128]),
    .wr_en   (rb_wr_en[1]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  acu_sram_256x128 u_rowbuf_2 (
    .clk     (clk),
    .rst     (rst_fetch),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (rb_rd_en[2]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[383:256]),
    .wr_en   (rb_wr_en[2]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  acu_sram_256x128 u_rowbuf_3 (
    .clk     (clk),
    .rst     (rst_fetch),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (rb_rd_en[3]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[511:384]),
    .wr_en   (rb_wr_en[3]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  acu_sram_256x128 u_rowbuf_4 (
    .clk     (clk),
    .rst     (rst_fetch),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (rb_rd_en[4]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[639:512]),
    .wr_en   (rb_wr_en[4]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  acu_sram_256x128 u_rowbuf_5 (
    .clk     (clk),
    .rst     (rst_fetch),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (rb_rd_en[5]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[767:640]),
    .wr_en   (rb_wr_en[5]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  acu_sram_256x128 u_rowbuf_6 (
    .clk     (clk),
    .rst     (rst_fetch),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (rb_rd_en[6]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data[895:768]),
    .wr_en   (rb_wr_en[6]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  acu_sram_256x32 u_vecstore (
    .clk     (clk),
    .rst     (rst_fetch),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (vs_rd_en),
    .rd_addr (vs_rd_addr),
    .rd_data (vs_rd_data),
    .wr_en   (vs_wr_en),
    .wr_addr (vs_wr_addr),
    .wr_data (vs_wr_data)
  );

  acu_fetch #(.LANES(LANES)) u_fetch (
    .clk            (clk),
    .rst            (rst_fetch),
    .freeze         (freeze),
    .scan_en        (scan_en),
    .ops_height     (ops_height),
    .grp_valid      (grp_valid),
    .grp_row_head   (grp_row_head),
    .grp_pixels     (grp_pixels),
    .grp_lane_valid (grp_lane_valid),
    .grp_row        (grp_row),
    .grp_block      (grp_block),
    .grp_phase      (grp_phase),
    .grp_side       (grp_side),
    .rb_rd_en       (rb_rd_en),
    .rb_rd_addr     (rb_rd_addr),
    .rb_rd_data     (rb_rd_data),
    .vs_rd_en       (vs_rd_en),
    .vs_rd_addr     (vs_rd_addr),
    .vs_rd_data     (vs_rd_data),
    .lit_row_done   (lit_row_done),
    .tap_valid      (tap_valid),
    .tap_lane_valid (tap_lane_valid),
    .tap_side       (tap_side),
    .tap_fx         (tap_fx),
    .tap_fy         (tap_fy),
    .tap_u00        (tap_u00),
    .tap_u10        (tap_u10),
    .tap_u01        (tap_u01),
    .tap_u11        (tap_u11),
    .tap_lit        (tap_lit)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    acu_lane u_lane (
      .clk            (clk),
      .rst            (rst_lane[i]),
      .freeze         (freeze),
      .scan_en        (scan_en),
      .ops_ratio      (ops_ratio),
      .ops_noise_low  (ops_noise_low),
      .ops_noise_high (ops_noise_high),
      .ops_sat_level  (ops_sat_level),
      .in_valid       (tap_valid & tap_lane_valid[i]),
      .in_side        (tap_side),
      .in_fx          (tap_fx),
      .in_fy          (tap_fy),
      .in_u00         (tap_u00[i*12 +: 12]),
      .in_u10         (tap_u10[i*12 +: 12]),
      .in_u01         (tap_u01[i*12 +: 12]),
      .in_u11         (tap_u11[i*12 +: 12]),
      .in_lit         (tap_lit[i*12 +: 12]),
      .out_valid      (res_valid[i]),
      .out_side       (res_side[i]),
      .out_pixel      (res_pixel[i*12 +: 12]),
      .out_flags      (res_flags[i*3 +: 3])
    );
  end

  acu_repair #(.LANES(LANES)) u_repair (
    .clk            (clk),
    .rst            (rst_repair),
    .freeze         (freeze),
    .scan_en        (scan_en),
    .in_lane_valid  (res_valid),
    .in_side        (res_side[0]),
    .in_pixel       (res_pixel),
    .in_flags       (res_flags),
    .lb_rd_en       (lb_rd_en),
    .lb_wr_en       (lb_wr_en),
    .lb_addr        (lb_addr),
    .lb_wr_data     (lb_wr_data),
    .lb_rd_data     (lb_rd_data),
    .out_valid      (rep_valid),
    .out_lane_valid (rep_lane_valid),
    .out_words      (rep_words),
    .out_row_end    (rep_row_end),
    .out_last       (rep_last)
  );

  // line buffers of cancelled rows
  acu_sram_256x128 u_linebuf_0 (
    .clk     (clk),
    .rst     (rst_repair),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (lb_rd_en[0]),
    .rd_addr (lb_addr[7:0]),
    .rd_data (lb_rd_data[127:0]),
    .wr_en   (lb_wr_en[0]),
    .wr_addr (lb_addr[7:0]),
    .wr_data (lb_wr_data[127:0])
  );

  acu_sram_256x128 u_linebuf_1 (
    .clk     (clk),
    .rst     (rst_repair),
    .freeze  (freeze),
    .scan_en (scan_en),
    .rd_en   (lb_rd_en[1]),
    .rd_addr (lb_addr[15:8]),
    .rd_data (lb_rd_data[255:128]),
    .wr_en   (lb_wr_en[1]),
    .wr_addr (lb_addr[15:8]),
    .wr_data (lb_wr_data[255:128])
  );

  acu_out #(.LANES(LANES)) u_out (
    .clk           (clk),
    .rst           (rst_out),
    .rst_early     (rst_sync),
    .freeze        (freeze),
    .scan_en       (scan_en),
    .in_valid      (rep_valid),
    .in_lane_valid (rep_lane_valid),
    .in_words      (rep_words),
    .in_row_end    (rep_row_end),
    .in_last       (rep_last),
    .ops_tag       (ops_tag),
    .ops_height    (ops_height),
    .ops_error     (ops_error),
    .status_sent   (status_sent),
    .m_res_tdata   (m_res_tdata),
    .m_res_tuser   (m_res_tuser),
    .m_res_tlast   (m_res_tlast),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready)
  );

endmodule
