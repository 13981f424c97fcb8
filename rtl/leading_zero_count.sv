// ---------------------------------------------------------------------------
// leading_zero_count.sv   Leading-zero count of a 48-bit word
// ---------------------------------------------------------------------------

module leading_zero_count (
  input  logic [47:0] value,
  output logic [5:0]  count
);

  // Tree of two-way merges over 64 bits. The pad below bit 0 ends the count
  // at 48 for a zero input.
  logic [63:0] padded;
  logic [5:0]  level_count [6][32];
  logic        level_valid [6][32];

  assign padded = {value, 1'b1, 15'd0};

  always_comb begin
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < 32; node++) begin
        level_count[level][node] = 6'd0;
        level_valid[level][node] = 1'b0;
      end
    end
    for (int node = 0; node < 32; node++) begin
      level_valid[0][node] = padded[2*node+1] | padded[2*node];
      level_count[0][node] = {5'd0, ~padded[2*node+1]};
    end
    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        level_valid[level][node] = level_valid[level-1][2*node+1] | level_valid[level-1][2*node];
        if (level_valid[level-1][2*node+1]) begin
          level_count[level][node] = level_count[level-1][2*node+1];
        end else begin
          level_count[level][node] = level_count[level-1][2*node] | 6'(1 << level);
        end
      end
    end
  end

  assign count = level_count[5][0];

endmodule
