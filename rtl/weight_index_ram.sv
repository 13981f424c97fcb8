// ---------------------------------------------------------------------------
// weight_index_ram.sv   Index word memory, 256 x 32
// ---------------------------------------------------------------------------

module weight_index_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Chip enable held low in test mode to keep the macro out of scan capture
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (access & ~test_mode),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
