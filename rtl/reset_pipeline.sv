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

  logic rst_n_q;
  logic rst_n_qq;

  // Reset history
  always_ff @(posedge clk) begin
    rst_n_q  <= rst_n;
    rst_n_qq <= rst_n_q;
  end

  // Spine and tile copies. The tiles enter reset one edge after the spine,
  // so a reset sampled at one edge alone would let the spine resume while
  // the tiles still show their last beat. The spine then stays in reset one
  // edge longer, until the tiles' outputs are clear.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n & (rst_n_q | ~rst_n_qq);
    tile_rst_n <= {TILES{rst_n}};
  end

  // Handshake outputs drop one cycle ahead of the spine's own reset, so that
  // they are already low in the first cycle in which inputs are ignored.
  assign port_rst_n = rst_n & core_rst_n;

endmodule
