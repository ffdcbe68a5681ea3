package dpi_pkg;

  // Engine count and lanes
  localparam int NUM_ENGINES = 8;
  localparam int ROW_ENGINES = NUM_ENGINES / 2;
  localparam int LANES = ROW_ENGINES - 1;
  localparam int SLOT_BITS = 3;

  // Scan chains
  localparam int ENGINE_CORE_CHAINS = 5;
  localparam int ENGINE_CHAINS = ENGINE_CORE_CHAINS + 1;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + 1;
  localparam int CLUSTER_CHAINS = NUM_ENGINES * ENGINE_CHAINS + TOP_CHAINS;

  // Buffers and window
  localparam int LINK_DEPTH = 8;
  localparam int SLOT_DEPTH = 4;
  localparam int WINDOW_ENTRIES = 8192;
  localparam int MAX_DISTANCE = 8192;

  // Dispatch link beat: sop, eop, bytes, data
  localparam int LINK_BITS = 1 + 1 + 3 + 64;

  // Result record kinds
  localparam logic [3:0] REC_MATCH = 4'h1;
  localparam logic [3:0] REC_END = 4'h2;
  localparam logic [3:0] REC_PUNT = 4'h3;
  localparam logic [3:0] REC_ERROR = 4'h4;

  // Error codes
  localparam logic [7:0] ERR_GZIP_HEADER = 8'h01;
  localparam logic [7:0] ERR_BLOCK_TYPE = 8'h02;
  localparam logic [7:0] ERR_STORED_LEN = 8'h03;
  localparam logic [7:0] ERR_CODE_LENGTHS = 8'h04;
  localparam logic [7:0] ERR_SYMBOL = 8'h05;
  localparam logic [7:0] ERR_DISTANCE = 8'h06;
  localparam logic [7:0] ERR_TRUNCATED = 8'h07;
  localparam logic [7:0] ERR_TRAILING = 8'h08;
  localparam logic [7:0] ERR_ISIZE = 8'h09;
  localparam logic [7:0] ERR_CUT = 8'h0a;
  localparam logic [7:0] ERR_PARITY = 8'h0b;

  // Decoder commands
  localparam logic [2:0] CMD_START = 3'd0;
  localparam logic [2:0] CMD_LIT = 3'd1;
  localparam logic [2:0] CMD_COPY = 3'd2;
  localparam logic [2:0] CMD_END = 3'd3;
  localparam logic [2:0] CMD_ERROR = 3'd4;

  // Ring opcodes
  localparam logic [3:0] RING_WRITE = 4'h1;
  localparam logic [3:0] RING_READ = 4'h2;
  localparam logic [3:0] RING_PAUSE = 4'h3;
  localparam logic [3:0] RING_RESUME = 4'h4;
  localparam logic [5:0] RING_BROADCAST = 6'h3f;

  // Ring write targets
  localparam logic [1:0] TABLE_TRANS_LOW = 2'd0;
  localparam logic [1:0] TABLE_TRANS_HIGH = 2'd1;
  localparam logic [1:0] TABLE_CLASS = 2'd2;
  localparam logic [1:0] TABLE_CONTROL = 2'd3;

endpackage
