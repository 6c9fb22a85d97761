// Sizes and field positions shared by the Hortator-MOE units.
package hortator_pkg;

  // SIZING
  localparam int LANES = 3;               // accepted range 3 to 4
  localparam int BANKS = 8;
  localparam int GROUPS = 64;             // groups of 32 weights in a 2,048-column row
  localparam int GROUP_BITS = 128;        // 32 signed INT4 weights
  localparam int ACT_WORD_BITS = 256;     // 32 signed INT8 activations
  localparam int RING_SLOTS = 8;          // blocks held in the banks at once
  localparam int BEATS_PER_ROW = 17;      // one scale beat and 16 weight beats
  localparam int MAX_ROWS = 2048;
  localparam int ROUTER_ROWS = 16;
  localparam int RESULT_CREDITS = 4;      // blocks of results the back end can hold
  localparam int LANE_BITS = 2;
  localparam int BLOCK_BITS = 4;          // block numbers run modulo twice the ring
  localparam int ROW_COUNT_BITS = 12;
  localparam int FILL_BEAT_BITS = 512;
  localparam int SLOTS_PER_BEAT = 4;
  localparam int FILL_ENTRIES = 3;        // fill buffer depth in beats
  localparam int FILL_SLOTS = FILL_ENTRIES * SLOTS_PER_BEAT;
  localparam int SCALE_WORD_BITS = 64;
  localparam int SCALE_WORDS_PER_ROW = 8;
  localparam int ACT_WORDS = 64;
  localparam int RESPONSE_DEPTH = 8;      // commands accepted and not yet answered
  localparam int RESPONSE_BITS = 3;

  // PASS KINDS
  localparam logic [1:0] KIND_ROUTER = 2'd0;
  localparam logic [1:0] KIND_UP = 2'd1;
  localparam logic [1:0] KIND_DOWN = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // COMMAND FIELDS
  localparam int CMD_KIND_LSB = 0;
  localparam int CMD_LOAD_BIT = 2;
  localparam int CMD_TAG_LSB = 4;
  localparam int CMD_ROWS_LSB = 8;

  // RESPONSE FIELDS
  localparam int RSP_TAG_LSB = 0;
  localparam int RSP_FILL_ERROR_BIT = 3;
  localparam int RSP_ACT_ERROR_BIT = 4;
  localparam int RSP_REJECTED_BIT = 5;
  localparam int RSP_TOP_EXPERT_LSB = 6;
  localparam int RSP_SECOND_EXPERT_LSB = 10;
  localparam int RSP_TOP_GATE_LSB = 14;
  localparam int RSP_SECOND_GATE_LSB = 23;

  // APB REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_GATE_BASE = 12'h400;
  localparam logic [3:0] VERSION = 4'd1;

endpackage
