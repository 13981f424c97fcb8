// ---------------------------------------------------------------------------
// tile_adder_tree.sv   Two-stage reduction of 32 products to 8 sums
// ---------------------------------------------------------------------------

module tile_adder_tree
  import engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   pair_valid,
  input  logic                   sum_valid,
  input  logic [LANES*37-1:0]    products,
  output logic [SUMS*39-1:0]     sums
);

  // Four products of at most 2^36 in magnitude never overflow 39 bits, so
  // the tree needs no overflow detection.
  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    logic        pair_clk;
    logic        sum_clk;
    logic [36:0] product_0;
    logic [36:0] product_1;
    logic [36:0] product_2;
    logic [36:0] product_3;
    logic [37:0] pair_low_q;
    logic [37:0] pair_high_q;
    logic [38:0] sum_q;

    assign product_0 = products[37*(4*sum + 0) +: 37];
    assign product_1 = products[37*(4*sum + 1) +: 37];
    assign product_2 = products[37*(4*sum + 2) +: 37];
    assign product_3 = products[37*(4*sum + 3) +: 37];

    clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (pair_valid),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (sum_valid),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    // Pair sums
    always_ff @(posedge pair_clk) begin
      pair_low_q  <= {product_0[36], product_0} + {product_1[36], product_1};
      pair_high_q <= {product_2[36], product_2} + {product_3[36], product_3};
    end

    // Row or column sum
    always_ff @(posedge sum_clk) begin
      sum_q <= {pair_low_q[37], pair_low_q} + {pair_high_q[37], pair_high_q};
    end

    assign sums[39*sum +: 39] = sum_q;
  end

endmodule
