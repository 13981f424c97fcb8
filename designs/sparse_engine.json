{
  "top": "sparse_engine",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/weight_value_ram.sv",
    "rtl/weight_index_ram.sv",
    "rtl/tile_weight_store.sv",
    "rtl/tile_decoder.sv",
    "rtl/tile_operand_mux.sv",
    "rtl/fp8_multiplier.sv",
    "rtl/tile_adder_tree.sv",
    "rtl/tile_accumulator.sv",
    "rtl/tile_cascade.sv",
    "rtl/tile_control.sv",
    "rtl/sparse_tile.sv",
    "rtl/sync_fifo.sv",
    "rtl/reset_pipeline.sv",
    "rtl/leading_zero_count.sv",
    "rtl/fxp_to_fp32.sv",
    "rtl/engine_registers.sv",
    "rtl/engine_sequencer.sv",
    "rtl/engine_weight_load.sv",
    "rtl/engine_operand_stage.sv",
    "rtl/engine_north_station.sv",
    "rtl/engine_spine_station.sv",
    "rtl/engine_south_station.sv",
    "rtl/sparse_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sparse_engine_tb",
    "files": [
      "tb/sparse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=weights",
      "+test=stalls",
      "+test=back_to_back",
      "+test=chain",
      "+test=edges",
      "+test=reset",
      "+test=random_a",
      "+test=random_b",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "sparse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sparse_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_macs_per_cycle",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
