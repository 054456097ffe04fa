package lds_pkg;

  // request link
  localparam int LANES = 16;
  localparam int ADDR_BITS = 16;
  localparam int DATA_BITS = 32;
  localparam int TAG_BITS = 8;

  // storage
  localparam int BANKS = 32;
  localparam int GROUPS = 4;
  localparam int BANKS_PER_GROUP = BANKS / GROUPS;
  localparam int DWORD_BITS = 14;
  localparam int ROW_BITS = DWORD_BITS - 5;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int BANK_IN_GROUP_BITS = 3;

  // operations
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_PERMUTE_FORWARD = 2'd2;
  localparam logic [1:0] OP_PERMUTE_BACKWARD = 2'd3;

  // scan chains per level
  localparam int GROUP_SCAN_CHAINS = 8;
  localparam int LANE_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS = 88;

  // lane partition
  localparam int LANE_PAIRS = LANES * (LANES - 1) / 2;
  localparam int LANE_INDEX_BITS = 4;
  localparam int BANK_INDEX_BITS = 5;

endpackage
