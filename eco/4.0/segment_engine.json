{
  "top": "segment_engine",
  "files": [
    "build/eco-4.0/src/rtl/common/sbe_pkg.sv",
    "build/eco-4.0/src/rtl/common/clock_gate.sv",
    "build/eco-4.0/src/rtl/common/sram_256x128.sv",
    "build/eco-4.0/src/rtl/common/sram_256x64.sv",
    "build/eco-4.0/src/rtl/common/sram_128x64.sv",
    "build/eco-4.0/src/rtl/tile/processing_element.sv",
    "build/eco-4.0/src/rtl/tile/mac_array.sv",
    "build/eco-4.0/src/rtl/tile/pooling_unit.sv",
    "build/eco-4.0/src/rtl/tile/output_scaler.sv",
    "build/eco-4.0/src/rtl/tile/dispatch_port.sv",
    "build/eco-4.0/src/rtl/tile/row_buffer.sv",
    "build/eco-4.0/src/rtl/tile/weight_store.sv",
    "build/eco-4.0/src/rtl/tile/scale_store.sv",
    "build/eco-4.0/src/rtl/tile/array_sequencer.sv",
    "build/eco-4.0/src/rtl/tile/result_port.sv",
    "build/eco-4.0/src/rtl/tile/multiply_tile.sv",
    "build/eco-4.0/src/rtl/top/segment_input_port.sv",
    "build/eco-4.0/src/rtl/top/bucketing_unit.sv",
    "build/eco-4.0/src/rtl/top/bin_store.sv",
    "build/eco-4.0/src/rtl/top/dispatch_unit.sv",
    "build/eco-4.0/src/rtl/top/dispatch_tile_register.sv",
    "build/eco-4.0/src/rtl/top/result_tile_register.sv",
    "build/eco-4.0/src/rtl/top/result_collector.sv",
    "build/eco-4.0/src/rtl/top/segment_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "segment_engine_tb",
    "files": [
      "build/eco-4.0/src/tb/segment_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco-4.0/src/tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=gaps +seed=1",
      "+test=store_full",
      "+test=flush",
      "+test=barrier",
      "+test=slots",
      "+test=reserved",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco-4.0/src/model/sbe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "multiply_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/segment_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "batch_row_cycles_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
