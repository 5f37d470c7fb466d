package pse_pkg;

  // array size
  localparam int TILES = 4;
  localparam int LANES_PER_TILE = 4;
  localparam int LANES = TILES * LANES_PER_TILE;
  localparam int SLOTS = 2 * LANES;

  // field widths
  localparam int LANE_BITS = 4;
  localparam int SLOT_BITS = 5;
  localparam int FLOW_BITS = 10;
  localparam int STATE_BITS = 6;
  localparam int CLASS_BITS = 5;
  localparam int SEQ_BITS = 32;
  localparam int TIME_BITS = 8;

  // payload ring
  localparam int RING_WORDS = 64;
  localparam int WORD_BITS = $clog2(RING_WORDS);
  localparam int MAX_SEGMENT_BYTES = 2048;

  // queues and credits
  localparam int EVENT_QUEUE_DEPTH = 8;
  localparam int FETCH_QUEUE_DEPTH = 4;
  localparam int PENDING_ENTRIES = 64;
  localparam int MIN_FREE_RESET = 48;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int COND_SCAN_CHAINS = 6;
  localparam int TOP_OWN_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = TOP_OWN_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS + COND_SCAN_CHAINS;

  // bus widths
  localparam int SEG_BUS_BITS = 176;
  localparam int EVENT_BITS = 64;
  localparam int VERDICT_BITS = 64;
  localparam int TBL_BUS_BITS = 80;

  // segment bus fields
  localparam int SEG_DAT_VALID = 128;
  localparam int SEG_DAT_LANE = 129;
  localparam int SEG_DAT_SOP = 133;
  localparam int SEG_DAT_EOP = 134;
  localparam int SEG_DAT_BYTES = 135;
  localparam int SEG_HDR_CHUNK = 140;
  localparam int SEG_START_VALID = 163;
  localparam int SEG_START_SLOT = 164;
  localparam int SEG_START_STATE = 169;
  localparam int SEG_START_WAIT = 175;

  // event fields
  localparam int EVT_SEQ = 0;
  localparam int EVT_TIME = 32;
  localparam int EVT_FLOW = 40;
  localparam int EVT_STATE = 50;
  localparam int EVT_DIR = 56;
  localparam int EVT_WAIT = 57;
  localparam int EVT_KIND = 58;
  localparam int EVT_LANE = 59;
  localparam int EVT_CTX = 63;

  // verdict fields
  localparam int VRD_SEQ = 0;
  localparam int VRD_TIME = 32;
  localparam int VRD_FLOW = 40;
  localparam int VRD_SIG = 50;
  localparam int VRD_REQ_SIG = 56;
  localparam int VRD_PENDING = 61;

  // table bus fields
  localparam int TBL_WDATA = 0;
  localparam int TBL_ADDR = 64;
  localparam int TBL_LANE = 72;
  localparam int TBL_ALL = 76;
  localparam int TBL_TARGET = 77;
  localparam int TBL_READ = 78;
  localparam int TBL_VALID = 79;

  // flow row fields
  localparam int ROW_REQ_STATE = 0;
  localparam int ROW_REQ_SEQ = 6;
  localparam int ROW_REQ_BUSY = 38;
  localparam int ROW_REQ_VALID = 39;
  localparam int ROW_RSP_STATE = 40;
  localparam int ROW_RSP_SEQ = 46;
  localparam int ROW_RSP_BUSY = 78;
  localparam int ROW_RSP_VALID = 79;
  localparam int ROW_RESTARTED = 80;
  localparam int ROW_MATCH = 81;
  localparam int ROW_CLEAR_ON_SAVE = 113;
  localparam int MATCH_BITS = 32;

  // signature entry fields
  localparam int SIG_ENABLE = 0;
  localparam int SIG_RESPONSE = 1;
  localparam int SIG_NEEDS_REQUEST = 2;
  localparam int SIG_ID = 4;
  localparam int SIG_REQ_SIG = 16;

  localparam logic DIR_REQUEST = 1'b0;
  localparam logic DIR_RESPONSE = 1'b1;

endpackage
