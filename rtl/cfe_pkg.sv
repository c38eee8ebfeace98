// Alyara-CFE shared definitions
package cfe_pkg;

  // Stream table entries per port
  localparam int STREAM_ENTRIES = 16;
  localparam int STREAM_INDEX_BITS = 4;

  // Ports and global streams
  localparam int PORTS = 4;
  localparam int STREAMS = PORTS * 16;
  localparam int STREAM_BITS = 6;

  // Cell pool
  localparam int CELL_BITS = 128;
  localparam int BANKS = 4;
  localparam int PAGES = 64;
  localparam int PAGE_BITS = 6;
  localparam int CELLS_PER_PAGE = 16;

  // Releases on their way from the reorder unit into the release queues
  localparam int RELEASE_SLOTS = 8;

  // Cell close status
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_FRAME_ERROR = 2'd1;
  localparam logic [1:0] STATUS_LENGTH_ERROR = 2'd2;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd3;

endpackage
