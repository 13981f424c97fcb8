// ---------------------------------------------------------------------------
// engine_weight_load.sv   Weight credits, super-tile assembly, tile write
// ---------------------------------------------------------------------------

module engine_weight_load #(
  parameter int TILES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,

  input  logic [127:0]       wl_data,
  input  logic               wl_valid,
  output logic               wl_credit,

  input  logic               hold,
  input  logic [1:0]         target_tile,
  input  logic [7:0]         target_address,
  output logic               weight_write,
  output logic [2:0]         complete_pending,

  output logic [TILES-1:0]   wr_valid,
  output logic [7:0]         wr_addr,
  output logic [383:0]       wr_data
);

  localparam int          BEAT_WIDTH = 128;
  localparam int          CREDITS    = 8;
  localparam logic [3:0]  ALL_CREDITS = 4'(CREDITS);

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------
  logic                  beat_valid;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic                  beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wl_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (wl_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= wl_data;
  end

  // -------------------------------------------------------------------------
  // Arrival count
  // -------------------------------------------------------------------------
  // Counts super-tiles whose third beat has arrived but which are not yet
  // written. The register port holds CONTROL and WEIGHT_TARGET writes on it.
  logic [1:0] arrival_phase;
  logic       arrival_complete;

  assign arrival_complete = beat_valid & (arrival_phase == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_phase    <= 2'd0;
      complete_pending <= 3'd0;
    end else begin
      if (beat_valid) begin
        arrival_phase <= (arrival_phase == 2'd2) ? 2'd0 : arrival_phase + 2'd1;
      end
      complete_pending <= complete_pending + 3'(arrival_complete) - 3'(weight_write);
    end
  end

  // -------------------------------------------------------------------------
  // Beat FIFO
  // -------------------------------------------------------------------------
  logic                  fifo_empty;
  logic                  fifo_pop;
  logic [BEAT_WIDTH-1:0] fifo_head;
  logic [1:0]            assembly_phase;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (CREDITS)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .store     (beat_valid),
    .push      (beat_valid),
    .push_data (beat_data),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .empty     (fifo_empty),
    .full      (),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign fifo_pop     = ~fifo_empty & ~((assembly_phase == 2'd2) & hold);
  assign weight_write = fifo_pop & (assembly_phase == 2'd2);

  // -------------------------------------------------------------------------
  // Super-tile assembly
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_phase <= 2'd0;
    end else if (fifo_pop) begin
      assembly_phase <= (assembly_phase == 2'd2) ? 2'd0 : assembly_phase + 2'd1;
    end
  end

  for (genvar beat = 0; beat < 3; beat++) begin : g_assembly
    logic                  beat_load;
    logic                  assembly_clk;
    logic [BEAT_WIDTH-1:0] assembly_q;

    assign beat_load = fifo_pop & (assembly_phase == 2'(beat));

    clock_gate u_assembly_gate (
      .clk       (clk),
      .enable    (beat_load),
      .scan_en   (scan_en),
      .gated_clk (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      assembly_q <= fifo_head;
    end

    assign wr_data[BEAT_WIDTH*beat +: BEAT_WIDTH] = assembly_q;
  end

  // -------------------------------------------------------------------------
  // Tile write
  // -------------------------------------------------------------------------
  // The write goes out in the cycle after the third beat is taken, while the
  // assembly registers still hold the whole super-tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        wr_valid[tile] <= weight_write & (target_tile == 2'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_write) begin
      wr_addr <= target_address;
    end
  end

  // -------------------------------------------------------------------------
  // Credits
  // -------------------------------------------------------------------------
  // Eight credits are owed when reset ends and one more per beat taken out
  // of the FIFO. One is returned per cycle.
  logic [3:0] credits_owed;
  logic       credit_due;

  assign credit_due = credits_owed != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= ALL_CREDITS;
    end else begin
      credits_owed <= credits_owed - 4'(credit_due) + 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      wl_credit <= 1'b0;
    end else begin
      wl_credit <= credit_due;
    end
  end

endmodule
