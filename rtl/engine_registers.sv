// ---------------------------------------------------------------------------
// engine_registers.sv   Register port and register file
// ---------------------------------------------------------------------------

module engine_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // No register field reaches above bit 15
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        busy,
  input  logic        overflow_event,
  input  logic        nan_event,
  input  logic        drop_event,

  input  logic [2:0]  complete_pending,
  input  logic        weight_write,
  output logic        weight_hold,
  output logic [1:0]  target_tile,
  output logic [7:0]  target_address,

  output logic        start,
  output logic        start_chain_in,
  output logic        start_chain_out,
  output logic        mode,
  output logic [7:0]  base,
  output logic [7:0]  stride,
  output logic [7:0]  steps,
  output logic [15:0] passes,
  output logic [7:0]  base_step
);

  // -------------------------------------------------------------------------
  // Addresses
  // -------------------------------------------------------------------------
  localparam int CONTROL       = 0;
  localparam int STATUS        = 1;
  localparam int MODE          = 2;
  localparam int BASE          = 3;
  localparam int STRIDE        = 4;
  localparam int STEPS         = 5;
  localparam int PASSES        = 6;
  localparam int BASE_STEP     = 7;
  localparam int WEIGHT_TARGET = 8;

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------
  // The address is decoded on its way into the port register, so the
  // register file sees one select bit per register.
  localparam int REGISTERS = 9;

  logic                 request;
  logic                 write;
  logic [REGISTERS-1:0] select;
  logic [15:0]          write_data;
  logic [REGISTERS-1:0] port_select;

  for (genvar index = 0; index < REGISTERS; index++) begin : g_decode
    assign port_select[index] = reg_addr == 16'(index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write      <= reg_we;
    select     <= port_select;
    write_data <= reg_wdata[15:0];
  end

  // -------------------------------------------------------------------------
  // Request sequencing
  // -------------------------------------------------------------------------
  // The registered request stays high for two cycles after the ack cycle it
  // belongs to, so a request is fresh only when neither ack is in flight.
  logic       ack_last;
  logic       waiting;
  logic [2:0] remaining;
  logic       fresh;
  logic       ordered;
  logic       serve;
  logic       begin_wait;

  assign fresh      = request & ~reg_ack & ~ack_last & ~waiting;
  assign ordered    = write & (select[CONTROL] | select[WEIGHT_TARGET]);
  assign begin_wait = fresh & ordered & (complete_pending != 3'd0);
  assign serve      = (fresh & ~begin_wait) | (waiting & (remaining == 3'd0));

  // No super-tile can complete while complete_pending is zero, so only the
  // waited case needs to hold back the write against the old target.
  assign weight_hold = waiting & (remaining == 3'd0) & select[WEIGHT_TARGET];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting   <= 1'b0;
      remaining <= 3'd0;
      ack_last  <= 1'b0;
    end else begin
      ack_last <= reg_ack;
      if (begin_wait) begin
        waiting   <= 1'b1;
        remaining <= complete_pending - 3'(weight_write);
      end else if (waiting & (remaining == 3'd0)) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        remaining <= remaining - 3'(weight_write);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= serve;
    end
  end

  // -------------------------------------------------------------------------
  // Register file
  // -------------------------------------------------------------------------
  logic       store;
  logic       chain_in;
  logic       chain_out;
  logic       status_overflow;
  logic       status_nan;
  logic       status_drop;
  logic [9:0] target;

  assign store = serve & write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_in  <= 1'b0;
      chain_out <= 1'b0;
      mode      <= 1'b0;
      base      <= 8'd0;
      stride    <= 8'd0;
      steps     <= 8'd0;
      passes    <= 16'd0;
      base_step <= 8'd0;
      target    <= 10'd0;
    end else begin
      if (store & select[CONTROL]) begin
        chain_in  <= write_data[1];
        chain_out <= write_data[2];
      end
      if (store & select[MODE]) begin
        mode <= write_data[0];
      end
      if (store & select[BASE]) begin
        base <= write_data[7:0];
      end
      if (store & select[STRIDE]) begin
        stride <= write_data[7:0];
      end
      if (store & select[STEPS]) begin
        steps <= write_data[7:0];
      end
      if (store & select[PASSES]) begin
        passes <= write_data[15:0];
      end
      if (store & select[BASE_STEP]) begin
        base_step <= write_data[7:0];
      end
      if (store & select[WEIGHT_TARGET]) begin
        target <= write_data[9:0];
      end else if (weight_write) begin
        target <= target + 10'd1;
      end
    end
  end

  assign target_tile    = target[9:8];
  assign target_address = target[7:0];

  // Start and its chain bits
  assign start           = store & select[CONTROL] & write_data[0] & ~busy;
  assign start_chain_in  = write_data[1];
  assign start_chain_out = write_data[2];

  // -------------------------------------------------------------------------
  // Status, sticky with write-one-to-clear
  // -------------------------------------------------------------------------
  // A new event in the clearing cycle wins, so no event is lost.
  logic [3:1] status_clear;

  assign status_clear = (store & select[STATUS]) ? write_data[3:1] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
      status_nan      <= 1'b0;
      status_drop     <= 1'b0;
    end else begin
      status_overflow <= (status_overflow & ~status_clear[1]) | overflow_event;
      status_nan      <= (status_nan & ~status_clear[2]) | nan_event;
      status_drop     <= (status_drop & ~status_clear[3]) | drop_event;
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------
  // No register is wider than 16 bits, so the upper half reads 0
  logic [15:0] read_value;
  logic [15:0] read_data;

  // Unmapped addresses select nothing and read 0
  always_comb begin
    read_value = 16'd0;
    read_value = read_value | ({16{select[CONTROL]}}       & {13'd0, chain_out, chain_in, 1'b0});
    read_value = read_value | ({16{select[STATUS]}}        & {12'd0, status_drop, status_nan, status_overflow, busy});
    read_value = read_value | ({16{select[MODE]}}          & {15'd0, mode});
    read_value = read_value | ({16{select[BASE]}}          & {8'd0, base});
    read_value = read_value | ({16{select[STRIDE]}}        & {8'd0, stride});
    read_value = read_value | ({16{select[STEPS]}}         & {8'd0, steps});
    read_value = read_value | ({16{select[PASSES]}}        & passes);
    read_value = read_value | ({16{select[BASE_STEP]}}     & {8'd0, base_step});
    read_value = read_value | ({16{select[WEIGHT_TARGET]}} & {6'd0, target});
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= read_value;
    end
  end

  assign reg_rdata = {16'd0, read_data};

endmodule
