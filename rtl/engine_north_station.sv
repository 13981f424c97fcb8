// ---------------------------------------------------------------------------
// engine_north_station.sv   Operand skid, cascade input and chain launch
// ---------------------------------------------------------------------------

module engine_north_station
  import engine_pkg::*;
#(
  parameter int RESULT_DEPTH = 10
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,

  input  logic [255:0]               op_data,
  input  logic                       op_valid,
  output logic                       op_ready,
  output logic [255:0]               operand_data,
  output logic                       operand_valid,
  input  logic                       operand_pop,

  input  logic [CASC_DATA_WIDTH-1:0] casc_in_data,
  input  logic                       casc_in_valid,

  input  logic                       start,
  input  logic                       start_chained,
  input  logic [16:0]                start_passes,
  input  logic                       run_mode,
  input  logic                       run_chain_in,
  input  logic                       run_chain_out,
  input  logic                       pass_issued,
  input  logic                       result_popped,
  output logic                       pass_launched,
  output logic                       drop_event,

  output logic                       launch_valid,
  output logic                       launch_slot,
  output logic [CASC_DATA_WIDTH-1:0] launch_data
);

  localparam int RESERVE_WIDTH = $clog2(RESULT_DEPTH + 1);

  // -------------------------------------------------------------------------
  // Operand skid buffer
  // -------------------------------------------------------------------------
  logic       operand_push;
  logic       operand_empty;
  logic [1:0] operand_count;
  logic [1:0] operand_next_count;

  assign operand_push       = op_valid & op_ready;
  assign operand_next_count = operand_count + 2'(operand_push) - 2'(operand_pop);

  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(
    .WIDTH (256),
    .DEPTH (2)
  ) u_operand_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .store     (operand_push),
    .push      (operand_push),
    .push_data (op_data),
    .pop       (operand_pop),
    .head_data (operand_data),
    .empty     (operand_empty),
    .full      (),
    .count     (operand_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign operand_valid = ~operand_empty;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= operand_next_count != 2'd2;
    end
  end

  // -------------------------------------------------------------------------
  // Cascade-in capture register
  // -------------------------------------------------------------------------
  // Loads every cycle without a clock gate, because casc_in_valid arrives
  // too late in the cycle to meet a gate's enable setup. It only feeds the
  // FIFO. A beat that launches at once is taken from the port by the launch
  // register instead.
  logic                       cascade_valid;
  logic [CASC_DATA_WIDTH-1:0] cascade_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cascade_valid <= 1'b0;
    end else begin
      cascade_valid <= casc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cascade_data <= casc_in_data;
  end

  // -------------------------------------------------------------------------
  // Cascade-in FIFO
  // -------------------------------------------------------------------------
  logic                       launch;
  logic                       launch_ready;
  logic                       launch_first;
  logic                       chained;
  logic                       armed;
  logic                       armed_next;
  logic [16:0]                beats_wanted;
  logic                       cascade_taken;
  logic                       cascade_bypass;
  logic                       stored_taken;
  logic                       cascade_room;
  logic                       cascade_pending;
  logic                       cascade_stored;
  logic                       take_head;
  logic                       take_pending;
  logic                       take_port;
  logic                       cascade_fifo_store;
  logic                       cascade_fifo_push;
  logic                       cascade_fifo_pop;
  logic                       cascade_fifo_empty;
  logic [2:0]                 cascade_fifo_count;
  logic [CASC_DATA_WIDTH-1:0] cascade_fifo_head;

  // A stored beat leaves the FIFO at the edge that loads the launch
  // register, a cycle before it reaches u_tile_nw, and the room check still
  // counts it for that cycle. A full FIFO therefore refuses a beat even in a
  // cycle that takes its head, and the entry store comes from registers
  // alone.
  assign cascade_room       = ~((cascade_fifo_count == 3'd4)
                              | ((cascade_fifo_count == 3'd3) & stored_taken));
  assign cascade_fifo_store = cascade_valid & armed & cascade_room;
  assign cascade_pending    = cascade_fifo_store & ~cascade_bypass;
  assign cascade_stored     = ~cascade_fifo_empty | cascade_pending;

  assign take_head         = launch_ready & chained & ~cascade_fifo_empty;
  assign take_pending      = launch_ready & chained & cascade_fifo_empty & cascade_pending;
  assign cascade_fifo_push = cascade_pending & ~take_pending;
  assign cascade_fifo_pop  = take_head;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(
    .WIDTH (CASC_DATA_WIDTH),
    .DEPTH (4)
  ) u_cascade_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (start),
    .store     (cascade_fifo_store),
    .push      (cascade_fifo_push),
    .push_data (cascade_data),
    .pop       (cascade_fifo_pop),
    .head_data (cascade_fifo_head),
    .empty     (cascade_fifo_empty),
    .full      (),
    .count     (cascade_fifo_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign cascade_taken = launch_first & chained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      beats_wanted <= 17'd0;
    end else if (start) begin
      armed        <= start_chained;
      beats_wanted <= start_passes;
    end else if (cascade_taken) begin
      armed        <= beats_wanted != 17'd1;
      beats_wanted <= beats_wanted - 17'd1;
    end
  end

  // Whether a beat now on the port is sampled into an armed run
  always_comb begin
    if (start) begin
      armed_next = start_chained;
    end else if (cascade_taken) begin
      armed_next = beats_wanted != 17'd1;
    end else begin
      armed_next = armed;
    end
  end

  // A beat outside an armed run, or into a full FIFO, is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= cascade_valid & ~cascade_bypass & ~(armed & cascade_room);
    end
  end

  // -------------------------------------------------------------------------
  // Pushed passes
  // -------------------------------------------------------------------------
  // All four tiles take a pass's last step in the same cycle, so its drain
  // entries can be read from PUSH_DELAY cycles after pass_issued.
  localparam int PUSH_DELAY = TILE_PUSH_LATENCY + 1;

  logic [PUSH_DELAY-1:0] push_line;
  logic                  pass_pushed;
  logic [2:0]            passes_waiting;
  logic [2:0]            passes_next;
  logic                  pass_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_line <= '0;
    end else begin
      push_line <= {push_line[PUSH_DELAY-2:0], pass_issued};
    end
  end

  assign pass_pushed = push_line[PUSH_DELAY-1];
  assign passes_next = passes_waiting + 3'(pass_pushed) - 3'(launch_first);

  // The launch is decided a cycle ahead of the launch register, so it looks
  // at the counts of the next cycle. These are updated from the registered
  // launch, which keeps casc_in_valid away from the counters.
  assign pass_ready = push_line[PUSH_DELAY-2] | (passes_next != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_waiting <= 3'd0;
    end else begin
      passes_waiting <= passes_next;
    end
  end

  // -------------------------------------------------------------------------
  // Result FIFO reservation
  // -------------------------------------------------------------------------
  logic [RESERVE_WIDTH-1:0] result_room;
  logic [RESERVE_WIDTH-1:0] result_need;
  logic [RESERVE_WIDTH-1:0] result_room_next;

  always_comb begin
    if (!run_mode) begin
      result_need = RESERVE_WIDTH'(4);
    end else if (run_chain_out) begin
      result_need = RESERVE_WIDTH'(0);
    end else begin
      result_need = RESERVE_WIDTH'(1);
    end
  end

  assign result_room_next = result_room - (launch_first ? result_need : '0)
                          + RESERVE_WIDTH'(result_popped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_room <= RESERVE_WIDTH'(RESULT_DEPTH);
    end else begin
      result_room <= result_room_next;
    end
  end

  // -------------------------------------------------------------------------
  // Launch decision
  // -------------------------------------------------------------------------
  // A row group is four beats on consecutive cycles and never waits for a
  // cascade beat. A chained column pass takes, in order, the FIFO head, the
  // beat in the capture register, or the beat now on the port. Only the
  // last choice depends on casc_in_valid.
  logic       port_usable;
  logic [1:0] group_left;

  assign chained      = run_mode & run_chain_in;
  assign launch_ready = (group_left == 2'd0)
                      & pass_ready
                      & (result_room_next >= result_need);
  assign port_usable  = launch_ready & chained & ~cascade_stored & armed_next;
  assign take_port    = port_usable & casc_in_valid;
  assign launch       = (launch_ready & (~chained | cascade_stored)) | take_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_left     <= 2'd0;
      launch_first   <= 1'b0;
      pass_launched  <= 1'b0;
      cascade_bypass <= 1'b0;
      stored_taken   <= 1'b0;
    end else begin
      launch_first   <= launch;
      pass_launched  <= launch_first;
      cascade_bypass <= take_port;
      stored_taken   <= take_head | take_pending;
      if (launch_ready & ~run_mode) begin
        group_left <= 2'd3;
      end else if (group_left != 2'd0) begin
        group_left <= group_left - 2'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Launch register
  // -------------------------------------------------------------------------
  // Drives u_tile_nw's casc_in pins with no logic after it. The data select
  // comes from registers alone, so the port data meets only the final mux
  // on its way in. The tile ignores the data while launch_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      launch_slot  <= 1'b1;
    end else begin
      launch_valid <= launch | (group_left != 2'd0);
      launch_slot  <= ~run_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!chained) begin
      launch_data <= '0;
    end else if (!cascade_fifo_empty) begin
      launch_data <= cascade_fifo_head;
    end else if (cascade_pending) begin
      launch_data <= cascade_data;
    end else begin
      launch_data <= casc_in_data;
    end
  end

endmodule
