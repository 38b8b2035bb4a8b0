package psb_pkg;

  // Sizing
  localparam int BANK_PAIRS = 12;
  localparam int SLOTS = 2 * BANK_PAIRS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int GROUPS = BANK_PAIRS / 2;

  // Channels and partitions
  localparam int CHANNELS = 8;
  localparam int PARTITIONS = 4;

  // Data shapes
  localparam int BEAT_BITS = 256;
  localparam int BEATS_PER_UNIT = 128;
  localparam int WORDS_PER_BEAT = 8;
  localparam int UNITS_PER_PLANE = 4;
  localparam int MAX_UNITS = 2 * UNITS_PER_PLANE;
  localparam int TAG_BITS = 16;
  localparam int ROW_BITS = 24;
  localparam int DIE_BITS = 4;
  localparam int RETRY_BITS = 4;
  localparam int DONE_RECORD_BITS = 58;

  // Scan
  localparam int PART_CHAINS = 12;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_CHAINS = TOP_CHAINS + PARTITIONS * PART_CHAINS;

  // Command opcodes
  localparam logic [7:0] OPCODE_PROGRAM = 8'h80;
  localparam logic [7:0] OPCODE_CONFIRM_MORE = 8'h11;
  localparam logic [7:0] OPCODE_CONFIRM_LAST = 8'h10;

endpackage
