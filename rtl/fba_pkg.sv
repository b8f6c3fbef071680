// ============================================================================
// fba_pkg.sv : shared sizes, codes and record layouts
// ============================================================================

package fba_pkg;

  // Sizes
  localparam int INSTRUMENTS    = 64;
  localparam int TICKS          = 64;
  localparam int BANKS          = 16;
  localparam int LOGS           = 4;
  localparam int UNCROSS_WIDTH  = 16;
  localparam int RING_RECORDS   = 64;
  localparam int RESULT_DEPTH   = 4;
  localparam int OUTCOME_DEPTH  = 8;
  localparam int APPEND_DEPTH   = 4;
  localparam int SWEEP_CYCLES   = 256;

  // Queue credit counters, up to 15 entries
  localparam int CREDIT_BITS    = 4;

  // Field widths
  localparam int PRICE_BITS     = 24;
  localparam int QUANTITY_BITS  = 16;
  localparam int AGGREGATE_BITS = 24;
  localparam int VOLUME_BITS    = 22;
  localparam int BATCH_BITS     = 16;
  localparam int STAMP_BITS     = 7;

  // Packet kinds
  localparam logic [3:0] OP_ORDER     = 4'h1;
  localparam logic [3:0] OP_TABLE     = 4'h2;
  localparam logic [3:0] OP_REFERENCE = 4'h3;
  localparam logic [3:0] OP_ENABLE    = 4'h4;
  localparam logic [3:0] OP_RANGE     = 4'h5;
  localparam logic [3:0] OP_TIERS     = 4'h6;
  localparam logic [3:0] OP_SEED      = 4'h7;

  // Acknowledge status
  localparam logic [3:0] ST_ACCEPTED       = 4'd0;
  localparam logic [3:0] ST_BAD_OPCODE     = 4'd1;
  localparam logic [3:0] ST_BAD_INSTRUMENT = 4'd2;
  localparam logic [3:0] ST_BAD_QUANTITY   = 4'd3;
  localparam logic [3:0] ST_UNWRITTEN      = 4'd4;
  localparam logic [3:0] ST_DISABLED       = 4'd5;
  localparam logic [3:0] ST_OFF_LADDER     = 4'd6;
  localparam logic [3:0] ST_OFF_BAND       = 4'd7;
  localparam logic [3:0] ST_RING_FULL      = 4'd8;
  localparam logic [3:0] ST_BUSY           = 4'd9;
  localparam logic [3:0] ST_BAD_CONFIG     = 4'd10;

  // Reset defaults
  localparam logic [5:0]  DEFAULT_REFERENCE = 6'd32;
  localparam logic [11:0] DEFAULT_MIN_LEN   = 12'd1024;
  localparam logic [11:0] DEFAULT_MAX_LEN   = 12'd4095;

  // Shortest accepted batch length. A run of closes at most five cycles
  // apart then holds at most 64 closes, which bounds the wait of an order.
  localparam logic [11:0] MIN_BATCH_LENGTH  = 12'd321;
  localparam logic [15:0] DEFAULT_TIER1     = 16'd100;
  localparam logic [15:0] DEFAULT_TIER2     = 16'd1000;
  localparam logic [15:0] DEFAULT_TIER3     = 16'd10000;
  localparam logic [31:0] DEFAULT_SEED      = 32'hACE12468;
  localparam logic [31:0] LFSR_TAPS         = 32'h80200003;

  // Order log record
  typedef struct packed {
    logic [31:0] handle;
    logic        side;
    logic        spare;
    logic [5:0]  tick;
    logic [15:0] quantity;
    logic [1:0]  tier;
    logic [5:0]  zero;
  } log_record_t;

  // Ladder word
  typedef struct packed {
    logic [23:0] buy_quantity;
    logic [23:0] sell_quantity;
    logic [7:0]  buy_count;
    logic [7:0]  sell_count;
  } ladder_word_t;

  // Uncross outcome, handed to the allocation engine
  typedef struct packed {
    logic [5:0]  instrument;
    logic [15:0] batch;
    logic [6:0]  head;
    logic [6:0]  tail;
    logic [5:0]  lo;
    logic [5:0]  hi;
    logic [21:0] volume;
    logic [21:0] share_sell;
    logic [21:0] share_buy;
    logic [23:0] price;
    logic [5:0]  tick;
  } outcome_t;

endpackage
