// ---------------------------------------------------------------------------
// tile_cascade.sv   Cascade column add, row slot fill, pass-through
// ---------------------------------------------------------------------------

module tile_cascade
  import engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       casc_in_valid,
  input  logic                       casc_in_slot,
  input  logic [CASC_DATA_WIDTH-1:0] casc_in_data,
  input  logic                       head_valid,
  input  logic                       head_mode,
  input  logic [CASC_DATA_WIDTH-1:0] head_data,
  output logic                       pop,
  output logic                       casc_out_valid,
  output logic                       casc_out_slot,
  output logic [CASC_DATA_WIDTH-1:0] casc_out_data,
  output logic                       overflow
);

  // -------------------------------------------------------------------------
  // Beat classification
  // -------------------------------------------------------------------------
  // column_beat comes from registers only. fill_beat depends on the
  // casc_in_slot pin, which arrives late in the cycle.
  logic [1:0] beat_count;
  logic       filled;
  logic       column_beat;
  logic       fill_beat;
  logic       beat;

  assign beat        = casc_in_valid & reset_n;
  assign column_beat = (beat_count == 2'd0) & head_valid & head_mode;
  assign fill_beat   = ~column_beat & casc_in_slot & ~filled & head_valid;
  assign pop         = beat & (column_beat | fill_beat);

  // -------------------------------------------------------------------------
  // Row group state
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= 2'd0;
      filled     <= 1'b0;
    end else if (beat & ~column_beat) begin
      beat_count <= beat_count + 2'd1;
      if (beat_count == 2'd3) begin
        filled <= 1'b0;
      end else if (fill_beat) begin
        filled <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output valid and slot
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      casc_out_valid <= 1'b0;
      casc_out_slot  <= 1'b0;
    end else begin
      casc_out_valid <= casc_in_valid;
      if (casc_in_valid) begin
        casc_out_slot <= casc_in_slot & ~column_beat & ~fill_beat;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lane adders and output registers
  // -------------------------------------------------------------------------
  // Overflow of the column add is found one cycle later from the registered
  // sum and operand signs, to keep it off the pin-to-register path.
  logic            column_beat_q;
  logic [SUMS-1:0] lane_overflow;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_beat_q <= 1'b0;
    end else begin
      column_beat_q <= beat & column_beat;
    end
  end

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    logic                 output_clk;
    logic [FXP_WIDTH-1:0] incoming;
    logic [FXP_WIDTH-1:0] head;
    logic [FXP_WIDTH-1:0] data_q;
    logic                 incoming_sign_q;
    logic                 head_sign_q;

    assign incoming = casc_in_data[FXP_WIDTH*sum +: FXP_WIDTH];
    assign head     = head_data[FXP_WIDTH*sum +: FXP_WIDTH];

    clock_gate u_output_gate (
      .clk       (clk),
      .enable    (casc_in_valid),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (column_beat) begin
        data_q <= incoming + head;
      end else if (fill_beat) begin
        data_q <= head;
      end else begin
        data_q <= incoming;
      end
      incoming_sign_q <= incoming[FXP_WIDTH-1];
      head_sign_q     <= head[FXP_WIDTH-1];
    end

    assign casc_out_data[FXP_WIDTH*sum +: FXP_WIDTH] = data_q;

    assign lane_overflow[sum] = (incoming_sign_q == head_sign_q)
                              & (data_q[FXP_WIDTH-1] != incoming_sign_q);
  end

  assign overflow = column_beat_q & (|lane_overflow);

endmodule
