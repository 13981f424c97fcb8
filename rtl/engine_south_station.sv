// ---------------------------------------------------------------------------
// engine_south_station.sv   Cascade out, FP32 conversion, result FIFO
// ---------------------------------------------------------------------------

module engine_south_station
  import engine_pkg::*;
#(
  parameter int RESULT_DEPTH = 10
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,

  input  logic                       chain_valid,
  input  logic [CASC_DATA_WIDTH-1:0] chain_data,

  input  logic                       run_mode,
  input  logic                       run_chain_out,

  output logic [CASC_DATA_WIDTH-1:0] casc_out_data,
  output logic                       casc_out_valid,

  output logic [255:0]               res_data,
  output logic                       res_valid,
  input  logic                       res_ready,

  output logic                       result_popped,
  output logic                       group_done
);

  // -------------------------------------------------------------------------
  // Cascade-out and converter input registers
  // -------------------------------------------------------------------------
  // A beat loads one of the two. Keeping the port register apart from the
  // converters leaves it nothing to drive but the casc_out pins.
  logic                       chain_leaves;
  logic                       leave_load;
  logic                       convert_load;
  logic                       leave_clk;
  logic                       convert_clk;
  logic                       cascade_valid;
  logic                       leave_valid;
  logic [CASC_DATA_WIDTH-1:0] convert_data;

  assign chain_leaves = run_mode & run_chain_out;
  assign leave_load   = chain_valid & chain_leaves;
  assign convert_load = chain_valid & ~chain_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cascade_valid <= 1'b0;
      leave_valid   <= 1'b0;
    end else begin
      cascade_valid <= convert_load;
      leave_valid   <= leave_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      casc_out_valid <= 1'b0;
    end else begin
      casc_out_valid <= leave_load;
    end
  end

  clock_gate u_leave_gate (
    .clk       (clk),
    .enable    (leave_load),
    .scan_en   (scan_en),
    .gated_clk (leave_clk)
  );

  always_ff @(posedge leave_clk) begin
    casc_out_data <= chain_data;
  end

  clock_gate u_convert_gate (
    .clk       (clk),
    .enable    (convert_load),
    .scan_en   (scan_en),
    .gated_clk (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    convert_data <= chain_data;
  end

  // -------------------------------------------------------------------------
  // Conversion
  // -------------------------------------------------------------------------
  logic         convert_valid;
  logic         normal_valid;
  logic         converted_valid;
  logic [255:0] converted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid   <= 1'b0;
      normal_valid    <= 1'b0;
      converted_valid <= 1'b0;
    end else begin
      convert_valid   <= cascade_valid;
      normal_valid    <= convert_valid;
      converted_valid <= normal_valid;
    end
  end

  for (genvar lane = 0; lane < SUMS; lane++) begin : g_lane
    fxp_to_fp32 u_convert (
      .clk     (clk),
      .scan_en (scan_en),
      .capture (cascade_valid),
      .advance (convert_valid),
      .finish  (normal_valid),
      .value   (convert_data[FXP_WIDTH*lane +: FXP_WIDTH]),
      .result  (converted[32*lane +: 32])
    );
  end

  // -------------------------------------------------------------------------
  // Beat groups
  // -------------------------------------------------------------------------
  // A group leaves with its fourth row beat or its column beat written to
  // the result FIFO, or with its column beat sent on casc_out.
  logic [1:0] row_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_beat   <= 2'd0;
      group_done <= 1'b0;
    end else begin
      if (converted_valid & ~run_mode) begin
        row_beat <= row_beat + 2'd1;
      end
      group_done <= (converted_valid & (run_mode | (row_beat == 2'd3)))
                  | leave_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Result FIFO
  // -------------------------------------------------------------------------
  // The output register is the last entry. A beat goes straight into it
  // when the storage is empty.
  logic         output_free;
  logic         storage_empty;
  logic         storage_push;
  logic         storage_pop;
  logic         take_direct;
  logic         output_load;
  logic [255:0] storage_head;
  logic         output_clk;

  assign output_free   = ~res_valid | res_ready;
  assign storage_pop   = output_free & ~storage_empty;
  assign take_direct   = output_free & storage_empty & converted_valid;
  assign storage_push  = converted_valid & ~take_direct;
  assign output_load   = storage_pop | take_direct;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(
    .WIDTH (256),
    .DEPTH (RESULT_DEPTH - 1)
  ) u_storage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .store     (storage_push),
    .push      (storage_push),
    .push_data (converted),
    .pop       (storage_pop),
    .head_data (storage_head),
    .empty     (storage_empty),
    .full      (),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= output_load | (res_valid & ~res_ready);
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= storage_empty ? converted : storage_head;
  end

  // Pops travel back to the north station's reservation count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_popped <= 1'b0;
    end else begin
      result_popped <= res_valid & res_ready;
    end
  end

endmodule
