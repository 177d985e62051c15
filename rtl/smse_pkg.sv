package smse_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SESSIONS = 256;

  // scan chains, clk_dp chains first
  localparam int SCAN_DP_CHAINS = 3;
  localparam int SCAN_CORE_CHAINS = 40;
  localparam int SCAN_CHAINS = SCAN_DP_CHAINS + SCAN_CORE_CHAINS;

  // pass-through bus
  localparam int DP_WIDTH = 312;

  // records
  localparam int MAX_PAYLOAD = 992;
  localparam int HEADER_BYTES = 16;
  localparam int TAG_BYTES = 16;
  localparam logic [7:0] RECORD_TYPE = 8'h06;

  // kinds of a lane input word
  localparam logic [1:0] WORD_DATA = 2'd0;
  localparam logic [1:0] WORD_HELD = 2'd1;
  localparam logic [1:0] WORD_PATCH = 2'd2;
  localparam logic [1:0] WORD_DROP = 2'd3;

endpackage
