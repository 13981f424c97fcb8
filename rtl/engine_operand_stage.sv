// ---------------------------------------------------------------------------
// engine_operand_stage.sv   Step registers, row broadcast, column split
// ---------------------------------------------------------------------------

module engine_operand_stage #(
  parameter int TILES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                issue,
  input  logic                issue_mode,
  input  logic                issue_first,
  input  logic                issue_last,
  input  logic [7:0]          issue_addr,
  input  logic [1:0]          issue_quarter,
  input  logic [255:0]        operand_data,

  output logic [TILES-1:0]    step_valid,
  output logic [TILES-1:0]    step_mode,
  output logic [TILES-1:0]    step_first,
  output logic [TILES-1:0]    step_last,
  output logic [8*TILES-1:0]  step_addr,
  output logic [64*TILES-1:0] step_data
);

  // -------------------------------------------------------------------------
  // Row slice
  // -------------------------------------------------------------------------
  logic [63:0] row_slice;

  assign row_slice = operand_data[64*issue_quarter +: 64];

  // -------------------------------------------------------------------------
  // Per-tile step registers
  // -------------------------------------------------------------------------
  // One copy per tile, so that each set can sit next to its own tile.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic        step_clk;
    logic        mode_q;
    logic        first_q;
    logic        last_q;
    logic [7:0]  addr_q;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_valid[tile] <= 1'b0;
      end else begin
        step_valid[tile] <= issue;
      end
    end

    clock_gate u_step_gate (
      .clk       (clk),
      .enable    (issue),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
      mode_q  <= issue_mode;
      first_q <= issue_first;
      last_q  <= issue_last;
      addr_q  <= issue_addr;
      data_q  <= issue_mode ? operand_data[64*tile +: 64] : row_slice;
    end

    assign step_mode[tile]          = mode_q;
    assign step_first[tile]         = first_q;
    assign step_last[tile]          = last_q;
    assign step_addr[8*tile +: 8]   = addr_q;
    assign step_data[64*tile +: 64] = data_q;
  end

endmodule
