// ---------------------------------------------------------------------------
// tile_control.sv   Reset, port valids and step pipeline valids
// ---------------------------------------------------------------------------

module tile_control (
  input  logic clk,
  input  logic rst_n,
  input  logic step_valid,
  input  logic step_mode,
  input  logic step_first,
  input  logic step_last,
  input  logic wr_valid,
  output logic reset_n,
  output logic read_valid,
  output logic write_valid,
  output logic capture_valid,
  output logic decode_valid,
  output logic decode_mode,
  output logic product_valid,
  output logic align_valid,
  output logic pair_valid,
  output logic sum_valid,
  output logic accumulate_valid,
  output logic accumulate_first,
  output logic accumulate_last,
  output logic accumulate_mode
);

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------
  logic port_mode;
  logic port_first;
  logic port_last;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= step_valid;
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_mode  <= step_mode;
    port_first <= step_first;
    port_last  <= step_last;
  end

  // -------------------------------------------------------------------------
  // Stage valids
  // -------------------------------------------------------------------------
  // Stage 1 is the macro read, stage 2 the macro output registers, stage 3
  // the multiplier inputs, then product, aligned product, pair sums and
  // row or column sums. Stage 7 feeds the accumulators.
  logic [7:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], read_valid};
    end
  end

  assign capture_valid    = stage_valid[1];
  assign decode_valid     = stage_valid[2];
  assign product_valid    = stage_valid[3];
  assign align_valid      = stage_valid[4];
  assign pair_valid       = stage_valid[5];
  assign sum_valid        = stage_valid[6];
  assign accumulate_valid = stage_valid[7];

  // -------------------------------------------------------------------------
  // Step attributes
  // -------------------------------------------------------------------------
  // Mode, first and last are qualified by the stage valids, so they
  // carry no reset.
  logic [7:1] stage_mode;
  logic [7:1] stage_first;
  logic [7:1] stage_last;

  always_ff @(posedge clk) begin
    stage_mode  <= {stage_mode[6:1], port_mode};
    stage_first <= {stage_first[6:1], port_first};
    stage_last  <= {stage_last[6:1], port_last};
  end

  assign decode_mode      = stage_mode[2];
  assign accumulate_mode  = stage_mode[7];
  assign accumulate_first = stage_first[7];
  assign accumulate_last  = stage_last[7];

endmodule
