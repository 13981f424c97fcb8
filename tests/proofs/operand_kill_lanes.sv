// ---------------------------------------------------------------------------
// operand_kill_lanes.sv   Operand mux against a copy that loads zero values
// ---------------------------------------------------------------------------

module operand_kill_lanes
  import engine_pkg::*;
(
  input  logic                              valid,
  input  logic                              mode,
  input  logic [SLOTS*VALUE_WORD_WIDTH-1:0] value_words,
  input  logic [STEP_DATA_WIDTH-1:0]        operands,
  input  logic [LANES*2-1:0]                operand_selects,
  input  logic [LANES*3-1:0]                value_selects,
  input  logic [SLOTS*VALUE_WORD_WIDTH/FP8_WIDTH-1:0] stuck
);

  logic [LANES*FP8_WIDTH-1:0] values;
  logic [LANES*FP8_WIDTH-1:0] values_copy;
  logic [LANES*FP8_WIDTH-1:0] lane_operands;
  logic [LANES*FP8_WIDTH-1:0] lane_operands_copy;
  logic [LANES-1:0]           loads;
  logic [LANES-1:0]           loads_copy;
  logic                       nan;
  logic                       nan_copy;

  tile_operand_mux u_reference (
    .valid           (valid),
    .mode            (mode),
    .value_words     (value_words),
    .operands        (operands),
    .operand_selects (operand_selects),
    .value_selects   (value_selects),
    .lane_values     (values),
    .lane_operands   (lane_operands),
    .lane_loads      (loads),
    .nan             (nan)
  );

  // stuck[i] drops the zero compare of value byte i, in any set of bytes
  tile_operand_mux_stuck u_copy (
    .valid           (valid),
    .mode            (mode),
    .value_words     (value_words),
    .operands        (operands),
    .operand_selects (operand_selects),
    .value_selects   (value_selects),
    .lane_values     (values_copy),
    .lane_operands   (lane_operands_copy),
    .lane_loads      (loads_copy),
    .nan             (nan_copy),
    .stuck           (stuck)
  );

  // Only the loads differ, and only on lanes whose value is zero
  always_comb begin
    assert (values_copy == values);
    assert (lane_operands_copy == lane_operands);
    assert (nan_copy == nan);
    for (int lane = 0; lane < LANES; lane++) begin
      assert (!loads[lane] || loads_copy[lane]);
      assert (loads[lane] || !loads_copy[lane] || values[FP8_WIDTH*lane +: 7] == 7'h00);
    end
  end

endmodule
