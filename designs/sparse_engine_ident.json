{
  "top": "sparse_engine",
  "files": [
    "build/sparse_engine_ident/rtl/engine_pkg.sv",
    "build/sparse_engine_ident/rtl/clock_gate.sv",
    "build/sparse_engine_ident/rtl/weight_value_ram.sv",
    "build/sparse_engine_ident/rtl/weight_index_ram.sv",
    "build/sparse_engine_ident/rtl/tile_weight_store.sv",
    "build/sparse_engine_ident/rtl/tile_decoder.sv",
    "build/sparse_engine_ident/rtl/tile_operand_mux.sv",
    "build/sparse_engine_ident/rtl/fp8_multiplier.sv",
    "build/sparse_engine_ident/rtl/tile_adder_tree.sv",
    "build/sparse_engine_ident/rtl/tile_accumulator.sv",
    "build/sparse_engine_ident/rtl/tile_cascade.sv",
    "build/sparse_engine_ident/rtl/tile_control.sv",
    "build/sparse_engine_ident/rtl/sparse_tile.sv",
    "build/sparse_engine_ident/rtl/sync_fifo.sv",
    "build/sparse_engine_ident/rtl/reset_pipeline.sv",
    "build/sparse_engine_ident/rtl/leading_zero_count.sv",
    "build/sparse_engine_ident/rtl/fxp_to_fp32.sv",
    "build/sparse_engine_ident/rtl/engine_registers.sv",
    "build/sparse_engine_ident/rtl/engine_sequencer.sv",
    "build/sparse_engine_ident/rtl/engine_weight_load.sv",
    "build/sparse_engine_ident/rtl/engine_operand_stage.sv",
    "build/sparse_engine_ident/rtl/engine_north_station.sv",
    "build/sparse_engine_ident/rtl/engine_spine_station.sv",
    "build/sparse_engine_ident/rtl/engine_south_station.sv",
    "build/sparse_engine_ident/rtl/sparse_engine.sv"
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
      "build/sparse_engine_ident/tb/sparse_engine_tb.sv"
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
      "+test=test_mode",
      "+test=ident"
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
