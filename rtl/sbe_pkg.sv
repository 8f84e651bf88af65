package sbe_pkg;

  localparam int HOSTS = 8;
  localparam int HOST_W = 3;
  localparam int ADDR_W = 46;
  localparam int LINE_W = 512;
  localparam int BE_W = 64;
  localparam int TAG_W = 6;
  localparam int READ_ENTRIES = 16;
  localparam int RID_W = 4;
  localparam int BUFFER_WORDS = 64;
  localparam int MACRO_BITS = 64;
  localparam int DATA_MACROS = 8;
  localparam int REGIONS = 8;
  localparam int COUNTERS = 12;

  // entry states, as seen in the debug window
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_WAITING = 3'd1;
  localparam logic [2:0] STATE_QUEUED = 3'd2;
  localparam logic [2:0] STATE_ISSUED = 3'd3;
  localparam logic [2:0] STATE_SNOOPED = 3'd4;
  localparam logic [2:0] STATE_SENT = 3'd5;

  // counter numbers
  localparam int CNT_LINES_ACCEPTED = 0;
  localparam int CNT_LINES_RETIRED = 1;
  localparam int CNT_BISNP_SENT = 2;
  localparam int CNT_BIRSP_TAKEN = 3;
  localparam int CNT_POOL_WRITES = 4;
  localparam int CNT_PARITY_ERRORS = 5;
  localparam int CNT_READ_STALL_CYCLES = 6;
  localparam int CNT_LINE_STALL_CYCLES = 7;
  localparam int CNT_CHAINED_WRITES = 8;
  localparam int CNT_FULL_STALL_CYCLES = 9;
  localparam int CNT_READS_HELD = 10;
  localparam int CNT_AGED_CYCLES = 11;

endpackage
