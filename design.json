{
  "top": "cdf_emulator",
  "files": [
    "rtl/cdf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/regfile_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/symbol_intake.sv",
    "rtl/context_store.sv",
    "rtl/context_adapt.sv",
    "rtl/cost_generator.sv",
    "rtl/cost_queue.sv",
    "rtl/cdf_lane.sv",
    "rtl/saved_context_store.sv",
    "rtl/context_copy.sv",
    "rtl/core_counters.sv",
    "rtl/fabric_core_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdf_emulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdf_emulator_tb",
    "files": [
      "tb/cdf_emulator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=frames",
      "+test=host",
      "+test=invalid",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=protocol",
      "+test=abort"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cdf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
