// ---------------------------------------------------------------------------
// fxp_to_fp32.sv   48-bit fixed point to FP32, three stages
// ---------------------------------------------------------------------------

module fxp_to_fp32
  import engine_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 capture,
  input  logic                 advance,
  input  logic                 finish,
  input  logic [FXP_WIDTH-1:0] value,
  output logic [31:0]          result
);

  // Exponent of a value whose leading one sits at bit 47
  localparam logic [7:0] TOP_EXPONENT = 8'(127 + FXP_WIDTH - 1 - FXP_FRACTION);

  // -------------------------------------------------------------------------
  // Stage 1: magnitude and leading zeros
  // -------------------------------------------------------------------------
  // Leading zeros are counted on the one's complement, in parallel with the
  // increment that completes the magnitude. They can be one too many, only
  // where the magnitude is an exact power of two. Stage 2 shifts into a spare
  // top bit to catch that case.
  logic                 negative;
  logic [FXP_WIDTH-1:0] inverted;
  logic [FXP_WIDTH-1:0] magnitude;
  logic [5:0]           leading_zeros;

  assign negative  = value[FXP_WIDTH-1];
  assign inverted  = value ^ {FXP_WIDTH{negative}};
  assign magnitude = inverted + FXP_WIDTH'(negative);

  // Negation keeps the trailing zeros, so they come from the input. Stage 2
  // finds the sticky bit from both counts instead of from the shifted value.
  logic [FXP_WIDTH-1:0] reversed;
  logic [5:0]           trailing_zeros;

  leading_zero_count u_leading (
    .value (inverted),
    .count (leading_zeros)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < FXP_WIDTH; bit_index++) begin
      reversed[bit_index] = value[FXP_WIDTH-1-bit_index];
    end
  end

  leading_zero_count u_trailing (
    .value (reversed),
    .count (trailing_zeros)
  );

  logic                 capture_clk;
  logic                 sign_q;
  logic                 zero_q;
  logic [FXP_WIDTH-1:0] magnitude_q;
  logic [5:0]           leading_zeros_q;
  logic [5:0]           trailing_zeros_q;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sign_q          <= negative;
    zero_q          <= value == '0;
    magnitude_q     <= magnitude;
    leading_zeros_q  <= leading_zeros;
    trailing_zeros_q <= trailing_zeros;
  end

  // -------------------------------------------------------------------------
  // Stage 2: normalize
  // -------------------------------------------------------------------------
  // Bit 47 of the normalized value is the leading one, and the bits below the
  // guard bit are covered by the sticky count, so neither is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FXP_WIDTH:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               carried;
  logic               advance_clk;
  logic               sign_n;
  logic               zero_n;
  logic [5:0]         leading_zeros_n;
  logic               carried_n;
  logic [23:0]        kept_n;
  logic               sticky_n;

  assign normalized = {1'b0, magnitude_q} << leading_zeros_q;
  assign carried    = normalized[FXP_WIDTH];

  clock_gate u_advance_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (advance_clk)
  );

  // A carried magnitude is an exact power of two, so its fraction is zero
  always_ff @(posedge advance_clk) begin
    sign_n          <= sign_q;
    zero_n          <= zero_q;
    leading_zeros_n <= leading_zeros_q;
    carried_n       <= carried;
    kept_n          <= normalized[FXP_WIDTH-2 -: 24];
    sticky_n        <= 7'(leading_zeros_q) + 7'(trailing_zeros_q) < 7'(FXP_WIDTH - 25);
  end

  // -------------------------------------------------------------------------
  // Stage 3: round to nearest even
  // -------------------------------------------------------------------------
  logic [22:0] fraction;
  logic        guard;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;
  logic        finish_clk;

  assign fraction = kept_n[23:1];
  assign guard    = kept_n[0];
  assign round_up = guard & (sticky_n | fraction[0]);
  assign rounded  = {1'b0, fraction} + 24'(round_up);
  assign exponent = TOP_EXPONENT - 8'(leading_zeros_n) + 8'(rounded[23]) + 8'(carried_n);

  clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (finish_clk)
  );

  // Zero converts to +0
  always_ff @(posedge finish_clk) begin
    result <= zero_n ? 32'd0 : {sign_n, exponent, rounded[22:0]};
  end

endmodule
