// ---------------------------------------------------------------------------
// drain_empty_check.sv   Beats meeting an empty drain queue ignore its head
// ---------------------------------------------------------------------------

module drain_empty_check (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       casc_in_valid,
  input  logic       casc_in_slot,
  input  logic       head_valid,
  input  logic       head_mode,
  input  logic       filled,
  input  logic [1:0] beat_count
);

  // Judged once reset_n has been low at three edges in a row, which only a
  // real reset gives. The reset registers start out arbitrary.
  logic [1:0] low_edges = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end
    if (!reset_n && low_edges == 2'd2) begin
      reset_seen <= 1'b1;
    end
  end

  // A copy whose count never returns to zero still shows an empty queue in
  // the first cycle after a reset, so only later cycles are judged.
  logic was_running = 1'b0;

  always_ff @(posedge clk) begin
    was_running <= reset_n;
  end

  // Such a beat may neither be a column beat nor fill a row slot
  always_comb begin
    if (reset_seen && was_running && casc_in_valid && reset_n && !head_valid) begin
      assert (!(beat_count == 2'd0 && head_mode));
      assert (!(casc_in_slot && !filled));
    end
  end

  // The bound reaches beats that do take the head
  always_comb begin
    cover (reset_seen && casc_in_valid && reset_n && head_valid && beat_count == 2'd0 && head_mode);
    cover (reset_seen && casc_in_valid && reset_n && head_valid && casc_in_slot && !filled);
  end

endmodule

bind tile_cascade drain_empty_check u_drain_empty_check (.*);
