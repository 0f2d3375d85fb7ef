{
  "top": "multiply_tile",
  "files": [
    "rtl/common/sbe_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/tile/processing_element.sv",
    "rtl/tile/mac_array.sv",
    "rtl/tile/pooling_unit.sv",
    "rtl/tile/output_scaler.sv",
    "rtl/tile/dispatch_port.sv",
    "rtl/tile/row_buffer.sv",
    "rtl/tile/weight_store.sv",
    "rtl/tile/scale_store.sv",
    "rtl/tile/array_sequencer.sv",
    "rtl/tile/result_port.sv",
    "rtl/tile/multiply_tile.sv"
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
      "rtl/common/sram_256x128.sv",
      "rtl/top/segment_input_port.sv",
      "rtl/top/bucketing_unit.sv",
      "rtl/top/bin_store.sv",
      "rtl/top/dispatch_unit.sv",
      "rtl/top/dispatch_tile_register.sv",
      "rtl/top/result_tile_register.sv",
      "rtl/top/result_collector.sv",
      "rtl/top/segment_engine.sv",
      "tb/segment_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_nw",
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
  "model": "model/sbe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/multiply_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
