package mds_pkg;

  // code (block sizes stand in mds_schedule_pkg)
  localparam int unsigned ITERATIONS = 5;
  localparam int unsigned CODEWORD_BITS = 18432;
  localparam int unsigned SEGMENTS = 72;

  // widths
  localparam int unsigned LLR_WIDTH = 5;
  localparam int unsigned POST_WIDTH = 6;
  localparam int unsigned MAG_WIDTH = 5;
  localparam int unsigned WORD_WIDTH = 24;
  localparam int unsigned RECORD_WIDTH = 64;
  localparam int unsigned POSITION_WIDTH = 24;
  localparam int unsigned SEG_COUNT_WIDTH = 9;

  // read-channel stream
  localparam int unsigned WORDS_PER_CODEWORD = 4608;
  localparam logic [3:0] WORD_LLR = 4'h1;
  localparam logic [3:0] WORD_HEADER_A = 4'h2;
  localparam logic [3:0] WORD_HEADER_B = 4'h3;
  localparam logic [3:0] WORD_CFG_WRITE = 4'h8;
  localparam logic [3:0] WORD_CFG_DATA = 4'h9;
  localparam logic [3:0] WORD_CFG_READ = 4'hA;

  // link records
  localparam logic [3:0] RECORD_TRACK = 4'h1;
  localparam logic [3:0] RECORD_REGION = 4'h2;
  localparam logic [3:0] RECORD_SKIP = 4'h3;
  localparam logic [3:0] RECORD_RESPONSE = 4'h4;

  localparam logic [1:0] RESPONSE_WRITE = 2'd0;
  localparam logic [1:0] RESPONSE_READ = 2'd1;
  localparam logic [1:0] RESPONSE_COMMAND = 2'd2;
  localparam logic [1:0] RESPONSE_UNMAPPED = 2'd3;

  // registers
  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_OFFSET = 14'h0001;
  localparam logic [13:0] REG_LOW_THRESHOLD = 14'h0002;
  localparam logic [13:0] REG_RUN_THRESHOLD = 14'h0003;
  localparam logic [13:0] REG_PAD = 14'h0004;
  localparam logic [13:0] REG_SECTORS_PER_WEDGE = 14'h0005;
  localparam logic [13:0] REG_LANE_PARITY = 14'h0006;
  localparam logic [13:0] REG_END_OF_SCAN = 14'h0010;
  localparam logic [13:0] REG_BIST_START = 14'h0011;
  localparam logic [13:0] REG_BIST_STATUS = 14'h0012;
  localparam logic [13:0] REG_BIST_FAIL_LOW = 14'h0013;
  localparam logic [13:0] REG_BIST_FAIL_HIGH = 14'h0014;
  localparam logic [13:0] REG_DECODED_LOW = 14'h0020;
  localparam logic [13:0] REG_DECODED_HIGH = 14'h0021;
  localparam logic [13:0] REG_SKIPPED = 14'h0022;
  localparam logic [13:0] REG_RESPONSE_OVERFLOW = 14'h0023;
  localparam logic [13:0] REG_RUN_OVERFLOW = 14'h0024;
  localparam logic [13:0] REG_SKIPPED_CLEAR = 14'h0062;
  localparam logic [13:0] REG_RESPONSE_OVERFLOW_CLEAR = 14'h0063;
  localparam logic [13:0] REG_RUN_OVERFLOW_CLEAR = 14'h0064;
  localparam logic [13:0] REG_REVISION = 14'h0065;
  localparam logic [13:0] REG_UNSATISFIED = 14'h0030;
  localparam logic [13:0] REG_HISTOGRAM = 14'h1000;
  localparam logic [13:0] REG_HISTOGRAM_CLEAR = 14'h2000;

  localparam logic [15:0] BLOCK_ID = 16'h4D53;

  // register reset values
  localparam logic [3:0] RESET_OFFSET = 4'd1;
  localparam logic [4:0] RESET_LOW_THRESHOLD = 5'd4;
  localparam logic [8:0] RESET_RUN_THRESHOLD = 9'd16;
  localparam logic [7:0] RESET_PAD = 8'd2;
  localparam logic [6:0] RESET_SECTORS_PER_WEDGE = 7'd8;

  // memory BIST
  localparam int unsigned MACROS = 27;

endpackage
