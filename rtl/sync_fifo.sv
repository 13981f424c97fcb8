// ---------------------------------------------------------------------------
// sync_fifo.sv   Register FIFO with clock-gated entries
// ---------------------------------------------------------------------------

// store writes the entry at the write pointer and push commits it. Most
// users tie the two together. A user can store early, from registers, and
// decide the push later in the cycle without reaching the clock gates.

module sync_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         clear,
  input  logic                         store,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head_data,
  output logic                         empty,
  output logic                         full,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  // -------------------------------------------------------------------------
  // Pointers and count
  // -------------------------------------------------------------------------
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign full  = (count == COUNT_WIDTH'(DEPTH));

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign entry_write = store && (write_pointer == POINTER_WIDTH'(entry));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry_data[entry] = entry_q;
  end

  // AND-OR read mux, which also covers depths that are not a power of two
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (entry_data[entry] & {WIDTH{read_pointer == POINTER_WIDTH'(entry)}});
    end
  end

endmodule
