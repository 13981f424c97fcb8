// ---------------------------------------------------------------------------
// engine_pkg.sv   Sizes and latencies shared by tile and top
// ---------------------------------------------------------------------------

package engine_pkg;

  // -------------------------------------------------------------------------
  // Tile sizing
  // -------------------------------------------------------------------------
  // Only LANES = 32 (four block slots per tile) is implemented in the RTL.
  localparam int LANES            = 32;
  localparam int SLOTS            = LANES / 8;
  localparam int SUMS             = 8;
  localparam int OPERANDS         = 8;
  localparam int SCAN_CHAINS      = 4;

  // -------------------------------------------------------------------------
  // Widths
  // -------------------------------------------------------------------------
  localparam int FP8_WIDTH        = 8;
  localparam int ADDR_WIDTH       = 8;
  localparam int VALUE_WORD_WIDTH = 64;
  localparam int INDEX_WORD_WIDTH = 32;
  localparam int STEP_DATA_WIDTH  = OPERANDS * FP8_WIDTH;
  localparam int WR_DATA_WIDTH    = SLOTS * (VALUE_WORD_WIDTH + INDEX_WORD_WIDTH);
  localparam int FXP_WIDTH        = 48;
  localparam int FXP_FRACTION     = 18;
  localparam int CASC_DATA_WIDTH  = SUMS * FXP_WIDTH;

  // -------------------------------------------------------------------------
  // Drain queue and latencies
  // -------------------------------------------------------------------------
  localparam int DRAIN_DEPTH      = 3;

  // Read by the top level only
  /* verilator lint_off UNUSEDPARAM */
  // Edge 0 is the clock edge that samples step_last into the tile's port
  // register. The drain queue entry of that pass is written at edge
  // TILE_PUSH_LATENCY, and a beat on casc_in in the cycle after that edge
  // already sees it at the queue head.
  localparam int TILE_PUSH_LATENCY    = 8;

  // Edges from casc_in on the pins to casc_out on the tile's registers.
  localparam int TILE_CASCADE_LATENCY = 1;
  /* verilator lint_on UNUSEDPARAM */

endpackage
