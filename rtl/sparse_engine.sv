// ---------------------------------------------------------------------------
// sparse_engine.sv   Transposable 2:4 sparse FP8 weight engine
// ---------------------------------------------------------------------------

module sparse_engine
  import engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [255:0]               op_data,
  input  logic                       op_valid,
  output logic                       op_ready,

  input  logic [CASC_DATA_WIDTH-1:0] casc_in_data,
  input  logic                       casc_in_valid,

  output logic [255:0]               res_data,
  output logic                       res_valid,
  input  logic                       res_ready,

  output logic [CASC_DATA_WIDTH-1:0] casc_out_data,
  output logic                       casc_out_valid,

  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic [127:0]               wl_data,
  input  logic                       wl_valid,
  output logic                       wl_credit,

  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains are stitched after synthesis
  input  logic [19:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]                scan_out
);

  localparam int TILES        = 4;
  localparam int RESULT_DEPTH = 11;

  // Registered scan enable (see below)
  logic scan_enable_q;

  // Scan stages between the engine's scan ports and the tiles' (see below)
  logic [19:4] tile_scan_in;
  logic [19:4] tile_scan_out;
  logic [15:0] scan_in_stage;
  logic [15:0] scan_out_stage;

  // -------------------------------------------------------------------------
  // Reset
  // -------------------------------------------------------------------------
  logic             core_rst_n;
  logic             port_rst_n;
  logic [TILES-1:0] tile_rst_n;

  reset_pipeline #(
    .TILES (TILES)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .tile_rst_n (tile_rst_n)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------
  logic        busy;
  logic        overflow_event;
  logic        nan_event;
  logic        drop_event;
  logic [2:0]  complete_pending;
  logic        weight_write;
  logic        weight_hold;
  logic [1:0]  target_tile;
  logic [7:0]  target_address;
  logic        start;
  logic        start_chain_in;
  logic        start_chain_out;
  logic        mode;
  logic [7:0]  base;
  logic [7:0]  stride;
  logic [7:0]  steps;
  logic [15:0] passes;
  logic [7:0]  base_step;

  engine_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .busy             (busy),
    .overflow_event   (overflow_event),
    .nan_event        (nan_event),
    .drop_event       (drop_event),
    .complete_pending (complete_pending),
    .weight_write     (weight_write),
    .weight_hold      (weight_hold),
    .target_tile      (target_tile),
    .target_address   (target_address),
    .start            (start),
    .start_chain_in   (start_chain_in),
    .start_chain_out  (start_chain_out),
    .mode             (mode),
    .base             (base),
    .stride           (stride),
    .steps            (steps),
    .passes           (passes),
    .base_step        (base_step)
  );

  // -------------------------------------------------------------------------
  // Weight load
  // -------------------------------------------------------------------------
  logic [TILES-1:0]         wr_valid;
  logic [ADDR_WIDTH-1:0]    wr_addr;
  logic [WR_DATA_WIDTH-1:0] wr_data;

  engine_weight_load #(
    .TILES (TILES)
  ) u_weight_load (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_enable_q),
    .wl_data          (wl_data),
    .wl_valid         (wl_valid),
    .wl_credit        (wl_credit),
    .hold             (weight_hold),
    .target_tile      (target_tile),
    .target_address   (target_address),
    .weight_write     (weight_write),
    .complete_pending (complete_pending),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data)
  );

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  logic         operand_valid;
  logic         operand_pop;
  logic [255:0] operand_data;
  logic         pass_launched;
  logic         group_done;
  logic         issue;
  logic         issue_first;
  logic         issue_last;
  logic [7:0]   issue_addr;
  logic [1:0]   issue_quarter;
  logic         pass_issued;
  logic         run_mode;
  logic         run_chain_in;
  logic         run_chain_out;

  engine_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (start),
    .start_chain_in  (start_chain_in),
    .start_chain_out (start_chain_out),
    .mode            (mode),
    .base            (base),
    .stride          (stride),
    .steps           (steps),
    .passes          (passes),
    .base_step       (base_step),
    .operand_valid   (operand_valid),
    .operand_pop     (operand_pop),
    .weight_write    (weight_write),
    .pass_launched   (pass_launched),
    .group_done      (group_done),
    .issue           (issue),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_addr      (issue_addr),
    .issue_quarter   (issue_quarter),
    .pass_issued     (pass_issued),
    .busy            (busy),
    .run_mode        (run_mode),
    .run_chain_in    (run_chain_in),
    .run_chain_out   (run_chain_out)
  );

  // -------------------------------------------------------------------------
  // Operand stage
  // -------------------------------------------------------------------------
  logic [TILES-1:0]                 step_valid;
  logic [TILES-1:0]                 step_mode;
  logic [TILES-1:0]                 step_first;
  logic [TILES-1:0]                 step_last;
  logic [ADDR_WIDTH*TILES-1:0]      step_addr;
  logic [STEP_DATA_WIDTH*TILES-1:0] step_data;

  engine_operand_stage #(
    .TILES (TILES)
  ) u_operand_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_enable_q),
    .issue         (issue),
    .issue_mode    (run_mode),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_addr    (issue_addr),
    .issue_quarter (issue_quarter),
    .operand_data  (operand_data),
    .step_valid    (step_valid),
    .step_mode     (step_mode),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_addr     (step_addr),
    .step_data     (step_data)
  );

  // -------------------------------------------------------------------------
  // North station
  // -------------------------------------------------------------------------
  logic                       result_popped;
  logic                       launch_valid;
  logic                       launch_slot;
  logic [CASC_DATA_WIDTH-1:0] launch_data;

  engine_north_station #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_north_station (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_enable_q),
    .op_data       (op_data),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .operand_data  (operand_data),
    .operand_valid (operand_valid),
    .operand_pop   (operand_pop),
    .casc_in_data  (casc_in_data),
    .casc_in_valid (casc_in_valid),
    .start         (start),
    .start_chained (start_chain_in & mode),
    .start_passes  ({1'b0, passes} + 17'd1),
    .run_mode      (run_mode),
    .run_chain_in  (run_chain_in),
    .run_chain_out (run_chain_out),
    .pass_issued   (pass_issued),
    .result_popped (result_popped),
    .pass_launched (pass_launched),
    .drop_event    (drop_event),
    .launch_valid  (launch_valid),
    .launch_slot   (launch_slot),
    .launch_data   (launch_data)
  );

  // -------------------------------------------------------------------------
  // Tiles and cascade
  // -------------------------------------------------------------------------
  // Index t runs in cascade order: u_tile_nw, u_tile_ne, u_tile_se, u_tile_sw.
  logic [TILES-1:0]                 tile_in_valid;
  logic [TILES-1:0]                 tile_in_slot;
  logic [CASC_DATA_WIDTH*TILES-1:0] tile_in_data;
  logic [TILES-1:0]                 tile_out_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // The south station tells row beats by the run mode, not by u_tile_sw's slot
  logic [TILES-1:0]                 tile_out_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CASC_DATA_WIDTH*TILES-1:0] tile_out_data;
  logic [TILES-1:0]                 tile_overflow;
  logic [TILES-1:0]                 tile_nan;

  assign tile_in_valid[0]                   = launch_valid;
  assign tile_in_slot[0]                    = launch_slot;
  assign tile_in_data[0 +: CASC_DATA_WIDTH] = launch_data;

  assign tile_in_valid[1]                                 = tile_out_valid[0];
  assign tile_in_slot[1]                                  = tile_out_slot[0];
  assign tile_in_data[CASC_DATA_WIDTH +: CASC_DATA_WIDTH] = tile_out_data[0 +: CASC_DATA_WIDTH];

  engine_spine_station u_spine_station (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_enable_q),
    .north_valid (tile_out_valid[1]),
    .north_slot  (tile_out_slot[1]),
    .north_data  (tile_out_data[CASC_DATA_WIDTH +: CASC_DATA_WIDTH]),
    .south_valid (tile_in_valid[2]),
    .south_slot  (tile_in_slot[2]),
    .south_data  (tile_in_data[2*CASC_DATA_WIDTH +: CASC_DATA_WIDTH])
  );

  assign tile_in_valid[3]                                   = tile_out_valid[2];
  assign tile_in_slot[3]                                    = tile_out_slot[2];
  assign tile_in_data[3*CASC_DATA_WIDTH +: CASC_DATA_WIDTH] = tile_out_data[2*CASC_DATA_WIDTH +: CASC_DATA_WIDTH];

  sparse_tile u_tile_nw (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .step_valid      (step_valid[0]),
    .step_mode       (step_mode[0]),
    .step_first      (step_first[0]),
    .step_last       (step_last[0]),
    .step_addr       (step_addr[0 +: ADDR_WIDTH]),
    .step_data       (step_data[0 +: STEP_DATA_WIDTH]),
    .wr_valid        (wr_valid[0]),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .casc_in_valid   (tile_in_valid[0]),
    .casc_in_slot    (tile_in_slot[0]),
    .casc_in_data    (tile_in_data[0 +: CASC_DATA_WIDTH]),
    .casc_out_valid  (tile_out_valid[0]),
    .casc_out_slot   (tile_out_slot[0]),
    .casc_out_data   (tile_out_data[0 +: CASC_DATA_WIDTH]),
    .status_overflow (tile_overflow[0]),
    .status_nan      (tile_nan[0]),
    .scan_en         (scan_enable_q),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[7:4]),
    .scan_out        (tile_scan_out[7:4])
  );

  sparse_tile u_tile_ne (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .step_valid      (step_valid[1]),
    .step_mode       (step_mode[1]),
    .step_first      (step_first[1]),
    .step_last       (step_last[1]),
    .step_addr       (step_addr[ADDR_WIDTH +: ADDR_WIDTH]),
    .step_data       (step_data[STEP_DATA_WIDTH +: STEP_DATA_WIDTH]),
    .wr_valid        (wr_valid[1]),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .casc_in_valid   (tile_in_valid[1]),
    .casc_in_slot    (tile_in_slot[1]),
    .casc_in_data    (tile_in_data[CASC_DATA_WIDTH +: CASC_DATA_WIDTH]),
    .casc_out_valid  (tile_out_valid[1]),
    .casc_out_slot   (tile_out_slot[1]),
    .casc_out_data   (tile_out_data[CASC_DATA_WIDTH +: CASC_DATA_WIDTH]),
    .status_overflow (tile_overflow[1]),
    .status_nan      (tile_nan[1]),
    .scan_en         (scan_enable_q),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[11:8]),
    .scan_out        (tile_scan_out[11:8])
  );

  sparse_tile u_tile_se (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .step_valid      (step_valid[2]),
    .step_mode       (step_mode[2]),
    .step_first      (step_first[2]),
    .step_last       (step_last[2]),
    .step_addr       (step_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .step_data       (step_data[2*STEP_DATA_WIDTH +: STEP_DATA_WIDTH]),
    .wr_valid        (wr_valid[2]),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .casc_in_valid   (tile_in_valid[2]),
    .casc_in_slot    (tile_in_slot[2]),
    .casc_in_data    (tile_in_data[2*CASC_DATA_WIDTH +: CASC_DATA_WIDTH]),
    .casc_out_valid  (tile_out_valid[2]),
    .casc_out_slot   (tile_out_slot[2]),
    .casc_out_data   (tile_out_data[2*CASC_DATA_WIDTH +: CASC_DATA_WIDTH]),
    .status_overflow (tile_overflow[2]),
    .status_nan      (tile_nan[2]),
    .scan_en         (scan_enable_q),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[15:12]),
    .scan_out        (tile_scan_out[15:12])
  );

  sparse_tile u_tile_sw (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .step_valid      (step_valid[3]),
    .step_mode       (step_mode[3]),
    .step_first      (step_first[3]),
    .step_last       (step_last[3]),
    .step_addr       (step_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .step_data       (step_data[3*STEP_DATA_WIDTH +: STEP_DATA_WIDTH]),
    .wr_valid        (wr_valid[3]),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .casc_in_valid   (tile_in_valid[3]),
    .casc_in_slot    (tile_in_slot[3]),
    .casc_in_data    (tile_in_data[3*CASC_DATA_WIDTH +: CASC_DATA_WIDTH]),
    .casc_out_valid  (tile_out_valid[3]),
    .casc_out_slot   (tile_out_slot[3]),
    .casc_out_data   (tile_out_data[3*CASC_DATA_WIDTH +: CASC_DATA_WIDTH]),
    .status_overflow (tile_overflow[3]),
    .status_nan      (tile_nan[3]),
    .scan_en         (scan_enable_q),
    .test_mode       (test_mode),
    .scan_in         (tile_scan_in[19:16]),
    .scan_out        (tile_scan_out[19:16])
  );

  assign overflow_event = |tile_overflow;
  assign nan_event      = |tile_nan;

  // -------------------------------------------------------------------------
  // South station
  // -------------------------------------------------------------------------
  engine_south_station #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_south_station (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_enable_q),
    .chain_valid    (tile_out_valid[3]),
    .chain_data     (tile_out_data[3*CASC_DATA_WIDTH +: CASC_DATA_WIDTH]),
    .run_mode       (run_mode),
    .run_chain_out  (run_chain_out),
    .casc_out_data  (casc_out_data),
    .casc_out_valid (casc_out_valid),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .result_popped  (result_popped),
    .group_done     (group_done)
  );

  // -------------------------------------------------------------------------
  // Scan enable
  // -------------------------------------------------------------------------
  // scan_en is registered once before its tree, so that the enable reaches
  // the tiles within their shift share and takes effect one edge after the
  // port changes. The register stays off the chains.
  always_ff @(posedge clk) begin
    scan_enable_q <= scan_en;
  end

  // -------------------------------------------------------------------------
  // Scan stages of the tiles' chains
  // -------------------------------------------------------------------------
  // Chains 4 to 19 pass one register of the top on the way into a tile and
  // one on the way out. Without them the engine's shift budget and the
  // tile's shift share would fall on the same wire. The stages shift with
  // the tile's chain and join none of the top's own chains.
  always_ff @(posedge clk) begin
    scan_in_stage  <= scan_in[19:4];
    scan_out_stage <= tile_scan_out;
  end

  assign tile_scan_in = scan_in_stage;

  // The top's own scan chains are stitched after synthesis
  assign scan_out[3:0]  = 4'd0;
  assign scan_out[19:4] = scan_out_stage;

endmodule
