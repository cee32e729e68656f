package lw_pkg;

  // lane count, 2 or 4
  localparam int LANES = 2;

  // despreader format
  localparam int CHIPS = 64;
  localparam int BEATS = 16;
  localparam int CHIPS_PER_BEAT = 4;
  localparam int BEAT_BITS = 4;
  localparam int CHIP_BITS = 8;
  localparam int USER_BITS = 7;
  localparam int FINGER_BITS = 9;
  localparam int USERS = 128;

  // datapath
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLOTS = CHIPS / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int WORDS = LANES / 2;
  localparam int CORR_BITS = 14;
  localparam int ENERGY_BITS = 16;
  localparam int SCALE_BITS = 4;
  localparam int COUNT_BITS = 5;

  // memories
  localparam int BANKS = 8;
  localparam int BANK_ADDR_BITS = 9;
  localparam int WORD_BITS = 2 * ENERGY_BITS;

  // search and records
  localparam int INDEX_BITS = 6;
  localparam int METRICS = 6;
  localparam int METRIC_BITS = 6;
  localparam int SHIFT_BITS = 4;
  localparam int RECORD_DEPTH = 4;

  // register interface
  localparam int ADDR_BITS = 12;
  localparam int DATA_BITS = 32;

  typedef struct packed {
    logic [USER_BITS-1:0]  user;
    logic [SCALE_BITS-1:0] scale;
    logic                  first;
    logic                  last;
    logic                  pass;
    logic                  malformed;
  } pass_tag_t;

endpackage
