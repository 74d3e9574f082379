package pec_pkg;

  // sizing
  localparam int PES_PER_CLUSTER = 3;
  localparam int CLUSTERS = 4;

  // mesh flit
  localparam int FLIT_W = 75;
  localparam int WORD_W = 64;
  localparam int FLIT_DST_X_LSB = 64;
  localparam int FLIT_DST_Y_LSB = 66;
  localparam int FLIT_PORT_LSB = 68;
  localparam int FLIT_KIND_LSB = 71;
  localparam int FLIT_LAST_BIT = 74;

  localparam logic [2:0] PORT_GB = 3'd4;
  localparam logic [2:0] PORT_OS = 3'd5;

  localparam logic [2:0] KIND_ACT_FILL = 3'd0;
  localparam logic [2:0] KIND_WGT_FILL = 3'd1;
  localparam logic [2:0] KIND_OUTPUT = 3'd2;
  localparam logic [2:0] KIND_DESC = 3'd3;

  // link flow control
  localparam int MESH_BUFFER_DEPTH = 8;

  // list words
  localparam int ENTRIES_PER_WORD = 5;
  // wide enough for the longest lists: 256 weight words of 5 entries, each up to 16 apart
  localparam int COORD_W = 15;
  localparam int VALUE_W = 8;
  localparam int RUN_W = 4;
  localparam int WORD_COUNT_LSB = 60;
  localparam int WORD_EOL_BIT = 63;

  // decoded words: {end, count, first coordinate, deltas of entries 4 to 1, values 4 to 0}
  // A delta is one less than an entry's distance from the word's first kept entry, at most 64.
  localparam int DELTA_W = 6;
  localparam int DECODED_FIRST_LSB = ENTRIES_PER_WORD * VALUE_W + (ENTRIES_PER_WORD - 1) * DELTA_W;
  localparam int DECODED_W = DECODED_FIRST_LSB + COORD_W + 4;

  // queues between switch and PEs
  localparam int QUEUE_WORDS = 5;

  // accumulation
  localparam int PSUM_W = 24;
  localparam int RED_W = 26;
  localparam int PSUM_ENTRIES = 16;
  localparam logic signed [PSUM_W-1:0] PSUM_MAX = 24'sh7fffff;
  localparam logic signed [PSUM_W-1:0] PSUM_MIN = -24'sh7fffff;

  // pass descriptor, per PE lane: {wsel, wbase[7:0], wlen[8:0]}
  localparam int LANE_DESC_W = 18;
  localparam int PASS_DESC_W = LANE_DESC_W * PES_PER_CLUSTER + 22;

  // fabric
  localparam int FAB_W = 128;
  localparam logic [2:0] FAB_OP_GB_WRITE = 3'd0;
  localparam logic [2:0] FAB_OP_SEND = 3'd1;
  localparam logic [2:0] FAB_OP_OS_READ = 3'd2;

  // memories
  localparam int GB_WORDS = 1024;
  localparam int GB_ADDR_W = 10;
  localparam int OS_WORDS = 128;
  localparam int ACT_WORDS = 128;
  localparam int WGT_WORDS = 256;

  // scan
  localparam int SCAN_CHAINS_PART = 8;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS_TILE = 5 * SCAN_CHAINS_PART + SCAN_CHAINS_TOP;

  // reset pipeline depth at each level
  localparam int RESET_STAGES = 3;

endpackage
