package sgf_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int WINDOW = 8;
  localparam int SLOTS = 64;

  // field widths
  localparam int ADDR_W = 53;
  localparam int MASK_W = 8;
  localparam int DATA_W = 64;
  localparam int SSN_W = 7;
  localparam int SLOT_W = 6;
  localparam int LANE_TAG_W = 6;
  localparam int BANK_W = 3;
  localparam int SET_W = 6;
  localparam int KEY_W = 44;
  localparam int LANE_W = 2;
  localparam int WAY_W = 3;
  localparam int WAIT_W = 3;

  // tag SRAM word: key, mask, ssn, then zero fill
  localparam int TAG_WORD_W = KEY_W + MASK_W + SSN_W;

  // scan chains
  localparam int BANK_CHAINS = 12;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS;

  // AHB-Lite register offsets
  localparam int AHB_ADDR_W = 12;
  localparam logic [AHB_ADDR_W-1:0] REG_CONFIG = 12'h000;
  localparam logic [AHB_ADDR_W-1:0] REG_CONTROL = 12'h004;
  localparam logic [AHB_ADDR_W-1:0] REG_STATUS = 12'h008;

  // MBIST run length bound, used by the top's drain counter
  localparam int DRAIN_CYCLES = 8;

endpackage
