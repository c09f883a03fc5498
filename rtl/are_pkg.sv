// =============================================================================
// are_pkg.sv -- ARE tile sizes, field widths and codes
// =============================================================================

package are_pkg;

  // Sizing
  localparam int TRACKER_CONTEXTS   = 40;
  localparam int CONTEXT_BITS       = 7;
  localparam int WORD_BITS          = 9;
  localparam int DATA_BITS          = 128;
  localparam int TAG_BITS           = 16;
  localparam int FLIT_BITS          = DATA_BITS + TAG_BITS;
  localparam int ELEMENTS           = 4;

  // Flow control
  localparam int P1_CREDITS         = 4;
  localparam int P2_CREDITS         = 2;
  localparam int TXQ_P1_DEPTH       = 15;
  localparam int TXQ_P2_DEPTH       = 2;
  localparam int TURN_QUEUE_DEPTH   = 8;
  localparam int RESULT_QUEUE_DEPTH = 2;

  // Chunk geometry
  localparam int SLICES             = 32;
  localparam int SLICE_WORDS        = 16;
  localparam int CHUNK_WORDS        = SLICES * SLICE_WORDS;
  localparam int CHUNK_BEATS        = CHUNK_WORDS / 2;
  localparam int STAGING_READS      = CHUNK_WORDS;
  localparam int OPERAND_READS      = 32;
  localparam int TURN_WRITES        = SLICE_WORDS;
  localparam int STAGING_SLOTS      = 48;

  // Scan
  localparam int SCAN_CHAINS_PORT   = 8;
  localparam int SCAN_CHAINS_TILE   = 40;

  // Partition index
  localparam logic [1:0] PORT_N = 2'd0;
  localparam logic [1:0] PORT_E = 2'd1;
  localparam logic [1:0] PORT_S = 2'd2;
  localparam logic [1:0] PORT_W = 2'd3;

  // Context of a flit discarded on its way through the partitions, never
  // below TRACKER_CONTEXTS
  localparam logic [CONTEXT_BITS-1:0] CONTEXT_DISCARD = '1;

  // Stream operations
  localparam logic [1:0] OP_TX     = 2'd0;
  localparam logic [1:0] OP_TURN   = 2'd1;
  localparam logic [1:0] OP_RESULT = 2'd2;

  // Tracker events
  localparam logic [1:0] EVENT_READ_STAGING = 2'd0;
  localparam logic [1:0] EVENT_READ_OPERAND = 2'd1;
  localparam logic [1:0] EVENT_PASS         = 2'd2;

  // Context states
  localparam logic [2:0] STATE_FREE     = 3'd0;
  localparam logic [2:0] STATE_OPEN     = 3'd1;
  localparam logic [2:0] STATE_STAGED   = 3'd2;
  localparam logic [2:0] STATE_STARTED  = 3'd3;
  localparam logic [2:0] STATE_RELEASED = 3'd4;
  localparam logic [2:0] STATE_COMPLETE = 3'd5;

  // Commands
  localparam logic [1:0] COMMAND_OPEN  = 2'd0;
  localparam logic [1:0] COMMAND_START = 2'd1;
  localparam logic [1:0] COMMAND_ABORT = 2'd2;

endpackage
