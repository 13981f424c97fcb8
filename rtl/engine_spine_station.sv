// ---------------------------------------------------------------------------
// engine_spine_station.sv   Cascade register between the tile pairs
// ---------------------------------------------------------------------------

module engine_spine_station
  import engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       north_valid,
  input  logic                       north_slot,
  input  logic [CASC_DATA_WIDTH-1:0] north_data,

  output logic                       south_valid,
  output logic                       south_slot,
  output logic [CASC_DATA_WIDTH-1:0] south_data
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
    end else begin
      south_valid <= north_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (north_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    south_slot <= north_slot;
    south_data <= north_data;
  end

endmodule
