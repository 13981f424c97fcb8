// ---------------------------------------------------------------------------
// multiplier_pair.sv   Two lanes, one loading extra zero values
// ---------------------------------------------------------------------------

module multiplier_pair (
  input  logic       clk,
  input  logic       product_valid,
  input  logic       align_valid,
  input  logic       scan_en,
  input  logic       load,
  input  logic       extra,
  input  logic [7:0] value,
  input  logic [7:0] operand
);

  logic        product_clk;
  logic        align_clk;
  logic [36:0] product;
  logic [36:0] product_copy;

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

  fp8_multiplier u_reference (
    .clk         (clk),
    .product_clk (product_clk),
    .align_clk   (align_clk),
    .scan_en     (scan_en),
    .load        (load),
    .value       (value),
    .operand     (operand),
    .product     (product)
  );

  fp8_multiplier u_copy (
    .clk         (clk),
    .product_clk (product_clk),
    .align_clk   (align_clk),
    .scan_en     (scan_en),
    .load        (load | extra),
    .value       (value),
    .operand     (operand),
    .product     (product_copy)
  );

  // An extra load carries a zero value, as the lane check shows
  always_comb begin
    assume (!extra || value[6:0] == 7'h00);
    assert (product_copy == product);
  end

endmodule
