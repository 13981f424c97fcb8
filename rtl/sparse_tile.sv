// ---------------------------------------------------------------------------
// sparse_tile.sv   Sparse FP8 tile partition
// ---------------------------------------------------------------------------

module sparse_tile
  import engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       step_valid,
  input  logic                       step_mode,
  input  logic                       step_first,
  input  logic                       step_last,
  input  logic [ADDR_WIDTH-1:0]      step_addr,
  input  logic [STEP_DATA_WIDTH-1:0] step_data,
  input  logic                       wr_valid,
  input  logic [ADDR_WIDTH-1:0]      wr_addr,
  input  logic [WR_DATA_WIDTH-1:0]   wr_data,
  input  logic                       casc_in_valid,
  input  logic                       casc_in_slot,
  input  logic [CASC_DATA_WIDTH-1:0] casc_in_data,
  output logic                       casc_out_valid,
  output logic                       casc_out_slot,
  output logic [CASC_DATA_WIDTH-1:0] casc_out_data,
  output logic                       status_overflow,
  output logic                       status_nan,
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------
  logic reset_n;
  logic read_valid;
  logic write_valid;
  logic capture_valid;
  logic decode_valid;
  logic decode_mode;
  logic product_valid;
  logic align_valid;
  logic pair_valid;
  logic sum_valid;
  logic accumulate_valid;
  logic accumulate_first;
  logic accumulate_last;
  logic accumulate_mode;

  tile_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .step_valid       (step_valid),
    .step_mode        (step_mode),
    .step_first       (step_first),
    .step_last        (step_last),
    .wr_valid         (wr_valid),
    .reset_n          (reset_n),
    .read_valid       (read_valid),
    .write_valid      (write_valid),
    .capture_valid    (capture_valid),
    .decode_valid     (decode_valid),
    .decode_mode      (decode_mode),
    .product_valid    (product_valid),
    .align_valid      (align_valid),
    .pair_valid       (pair_valid),
    .sum_valid        (sum_valid),
    .accumulate_valid (accumulate_valid),
    .accumulate_first (accumulate_first),
    .accumulate_last  (accumulate_last),
    .accumulate_mode  (accumulate_mode)
  );

  // -------------------------------------------------------------------------
  // Port data registers
  // -------------------------------------------------------------------------
  // Gated by the valid pins, so the wide data registers only load with a
  // transfer. Steps and writes never meet, so the macro address is chosen
  // ahead of its register to keep the mux off the macro setup path.
  logic                       step_port_clk;
  logic                       address_port_clk;
  logic [ADDR_WIDTH-1:0]      address_q;
  logic [STEP_DATA_WIDTH-1:0] step_data_q;
  logic [WR_DATA_WIDTH-1:0]   wr_data_q;

  clock_gate u_step_port_gate (
    .clk       (clk),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (step_port_clk)
  );

  clock_gate u_address_port_gate (
    .clk       (clk),
    .enable    (step_valid | wr_valid),
    .scan_en   (scan_en),
    .gated_clk (address_port_clk)
  );

  always_ff @(posedge step_port_clk) begin
    step_data_q <= step_data;
  end

  always_ff @(posedge address_port_clk) begin
    address_q <= wr_valid ? wr_addr : step_addr;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_write_port
    localparam int INDEX_BASE = SLOTS * VALUE_WORD_WIDTH + INDEX_WORD_WIDTH * slot;

    logic                        write_port_clk;
    logic [VALUE_WORD_WIDTH-1:0] value_word_q;
    logic [INDEX_WORD_WIDTH-1:0] index_word_q;

    clock_gate u_write_port_gate (
      .clk       (clk),
      .enable    (wr_valid),
      .scan_en   (scan_en),
      .gated_clk (write_port_clk)
    );

    always_ff @(posedge write_port_clk) begin
      value_word_q <= wr_data[VALUE_WORD_WIDTH*slot +: VALUE_WORD_WIDTH];
      index_word_q <= wr_data[INDEX_BASE +: INDEX_WORD_WIDTH];
    end

    assign wr_data_q[VALUE_WORD_WIDTH*slot +: VALUE_WORD_WIDTH] = value_word_q;
    assign wr_data_q[INDEX_BASE +: INDEX_WORD_WIDTH]            = index_word_q;
  end

  // -------------------------------------------------------------------------
  // Weight store
  // -------------------------------------------------------------------------
  logic [SLOTS*VALUE_WORD_WIDTH-1:0] value_words;
  logic [SLOTS*INDEX_WORD_WIDTH-1:0] index_words;

  tile_weight_store u_weight_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_valid    (read_valid),
    .write_valid   (write_valid),
    .address       (address_q),
    .write_data    (wr_data_q),
    .capture_valid (capture_valid),
    .value_words   (value_words),
    .index_words   (index_words)
  );

  // -------------------------------------------------------------------------
  // Operand delay to the macro output stage
  // -------------------------------------------------------------------------
  logic                       read_clk;
  logic                       capture_clk;
  logic [STEP_DATA_WIDTH-1:0] read_operands;
  logic [STEP_DATA_WIDTH-1:0] decode_operands;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge read_clk) begin
    read_operands <= step_data_q;
  end

  always_ff @(posedge capture_clk) begin
    decode_operands <= read_operands;
  end

  // -------------------------------------------------------------------------
  // Decode and operand select
  // -------------------------------------------------------------------------
  logic [LANES*2-1:0]         operand_selects;
  logic [LANES*3-1:0]         value_selects;
  logic [LANES*FP8_WIDTH-1:0] lane_values;
  logic [LANES*FP8_WIDTH-1:0] lane_operands;
  logic [LANES-1:0]           lane_loads;
  logic                       step_nan;

  tile_decoder u_decoder (
    .mode            (decode_mode),
    .index_words     (index_words),
    .operand_selects (operand_selects),
    .value_selects   (value_selects)
  );

  tile_operand_mux u_operand_mux (
    .valid           (decode_valid),
    .mode            (decode_mode),
    .value_words     (value_words),
    .operands        (decode_operands),
    .operand_selects (operand_selects),
    .value_selects   (value_selects),
    .lane_values     (lane_values),
    .lane_operands   (lane_operands),
    .lane_loads      (lane_loads),
    .nan             (step_nan)
  );

  // -------------------------------------------------------------------------
  // Multipliers
  // -------------------------------------------------------------------------
  logic [LANES*37-1:0] products;

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_multiply
    logic product_clk;
    logic align_clk;

    clock_gate u_product_gate (
      .clk       (clk),
      .enable    (product_valid),
      .scan_en   (scan_en),
      .gated_clk (product_clk)
    );

    clock_gate u_align_gate (
      .clk       (clk),
      .enable    (align_valid),
      .scan_en   (scan_en),
      .gated_clk (align_clk)
    );

    for (genvar position = 0; position < 4; position++) begin : g_lane
      localparam int LANE = 4 * sum + position;

      fp8_multiplier u_multiplier (
        .clk         (clk),
        .product_clk (product_clk),
        .align_clk   (align_clk),
        .scan_en     (scan_en),
        .load        (lane_loads[LANE]),
        .value       (lane_values[FP8_WIDTH*LANE +: FP8_WIDTH]),
        .operand     (lane_operands[FP8_WIDTH*LANE +: FP8_WIDTH]),
        .product     (products[37*LANE +: 37])
      );
    end
  end

  // -------------------------------------------------------------------------
  // Adder tree and accumulators
  // -------------------------------------------------------------------------
  logic [SUMS*39-1:0]         sums;
  logic                       pop;
  logic                       head_valid;
  logic                       head_mode;
  logic [CASC_DATA_WIDTH-1:0] head_data;
  logic                       accumulate_overflow;
  logic                       cascade_overflow;

  tile_adder_tree u_adder_tree (
    .clk        (clk),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .sum_valid  (sum_valid),
    .products   (products),
    .sums       (sums)
  );

  tile_accumulator u_accumulator (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .accumulate_valid (accumulate_valid),
    .accumulate_first (accumulate_first),
    .accumulate_last  (accumulate_last),
    .accumulate_mode  (accumulate_mode),
    .sums             (sums),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_mode        (head_mode),
    .head_data        (head_data),
    .overflow         (accumulate_overflow)
  );

  // -------------------------------------------------------------------------
  // Cascade
  // -------------------------------------------------------------------------
  tile_cascade u_cascade (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .casc_in_valid  (casc_in_valid),
    .casc_in_slot   (casc_in_slot),
    .casc_in_data   (casc_in_data),
    .head_valid     (head_valid),
    .head_mode      (head_mode),
    .head_data      (head_data),
    .pop            (pop),
    .casc_out_valid (casc_out_valid),
    .casc_out_slot  (casc_out_slot),
    .casc_out_data  (casc_out_data),
    .overflow       (cascade_overflow)
  );

  // -------------------------------------------------------------------------
  // Status events
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_overflow <= 1'b0;
      status_nan      <= 1'b0;
    end else begin
      status_overflow <= accumulate_overflow | cascade_overflow;
      status_nan      <= step_nan;
    end
  end

endmodule
