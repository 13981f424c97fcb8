// ---------------------------------------------------------------------------
// reset_pipeline.sv   Registered reset for the spine and tiles
// ---------------------------------------------------------------------------

module reset_pipeline #(
  parameter int TILES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             core_rst_n,
  output logic             port_rst_n,
  output logic [TILES-1:0] tile_rst_n
);

  // Spine and tile copies
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    tile_rst_n <= {TILES{rst_n}};
  end

  // Handshake outputs drop one cycle ahead of the spine's own reset, so that
  // they are already low in the first cycle in which inputs are ignored.
  assign port_rst_n = rst_n & core_rst_n;

endmodule
