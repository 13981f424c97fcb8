// ---------------------------------------------------------------------------
// tile_decoder.sv   Row-mode and column-mode index decoders
// ---------------------------------------------------------------------------

module tile_decoder
  import engine_pkg::*;
(
  input  logic                              mode,
  input  logic [SLOTS*INDEX_WORD_WIDTH-1:0] index_words,
  output logic [LANES*2-1:0]                operand_selects,
  output logic [LANES*3-1:0]                value_selects
);

  localparam int COLUMN_SET = 16;

  // Lane L = 4*i + q adds into sum i in both modes, so the adder tree is
  // fixed and only the operand and value selects change with the mode.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SUM      = lane / 4;
    localparam int POSITION = lane % 4;

    // Row mode: i = 4*br + r, q = 2*bc + j
    localparam int ROW_SLOT  = 2 * (SUM / 4) + POSITION / 2;
    localparam int ROW_ENTRY = 2 * (SUM % 4) + POSITION % 2;

    // Column mode: i = 4*bc + c, q = 2*br + j
    localparam int COLUMN_SLOT  = 2 * (POSITION / 2) + SUM / 4;
    localparam int COLUMN       = SUM % 4;
    localparam int COLUMN_ENTRY = 2 * COLUMN + POSITION % 2;

    localparam int ROW_BASE    = INDEX_WORD_WIDTH * ROW_SLOT;
    localparam int COLUMN_BASE = INDEX_WORD_WIDTH * COLUMN_SLOT;

    logic [1:0] row_column;
    logic [1:0] column_row;
    logic [1:0] lower_column;
    logic       higher_entry;

    // Row mode operand: column coordinate of the value
    assign row_column = index_words[ROW_BASE + 2*ROW_ENTRY +: 2];

    // Column mode: row coordinate, then the value's place within that row
    assign column_row   = index_words[COLUMN_BASE + COLUMN_SET + 2*COLUMN_ENTRY +: 2];
    assign lower_column = index_words[COLUMN_BASE + 4*column_row +: 2];
    assign higher_entry = lower_column != 2'(COLUMN);

    assign operand_selects[2*lane +: 2] = mode ? column_row : row_column;
    assign value_selects[3*lane +: 3]   = {column_row, higher_entry};
  end

endmodule
