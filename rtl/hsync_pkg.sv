package hsync_pkg;

  // memory variant: HSYNC64 has 512-row SRAMs and 64 carriers
`ifdef HSYNC64
  localparam int SRAM_ROWS      = 512;
  localparam int CARRIERS       = 64;
`else
  localparam int SRAM_ROWS      = 256;
  localparam int CARRIERS       = 40;
`endif
  localparam int ROW_BITS       = $clog2(SRAM_ROWS);

  // sizes
  localparam int LANES          = 2;
  localparam int SAMPLE_BITS    = 10;
  localparam int SUM_BITS       = 14;
  localparam int MAG_BITS       = 12;
  localparam int METRIC_BITS    = 14;
  localparam int AVERAGE_BITS   = 20;
  localparam int FACTOR_BITS    = 16;
  localparam int FRAME_BITS     = 20;
  localparam int COUNT_BITS     = 32;
  localparam int TURN_BEATS     = 32;
  localparam int CONFIG_BEATS   = 4;
  localparam int READBACK_BEATS = 1;
  localparam int TAPS           = 8;
  localparam int SEGMENTS       = 4;
  localparam int BANK_ENTRIES   = 24;
  localparam int ENTRY_BITS     = 3 * MAG_BITS;
  localparam int WORD_ENTRIES   = 12;
  localparam int SWAP_BITS      = WORD_ENTRIES * ENTRY_BITS;
  localparam int TAIL_BITS      = (TAPS - 1) * 2 * SAMPLE_BITS;
  localparam int DETECTOR_STATE_BITS = 2 * AVERAGE_BITS;
  localparam int LOCK_STATE_BITS     = 58;
  localparam int SRAMS          = 7;
  localparam int FIFO_DEPTH     = 8;
  localparam int WARMUP_TURNS   = 6;
  localparam int MIN_FRAME      = 64;
  localparam int REFINE_SAMPLES = 16;
  localparam int WINDOW         = 2;

  // SRAM rows: history words, then state, then configuration, a row a carrier each
  localparam int HISTORY_ROW = 0;
  localparam int STATE_ROW   = 4 * CARRIERS;
  localparam int CONFIG_ROW  = 5 * CARRIERS;

  // TUSER packet types
  localparam logic [1:0] PACKET_TURN     = 2'd0;
  localparam logic [1:0] PACKET_CONFIG   = 2'd1;
  localparam logic [1:0] PACKET_READBACK = 2'd2;
  localparam logic [1:0] PACKET_RESERVED = 2'd3;

  // report kinds
  localparam logic [1:0] REPORT_DETECTION = 2'd0;
  localparam logic [1:0] REPORT_READBACK  = 2'd1;
  localparam logic [1:0] REPORT_ERROR     = 2'd2;

  // lock states
  localparam logic [1:0] LOCK_SEARCH = 2'd0;
  localparam logic [1:0] LOCK_VERIFY = 2'd1;
  localparam logic [1:0] LOCK_LOCKED = 2'd2;

  // error causes
  localparam int ERROR_CARRIER    = 0;
  localparam int ERROR_TYPE       = 1;
  localparam int ERROR_LENGTH     = 2;
  localparam int ERROR_UNCONFIGURED = 3;
  localparam int ERROR_FRAME      = 4;

endpackage
