package fsa_pkg;

  // reorder slots per source: 8, 16 or 32
  localparam int WINDOW = 8;
  localparam int WINDOW_W = $clog2(WINDOW);
  localparam int SLOT_MACROS = WINDOW / 4;

  localparam int PLANES = 4;
  localparam int PLANE_W = 2;
  localparam int SOURCES = 64;
  localparam int SRC_W = 6;
  localparam int SEQ_W = 14;
  localparam int LEN_W = 14;
  localparam int TAG_W = 32;
  localparam int HASH_W = 16;
  localparam int BACKLOG_W = 12;

  // flowlet table
  localparam int FLOWLETS = 512;
  localparam int FLOWLET_W = 9;
  localparam int TIME_W = 13;
  localparam int COUNT_W = 24;

  // restart flag span after a sender reset, the largest window
  localparam int RESTART_SPAN = 32;

  // bank storage
  localparam int BEAT_W = 128;
  localparam int ROW_W = 512;
  localparam int LANES = 8;
  localparam int PAGES = 128;
  localparam int PAGE_W = 7;
  localparam int ROW_ADDR_W = 8;
  localparam int READ_FIFO_ROWS = 8;
  localparam int RELEASE_QUEUE = 16;
  localparam int DROP_QUEUE = 8;

  // merge order credits per bank
  localparam int ORDER_CREDITS = 16;
  localparam int ORDER_QUEUE = 64;

  // configuration
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_INDEX_W = 4;
  localparam int CFG_DATA_W = 32;
  localparam int BANK_EVENTS = 2;
  localparam int REORDER_EVENTS = 3;

  // descriptor kinds
  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // scan chains at the top
  localparam int SCAN_CHAINS = 7;

endpackage
