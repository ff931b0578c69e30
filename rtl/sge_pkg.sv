package sge_pkg;

  // array
  localparam int COLS = 4;
  localparam int TILE_ROWS = 3;
  localparam int TILE_COLS = 4;
  localparam int TILES = TILE_ROWS * TILE_COLS;
  localparam int LANES = TILES * COLS;

  // operands
  localparam int ACT_N = 16;
  localparam int ACT_W = 8;
  localparam int SLICE_W = ACT_N * ACT_W;
  localparam int GROUPS = ACT_N / 4;
  localparam int ENTRIES = 2 * GROUPS;
  localparam int VAL_W = 8;
  localparam int POS_W = 2;
  localparam int PROD_W = 2 * ACT_W;
  localparam int COLSUM_W = 19;
  localparam int PSUM_W = 20;
  localparam int CSW_W = (COLS > 4) ? 11 : 10;
  localparam int CSPROD_W = CSW_W + ACT_W;
  localparam int CHECKSUM_W = CSPROD_W + 4;

  // weight memory
  localparam int SETS = 21;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDR_W = 8;
  localparam int SRAM_W = 64;
  localparam int VAL_SRAMS = COLS;
  localparam int POS_SRAMS = (COLS * ENTRIES * POS_W + SRAM_W - 1) / SRAM_W;
  localparam int CSW_SRAMS = (ACT_N * CSW_W + SRAM_W - 1) / SRAM_W;
  localparam int SRAMS = VAL_SRAMS + POS_SRAMS + CSW_SRAMS;
  localparam int SRAM_IDX_W = $clog2(SRAMS);
  localparam int FILL_PTR_W = SRAM_ADDR_W + SRAM_IDX_W;
  localparam int SET_W = 5;

  // load groups: 0 = values of columns 0 and 1 with the positions,
  // 1 = values of the other columns, 2 = checksum weights
  localparam int LOAD_GROUPS = 3;
  localparam int GROUP0_W = 2 * SRAM_W + POS_SRAMS * SRAM_W;
  localparam int GROUP1_W = (COLS - 2) * SRAM_W;
  localparam int GROUP2_W = CSW_SRAMS * SRAM_W;
  localparam int LOAD_W = (GROUP0_W > GROUP2_W) ? GROUP0_W : GROUP2_W;
  localparam int LOAD_CYCLES = TILE_COLS * LOAD_GROUPS;

  // pipeline depths in core edges, counted from the acceptance edge
  localparam int DEPTH_T0 = 2;
  localparam int DEPTH_T2 = DEPTH_T0 + 2;
  localparam int DEPTH_OUT = 8;
  localparam int LOAD_DEPTH = 3;
  localparam int LOAD_DELAY = DEPTH_T2 - LOAD_DEPTH - 1;

  // scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 8;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + 1;

  // sizes that the memory map and lanes follow
  localparam int LANE_BITS = LANES * PSUM_W;
  localparam int TILE_LANE_BITS = COLS * PSUM_W;

endpackage
