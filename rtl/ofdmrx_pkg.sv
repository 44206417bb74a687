package ofdmrx_pkg;

  // Sizing
  localparam int NUM_TAPS = 2;
  localparam int COEF_ROWS = 12 * NUM_TAPS + 11;
  localparam int COEF_ROW_BITS = $clog2(COEF_ROWS);
  localparam int DELAY_DEPTH = 12 * NUM_TAPS + 8;
  localparam int HISTORY_DEPTH = 2 ** $clog2(2 * NUM_TAPS + 4);

  // Symbol
  localparam int SUBCARRIERS = 800;
  localparam int CONT_PILOTS = 16;
  localparam int GROUPS = 50;

  // Pin-to-pin timing, in core cycles
  localparam int READ_LEAD = 8;
  localparam int MAP_LEAD = 8;
  localparam int MIN_BURST_GAP = 800;

  // Map table
  localparam int PENDING_MAPS = 4;
  localparam int MAP_WINDOW = 16;

  // Register offsets, in bytes
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PILOT = 12'h004;
  localparam logic [11:0] REG_CP_POS = 12'h010;
  localparam logic [11:0] REG_EST = 12'h030;
  localparam logic [11:0] REG_MRC = 12'h034;
  localparam logic [11:0] REG_LOOP = 12'h038;
  localparam logic [11:0] REG_DELAY = 12'h03C;
  localparam logic [11:0] REG_THRESH = 12'h040;
  localparam logic [11:0] REG_LLR = 12'h044;
  localparam logic [11:0] REG_SYMNUM = 12'h048;
  localparam logic [11:0] REG_STATUS = 12'h04C;
  localparam logic [11:0] REG_IRQ_EN = 12'h050;
  localparam logic [11:0] REG_SATCOUNT = 12'h054;
  localparam logic [11:0] REG_DROPS = 12'h058;
  localparam logic [11:0] REG_PHASE = 12'h05C;
  localparam logic [11:0] REG_STATE = 12'h060;
  localparam logic [11:0] REG_COEF = 12'h400;

  localparam logic [31:0] BLOCK_ID = 32'h4F46_4452;

  // Status flag bits
  localparam int ST_SHORT = 0;
  localparam int ST_LONG = 1;
  localparam int ST_UNFRAMED = 2;
  localparam int ST_MAP_LATE = 3;
  localparam int ST_MAP_EARLY = 4;
  localparam int ST_MAP_MALFORMED = 5;
  localparam int ST_MAP_FULL = 6;
  localparam int ST_MAP_ORDER = 7;
  localparam int ST_BURST_DROP = 8;
  localparam int ST_START_FULL = 9;
  localparam int ST_OVERRUN = 10;
  localparam int ST_SATURATION = 11;
  localparam int STATUS_BITS = 12;

endpackage
