package ftu_pkg;

  // sizing
  localparam int LANES_PER_SLICE = 2;
  localparam int SLICES = 4;
  localparam int LANES = LANES_PER_SLICE * SLICES;

  // scan chains, set from the flop count of the first synthesis
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_OWN_SCAN_CHAINS = 40;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // lane latency, slice input register to slice output register
  localparam int LANE_STAGES = 12;

  // operations
  localparam logic [1:0] OP_BUCKET = 2'd0;
  localparam logic [1:0] OP_LOG_BUCKET = 2'd1;
  // op bit 1 selects the hash, so op 3 hashes too
  localparam logic [1:0] OP_HASH = 2'd2;

  // tables
  localparam logic [1:0] TABLE_CONFIG = 2'd0;
  localparam logic [1:0] TABLE_SEPARATOR = 2'd1;
  localparam logic [1:0] TABLE_BOUNDARY = 2'd2;

  // configuration row fields
  localparam int CFG_OP_LSB = 0;
  localparam int CFG_SCALE_LSB = 16;
  localparam int CFG_CLAMP_LO_LSB = 32;
  localparam int CFG_CLAMP_HI_LSB = 64;
  localparam int CFG_SALT_LSB = 96;
  localparam int CFG_TABLE_SIZE_LSB = 160;
  localparam int CFG_MAX_LENGTH_LSB = 192;

  // hash mix constants
  localparam logic [63:0] MIX_MULTIPLIER_1 = 64'hFF51AFD7ED558CCD;
  localparam logic [63:0] MIX_MULTIPLIER_2 = 64'hC4CEB9FE1A85EC53;

endpackage
