// ---------------------------------------------------------------------------
// tile_weight_store.sv   Value and index macros with output registers
// ---------------------------------------------------------------------------

module tile_weight_store
  import engine_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic                                read_valid,
  input  logic                                write_valid,
  input  logic [ADDR_WIDTH-1:0]               address,
  input  logic [WR_DATA_WIDTH-1:0]            write_data,
  input  logic                                capture_valid,
  output logic [SLOTS*VALUE_WORD_WIDTH-1:0]   value_words,
  output logic [SLOTS*INDEX_WORD_WIDTH-1:0]   index_words
);

  localparam int INDEX_BASE = SLOTS * VALUE_WORD_WIDTH;

  logic access;

  assign access = read_valid | write_valid;

  // -------------------------------------------------------------------------
  // Macros and output registers per slot
  // -------------------------------------------------------------------------
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [VALUE_WORD_WIDTH-1:0] value_read;
    logic [INDEX_WORD_WIDTH-1:0] index_read;
    logic                        capture_clk;
    logic [VALUE_WORD_WIDTH-1:0] value_word_q;
    logic [INDEX_WORD_WIDTH-1:0] index_word_q;

    weight_value_ram u_value_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .access     (access),
      .write      (write_valid),
      .address    (address),
      .write_data (write_data[VALUE_WORD_WIDTH*slot +: VALUE_WORD_WIDTH]),
      .read_data  (value_read)
    );

    weight_index_ram u_index_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .access     (access),
      .write      (write_valid),
      .address    (address),
      .write_data (write_data[INDEX_BASE + INDEX_WORD_WIDTH*slot +: INDEX_WORD_WIDTH]),
      .read_data  (index_read)
    );

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_valid),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      value_word_q <= value_read;
      index_word_q <= index_read;
    end

    assign value_words[VALUE_WORD_WIDTH*slot +: VALUE_WORD_WIDTH] = value_word_q;
    assign index_words[INDEX_WORD_WIDTH*slot +: INDEX_WORD_WIDTH] = index_word_q;
  end

endmodule
