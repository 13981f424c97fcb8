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
  // Cascade-in register
  // -------------------------------------------------------------------------
  // Loads every cycle without a clock gate, because casc_in_valid arrives
  // too late in the cycle to meet a gate's enable setup.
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
  logic                       chained;
  logic                       armed;
  logic [16:0]                beats_wanted;
  logic                       cascade_fifo_store;
  logic                       cascade_take;
  logic                       cascade_bypass;
  logic                       cascade_fifo_push;
  logic                       cascade_fifo_pop;
  logic                       cascade_fifo_empty;
  logic                       cascade_fifo_full;
  logic [CASC_DATA_WIDTH-1:0] cascade_fifo_head;
  logic                       cascade_room;

  // A full FIFO refuses a beat even in a cycle that takes its head, so that
  // the entry store comes from registers alone.
  assign cascade_bypass     = cascade_take & cascade_fifo_empty;
  assign cascade_fifo_pop   = cascade_take & ~cascade_fifo_empty;
  assign cascade_room       = ~cascade_fifo_full;
  assign cascade_fifo_store = cascade_valid & armed & cascade_room;
  assign cascade_fifo_push  = cascade_fifo_store & ~cascade_bypass;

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
    .full      (cascade_fifo_full),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      beats_wanted <= 17'd0;
    end else if (start) begin
      armed        <= start_chained;
      beats_wanted <= start_passes;
    end else if (cascade_take) begin
      armed        <= beats_wanted != 17'd1;
      beats_wanted <= beats_wanted - 17'd1;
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
  logic                  pass_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_line <= '0;
    end else begin
      push_line <= {push_line[PUSH_DELAY-2:0], pass_issued};
    end
  end

  assign pass_pushed = push_line[PUSH_DELAY-1];
  assign pass_ready  = pass_pushed | (passes_waiting != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_waiting <= 3'd0;
    end else begin
      passes_waiting <= passes_waiting + 3'(pass_pushed) - 3'(launch);
    end
  end

  // -------------------------------------------------------------------------
  // Result FIFO reservation
  // -------------------------------------------------------------------------
  logic [RESERVE_WIDTH-1:0] result_room;
  logic [RESERVE_WIDTH-1:0] result_need;

  always_comb begin
    if (!run_mode) begin
      result_need = RESERVE_WIDTH'(4);
    end else if (run_chain_out) begin
      result_need = RESERVE_WIDTH'(0);
    end else begin
      result_need = RESERVE_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_room <= RESERVE_WIDTH'(RESULT_DEPTH);
    end else begin
      result_room <= result_room - (launch ? result_need : '0) + RESERVE_WIDTH'(result_popped);
    end
  end

  // -------------------------------------------------------------------------
  // Launch
  // -------------------------------------------------------------------------
  // A row group is four beats on consecutive cycles. A chained column pass
  // takes the cascade-in register directly when the FIFO is empty.
  logic       cascade_ready;
  logic [1:0] group_left;

  assign chained       = run_mode & run_chain_in;
  assign cascade_ready = ~cascade_fifo_empty | (cascade_valid & armed);
  assign launch        = (group_left == 2'd0)
                       & pass_ready
                       & (result_room >= result_need)
                       & (~chained | cascade_ready);
  assign cascade_take  = launch & chained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_left    <= 2'd0;
      pass_launched <= 1'b0;
    end else begin
      pass_launched <= launch;
      if (launch & ~run_mode) begin
        group_left <= 2'd3;
      end else if (group_left != 2'd0) begin
        group_left <= group_left - 2'd1;
      end
    end
  end

  assign launch_valid = launch | (group_left != 2'd0);
  assign launch_slot  = ~run_mode;

  // The data select leaves out launch itself to keep the path to the tile
  // pins short. The tile ignores the data while launch_valid is low.
  always_comb begin
    if (!chained) begin
      launch_data = '0;
    end else if (cascade_fifo_empty) begin
      launch_data = cascade_data;
    end else begin
      launch_data = cascade_fifo_head;
    end
  end

endmodule
