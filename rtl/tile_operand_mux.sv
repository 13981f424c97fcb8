// ---------------------------------------------------------------------------
// tile_operand_mux.sv   Operand and value muxes for the multipliers
// ---------------------------------------------------------------------------

module tile_operand_mux
  import engine_pkg::*;
(
  input  logic                              valid,
  input  logic                              mode,
  input  logic [SLOTS*VALUE_WORD_WIDTH-1:0] value_words,
  input  logic [STEP_DATA_WIDTH-1:0]        operands,
  input  logic [LANES*2-1:0]                operand_selects,
  input  logic [LANES*3-1:0]                value_selects,
  output logic [LANES*FP8_WIDTH-1:0]        lane_values,
  output logic [LANES*FP8_WIDTH-1:0]        lane_operands,
  output logic [LANES-1:0]                  lane_loads,
  output logic                              nan
);

  // -------------------------------------------------------------------------
  // Byte flags
  // -------------------------------------------------------------------------
  // Zero and NaN are detected on every stored byte and operand in parallel
  // with the decoder, and the flags are then selected like the bytes. This
  // keeps the compare off the path into the lane clock gates.
  localparam int VALUE_BYTES = SLOTS * VALUE_WORD_WIDTH / FP8_WIDTH;

  logic [VALUE_BYTES-1:0] value_kill;
  logic [VALUE_BYTES-1:0] value_nan;
  logic [OPERANDS-1:0]    operand_kill;
  logic [OPERANDS-1:0]    operand_nan;

  for (genvar index = 0; index < VALUE_BYTES; index++) begin : g_value_flag
    logic [6:0] magnitude;

    assign magnitude         = value_words[FP8_WIDTH*index +: 7];
    assign value_nan[index]  = magnitude == 7'h7f;
    assign value_kill[index] = value_nan[index] | (magnitude == 7'h00);
  end

  for (genvar index = 0; index < OPERANDS; index++) begin : g_operand_flag
    logic [6:0] magnitude;

    assign magnitude           = operands[FP8_WIDTH*index +: 7];
    assign operand_nan[index]  = magnitude == 7'h7f;
    assign operand_kill[index] = operand_nan[index] | (magnitude == 7'h00);
  end

  // -------------------------------------------------------------------------
  // Lane selects
  // -------------------------------------------------------------------------
  logic [LANES-1:0] lane_nan;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SUM      = lane / 4;
    localparam int POSITION = lane % 4;

    localparam int ROW_SLOT     = 2 * (SUM / 4) + POSITION / 2;
    localparam int ROW_ENTRY    = 2 * (SUM % 4) + POSITION % 2;
    localparam int COLUMN_SLOT  = 2 * (POSITION / 2) + SUM / 4;
    localparam int OPERAND_BASE = 4 * (POSITION / 2);

    localparam int ROW_BYTE    = 8 * ROW_SLOT + ROW_ENTRY;
    localparam int COLUMN_BYTE = 8 * COLUMN_SLOT;

    logic [2:0] value_entry;
    logic [4:0] column_index;
    logic [2:0] operand_index;
    logic       selected_value_kill;
    logic       selected_value_nan;

    // Value, x of block column bc or g of block row br as operand
    assign value_entry   = value_selects[3*lane +: 3];
    assign column_index  = 5'(COLUMN_BYTE) + {2'b00, value_entry};
    assign operand_index = 3'(OPERAND_BASE) + {1'b0, operand_selects[2*lane +: 2]};

    assign lane_values[FP8_WIDTH*lane +: FP8_WIDTH] = mode
                                                    ? value_words[FP8_WIDTH*column_index +: FP8_WIDTH]
                                                    : value_words[FP8_WIDTH*ROW_BYTE +: FP8_WIDTH];
    assign lane_operands[FP8_WIDTH*lane +: FP8_WIDTH] = operands[FP8_WIDTH*operand_index +: FP8_WIDTH];

    // Flags of the selected bytes
    assign selected_value_kill = mode ? value_kill[column_index] : value_kill[ROW_BYTE];
    assign selected_value_nan  = mode ? value_nan[column_index] : value_nan[ROW_BYTE];

    assign lane_loads[lane] = valid & ~selected_value_kill & ~operand_kill[operand_index];
    assign lane_nan[lane]   = selected_value_nan | operand_nan[operand_index];
  end

  assign nan = valid & (|lane_nan);

endmodule
