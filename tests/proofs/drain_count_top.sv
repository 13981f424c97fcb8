// ---------------------------------------------------------------------------
// drain_count_top.sv   Engine from reset with free inputs, scan off
// ---------------------------------------------------------------------------

module drain_count_top (
  input  logic         clk,
  input  logic         reset_request,
  input  logic [255:0] op_data,
  input  logic         op_valid,
  input  logic [383:0] casc_in_data,
  input  logic         casc_in_valid,
  input  logic         res_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [127:0] wl_data,
  input  logic         wl_valid,
  input  logic         test_mode,
  input  logic [19:0]  scan_in
);

  // A request holds rst_n low at its edge and the next, so every reset is at
  // least two edges long. ONE_EDGE_RESETS allows single-edge ones as well.
  logic rst_n;
  logic request_q = 1'b1;

  always_ff @(posedge clk) begin
    request_q <= reset_request;
  end

`ifdef ONE_EDGE_RESETS
  assign rst_n = ~reset_request;
`else
  assign rst_n = ~(reset_request | request_q);
`endif

  /* verilator lint_off PINCONNECTEMPTY */
  sparse_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_data        (op_data),
    .op_valid       (op_valid),
    .op_ready       (),
    .casc_in_data   (casc_in_data),
    .casc_in_valid  (casc_in_valid),
    .res_data       (),
    .res_valid      (),
    .res_ready      (res_ready),
    .casc_out_data  (),
    .casc_out_valid (),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (),
    .reg_rdata      (),
    .wl_data        (wl_data),
    .wl_valid       (wl_valid),
    .wl_credit      (),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Requests at the first five edges reset the top and the tiles
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd5) begin
      edges <= edges + 3'd1;
    end
  end

  always_comb begin
    if (edges != 3'd5) begin
      assume (reset_request);
    end
  end

endmodule
