// Shared sizes and timing constants of the k-nearest-neighbour engine.
package knn_pkg;

  // SIZING
  localparam int COLUMNS = 2;              // array columns per tile
  localparam int TILES = 4;
  localparam int QUERIES = 8;
  localparam int TILE_ROWS = 256;          // candidates held by one tile
  localparam int MAX_POINTS = 1024;
  localparam int MAX_K = 32;
  localparam int MAX_DIMS = 64;
  localparam int SLOT_BITS = $clog2(TILES * COLUMNS);

  // WIDTHS
  localparam int INDEX_WIDTH = 10;
  localparam int COUNT_WIDTH = 11;         // N up to 1,024
  localparam int K_WIDTH = 6;
  localparam int DIMS_WIDTH = 7;
  localparam int PASS_WIDTH = 8;
  localparam int ACC_WIDTH = 22;
  localparam int NORM_WIDTH = 32;
  localparam int DIST_WIDTH = 24;
  localparam int ROW_WIDTH = QUERIES * DIST_WIDTH;

  // SCHEDULE
  // Candidate reads reach a tile this many cycles ahead of the first word of their segment.
  localparam int READ_LEAD = 8;
  // Rows of a block pass are readable this many cycles after the bank read of its last word.
  localparam int READY_DELAY = 32;

endpackage
