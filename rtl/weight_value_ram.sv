// ---------------------------------------------------------------------------
// weight_value_ram.sv   Value word memory, 256 x 64
// ---------------------------------------------------------------------------

module weight_value_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Chip enable held low in test mode to keep the macro out of scan capture
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (access & ~test_mode),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
