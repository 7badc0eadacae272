package acu_pkg;

  // frame geometry
  localparam int COLUMNS = 1920;
  localparam int LIT_BEATS = 480;
  localparam int DMA_BEATS = 240;
  localparam int VECTOR_BEATS = 30;
  localparam int BLOCKS = 240;
  localparam int MAX_HEIGHT = 1200;

  // empty cycles between a row head and the row's first group
  localparam int ROW_GAP = 4;

  // sideband that travels with a pixel group
  localparam int SIDE_W = 3;
  localparam int SIDE_FIRST = 0;
  localparam int SIDE_ROW_END = 1;
  localparam int SIDE_LAST_ROW = 2;

endpackage
