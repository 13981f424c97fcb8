// ---------------------------------------------------------------------------
// tile_accumulator.sv   Eight accumulators and the drain queue
// ---------------------------------------------------------------------------

module tile_accumulator
  import engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       accumulate_valid,
  input  logic                       accumulate_first,
  input  logic                       accumulate_last,
  input  logic                       accumulate_mode,
  input  logic [SUMS*39-1:0]         sums,
  input  logic                       pop,
  output logic                       head_valid,
  output logic                       head_mode,
  output logic [CASC_DATA_WIDTH-1:0] head_data,
  output logic                       overflow
);

  // -------------------------------------------------------------------------
  // Accumulators
  // -------------------------------------------------------------------------
  logic                 push;
  logic [SUMS-1:0]      lane_overflow;
  logic [FXP_WIDTH-1:0] next_total [SUMS];

  assign push = accumulate_valid & accumulate_last;

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    logic                 accumulate_clk;
    logic [FXP_WIDTH-1:0] total_q;
    logic [FXP_WIDTH-1:0] addend;
    logic [FXP_WIDTH-1:0] total;

    clock_gate u_accumulate_gate (
      .clk       (clk),
      .enable    (accumulate_valid),
      .scan_en   (scan_en),
      .gated_clk (accumulate_clk)
    );

    assign addend = {{(FXP_WIDTH-39){sums[39*sum + 38]}}, sums[39*sum +: 39]};
    assign total  = total_q + addend;

    // First step of a pass loads, so it cannot overflow
    assign next_total[sum]    = accumulate_first ? addend : total;
    assign lane_overflow[sum] = ~accumulate_first
                              & (total_q[FXP_WIDTH-1] == addend[FXP_WIDTH-1])
                              & (total[FXP_WIDTH-1] != total_q[FXP_WIDTH-1]);

    always_ff @(posedge accumulate_clk) begin
      total_q <= next_total[sum];
    end
  end

  assign overflow = accumulate_valid & (|lane_overflow);

  // -------------------------------------------------------------------------
  // Drain queue pointers
  // -------------------------------------------------------------------------
  // The sequencer never pushes into a full queue and the cascade pops only
  // a non-empty one, so neither case is guarded here.
  logic [1:0] write_pointer;
  logic [1:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      count         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DRAIN_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (push & ~pop) begin
        count <= count + 2'd1;
      end else if (pop & ~push) begin
        count <= count - 2'd1;
      end
    end
  end

  assign head_valid = count != 2'd0;

  // -------------------------------------------------------------------------
  // Drain queue entries
  // -------------------------------------------------------------------------
  // The last step writes its final totals straight into the entry, so the
  // next pass can load the accumulators on the following cycle.
  logic [FXP_WIDTH-1:0] entry_data [DRAIN_DEPTH][SUMS];
  logic                 entry_mode [DRAIN_DEPTH];

  for (genvar entry = 0; entry < DRAIN_DEPTH; entry++) begin : g_entry
    logic entry_push;

    assign entry_push = push & (write_pointer == 2'(entry));

    for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
      logic                 entry_clk;
      logic [FXP_WIDTH-1:0] data_q;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_push),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= next_total[sum];
      end

      assign entry_data[entry][sum] = data_q;

      if (sum == 0) begin : g_mode
        logic mode_q;

        always_ff @(posedge entry_clk) begin
          mode_q <= accumulate_mode;
        end

        assign entry_mode[entry] = mode_q;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Queue head
  // -------------------------------------------------------------------------
  // Each lane has its own one-hot copy of the read pointer, because the
  // head mux feeds the cascade adders on the pin-to-register path.
  logic [DRAIN_DEPTH-1:0] head_select_q [SUMS];

  always_ff @(posedge clk) begin
    for (int sum = 0; sum < SUMS; sum++) begin
      if (!reset_n) begin
        head_select_q[sum] <= DRAIN_DEPTH'(1);
      end else if (pop) begin
        head_select_q[sum] <= {head_select_q[sum][DRAIN_DEPTH-2:0], head_select_q[sum][DRAIN_DEPTH-1]};
      end
    end
  end

  always_comb begin
    head_mode = 1'b0;
    for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
      head_mode = head_mode | (head_select_q[0][entry] & entry_mode[entry]);
    end
    for (int sum = 0; sum < SUMS; sum++) begin
      head_data[FXP_WIDTH*sum +: FXP_WIDTH] = '0;
      for (int entry = 0; entry < DRAIN_DEPTH; entry++) begin
        if (head_select_q[sum][entry]) begin
          head_data[FXP_WIDTH*sum +: FXP_WIDTH] = head_data[FXP_WIDTH*sum +: FXP_WIDTH] | entry_data[entry][sum];
        end
      end
    end
  end

endmodule
