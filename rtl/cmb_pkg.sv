package cmb_pkg;

  // sizes
  localparam int EXPERTS = 8;
  localparam int EXPERT_W = 3;
  localparam int COLUMNS = 32;
  localparam int PARTS = 8;
  localparam int PART_COLUMNS = 4;
  localparam int TOKEN_W = 12;
  localparam int KEY_DEPTH = 16;
  localparam int ENTRY_W = 4;
  localparam int SLOT_W = EXPERT_W + ENTRY_W;
  localparam int ROW_W = COLUMNS * 16;
  localparam int PART_ROW_W = PART_COLUMNS * 16;

  // scan chains
  localparam int PART_SCAN_CHAINS = 3;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

  // pipeline
  localparam int PART_READ_LATENCY = 11;
  localparam int POP_TO_SUM = 13;

endpackage
