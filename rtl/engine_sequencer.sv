// ---------------------------------------------------------------------------
// engine_sequencer.sv   Run descriptor, step addresses and stalls
// ---------------------------------------------------------------------------

module engine_sequencer
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_chain_in,
  input  logic        start_chain_out,
  input  logic        mode,
  input  logic [7:0]  base,
  input  logic [7:0]  stride,
  input  logic [7:0]  steps,
  input  logic [15:0] passes,
  input  logic [7:0]  base_step,

  input  logic        operand_valid,
  output logic        operand_pop,
  input  logic        weight_write,
  input  logic        pass_launched,
  input  logic        group_done,

  output logic        issue,
  output logic        issue_first,
  output logic        issue_last,
  output logic [7:0]  issue_addr,
  output logic [1:0]  issue_quarter,
  output logic        pass_issued,

  output logic        busy,
  output logic        run_mode,
  output logic        run_chain_in,
  output logic        run_chain_out
);

  // -------------------------------------------------------------------------
  // Run descriptor
  // -------------------------------------------------------------------------
  logic        active;
  logic [7:0]  run_stride;
  logic [7:0]  run_steps;
  logic [15:0] run_last_pass;
  logic [7:0]  run_base_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_mode      <= 1'b0;
      run_chain_in  <= 1'b0;
      run_chain_out <= 1'b0;
      run_stride    <= 8'd0;
      run_steps     <= 8'd0;
      run_last_pass <= 16'd0;
      run_base_step <= 8'd0;
    end else if (start) begin
      run_mode      <= mode;
      run_chain_in  <= start_chain_in;
      run_chain_out <= start_chain_out;
      run_stride    <= stride;
      run_steps     <= steps;
      run_last_pass <= passes;
      run_base_step <= base_step;
    end
  end

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------
  // A pass's last step waits while three passes sit between their last step
  // and their launch. A launched pass leaves u_tile_sw's queue at most seven
  // cycles later, before any newly issued pass can reach it.
  localparam logic [2:0] QUEUE_LIMIT = 3'(DRAIN_DEPTH);

  logic [7:0]  step_index;
  logic [15:0] pass_index;
  logic [7:0]  pass_address;
  logic [2:0]  outstanding;
  logic        last_step;
  logic        last_pass;
  logic        queue_full;

  assign queue_full = outstanding == QUEUE_LIMIT;
  assign issue      = active & operand_valid & ~weight_write & ~(last_step & queue_full);

  assign issue_first = step_index == 8'd0;

  // -------------------------------------------------------------------------
  // Last step and last pass flags
  // -------------------------------------------------------------------------
  // Both are compared one step ahead and registered, to keep the counter
  // compares off the issue path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_step <= 1'b0;
      last_pass <= 1'b0;
    end else if (start) begin
      last_step <= steps == 8'd0;
      last_pass <= passes == 16'd0;
    end else if (issue & last_step) begin
      last_step <= run_steps == 8'd0;
      last_pass <= pass_index + 16'd1 == run_last_pass;
    end else if (issue) begin
      last_step <= step_index + 8'd1 == run_steps;
    end
  end
  assign issue_last  = last_step;

  // Row passes take a new beat every four steps and at every pass start
  assign operand_pop = issue & (run_mode | last_step | (issue_quarter == 2'd3));

  // -------------------------------------------------------------------------
  // Step and pass counters
  // -------------------------------------------------------------------------
  logic [7:0] next_pass_address;

  assign next_pass_address = pass_address + run_base_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      step_index   <= 8'd0;
      pass_index   <= 16'd0;
      pass_address <= 8'd0;
      issue_addr   <= 8'd0;
      issue_quarter   <= 2'd0;
    end else if (start) begin
      active       <= 1'b1;
      step_index   <= 8'd0;
      pass_index   <= 16'd0;
      pass_address <= base;
      issue_addr   <= base;
      issue_quarter   <= 2'd0;
    end else if (issue & last_step) begin
      active       <= ~last_pass;
      step_index   <= 8'd0;
      pass_index   <= pass_index + 16'd1;
      pass_address <= next_pass_address;
      issue_addr   <= next_pass_address;
      issue_quarter   <= 2'd0;
    end else if (issue) begin
      step_index <= step_index + 8'd1;
      issue_addr <= issue_addr + run_stride;
      issue_quarter <= issue_quarter + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Drain queue accounting
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_issued <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      pass_issued <= issue & last_step;
      outstanding <= outstanding + 3'(issue & last_step) - 3'(pass_launched);
    end
  end

  // -------------------------------------------------------------------------
  // Busy
  // -------------------------------------------------------------------------
  // Counts beat groups that have not yet left the south station.
  logic [16:0] groups_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_left <= 17'd0;
    end else if (start) begin
      groups_left <= {1'b0, passes} + 17'd1;
    end else if (group_done) begin
      groups_left <= groups_left - 17'd1;
    end
  end

  assign busy = groups_left != 17'd0;

endmodule
