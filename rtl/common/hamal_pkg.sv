// Field widths and codes shared by the three levels.
`ifndef HAMAL_LANE_WALKERS
  `define HAMAL_LANE_WALKERS 8  // a derivative's build gives 6 or 7
`endif

package hamal_pkg;

  // SIZES
  localparam int NUM_LANES = 4;
  localparam int LANE_WALKERS = `HAMAL_LANE_WALKERS;  // 6 to 8
  localparam int NUM_STARTS = 8;
  localparam int STATE_W = 7;
  localparam int CLASS_W = 5;
  localparam int FLOW_W = 8;
  localparam int OFFSET_W = 32;
  localparam int LENGTH_W = 12;
  localparam int MAX_LENGTH = 2048;
  localparam int DESC_W = 56;
  localparam int COLUMN_W = 26;
  localparam int MAP_W = NUM_STARTS * COLUMN_W;
  localparam int RESULT_W = 50;

  // DESCRIPTOR FIELDS
  localparam int DESC_FLOW_LSB = 0;
  localparam int DESC_OFFSET_LSB = 8;
  localparam int DESC_LENGTH_LSB = 40;
  localparam int DESC_LAST_BIT = 52;
  localparam int DESC_FINAL_BIT = 53;
  localparam int DESC_MISMATCH_BIT = 54;

  // SCAN CHAINS
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int COMPOSER_SCAN_CHAINS = 30;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = NUM_LANES * LANE_SCAN_CHAINS + COMPOSER_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // RING
  localparam logic [3:0] STATION_TOP = 4'd0;
  localparam logic [3:0] STATION_LANE0 = 4'd1;
  localparam logic [3:0] STATION_COMPOSER = 4'd5;
  localparam logic [3:0] STATION_ALL_LANES = 4'd14;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] STATUS_SENT = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // RECORD KINDS
  localparam logic [1:0] MATCH_KIND_MATCH = 2'd0;
  localparam logic [1:0] MATCH_KIND_CLOSE = 2'd1;
  localparam logic [1:0] RESCAN_KIND_MISS = 2'd0;
  localparam logic [1:0] RESCAN_KIND_ABANDONED = 2'd1;
  localparam logic [1:0] RESCAN_KIND_CLOSE = 2'd2;

endpackage
