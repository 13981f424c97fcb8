// ---------------------------------------------------------------------------
// fp8_multiplier.sv   E4M3 product in exact fixed point
// ---------------------------------------------------------------------------

module fp8_multiplier
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        product_clk,
  input  logic        align_clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [7:0]  value,
  input  logic [7:0]  operand,
  output logic [36:0] product
);

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------
  // The inputs hold their last operands while the lane is idle, to save
  // power in the multiplier. active_q then forces the product to zero.
  logic       input_clk;
  logic [7:0] value_q;
  logic [7:0] operand_q;
  logic       active_q;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    value_q   <= value;
    operand_q <= operand;
  end

  always_ff @(posedge clk) begin
    active_q <= load;
  end

  // -------------------------------------------------------------------------
  // Significand product
  // -------------------------------------------------------------------------
  logic       value_normal;
  logic       operand_normal;
  logic [3:0] value_exponent;
  logic [3:0] operand_exponent;
  logic [3:0] value_significand;
  logic [3:0] operand_significand;
  logic [7:0] significand_product;
  logic [4:0] shift_sum;

  assign value_normal        = |value_q[6:3];
  assign operand_normal      = |operand_q[6:3];
  assign value_exponent      = value_normal ? value_q[6:3] : 4'd1;
  assign operand_exponent    = operand_normal ? operand_q[6:3] : 4'd1;
  assign value_significand   = {value_normal, value_q[2:0]};
  assign operand_significand = {operand_normal, operand_q[2:0]};
  assign significand_product = 8'(value_significand * operand_significand);

  // The product is p * 2^(ea + eb - 20), each significand carrying three
  // fraction bits and each exponent a bias of 7.
  localparam int PRODUCT_OFFSET = 20 - FXP_FRACTION;

  assign shift_sum = {1'b0, value_exponent} + {1'b0, operand_exponent} - 5'(PRODUCT_OFFSET);

  // The sign is applied to the 8-bit significand product here, so the
  // alignment stage is a plain shift with sign fill.
  logic [8:0] signed_significand;

  assign signed_significand = (value_q[7] ^ operand_q[7]) ? 9'(-{1'b0, significand_product})
                                                          : {1'b0, significand_product};

  logic [8:0] significand_q;
  logic [4:0] shift_q;

  // The product stage is cleared for an idle lane, because its held inputs
  // may still be unknown after reset.
  always_ff @(posedge product_clk) begin
    if (active_q) begin
      significand_q <= signed_significand;
      shift_q       <= shift_sum;
    end else begin
      significand_q <= 9'h000;
      shift_q       <= 5'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Alignment
  // -------------------------------------------------------------------------
  // The largest product is below 2^36, so 37 bits carry the signed value
  // exactly. The adder tree sign-extends it.
  logic [36:0] extended;

  assign extended = {{28{significand_q[8]}}, significand_q};

  always_ff @(posedge align_clk) begin
    product <= extended << shift_q;
  end

endmodule
