{
  "top": "fes_map",
  "files": [
    "rtl/common/fes_pkg.sv",
    "rtl/common/fes_clkgate.sv",
    "rtl/common/fes_revision.sv",
    "rtl/common/fes_reset_stage.sv",
    "rtl/map/fes_map.sv",
    "rtl/map/fes_map_context.sv",
    "rtl/map/fes_map_counter.sv",
    "rtl/map/fes_map_regs.sv",
    "rtl/map/fes_map_rx.sv",
    "rtl/map/fes_map_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fes_map_tb",
    "files": [
      "tb/fes_map_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=receive",
      "+test=transmit",
      "+test=counters",
      "+test=registers",
      "+test=workload",
      "+test=reset",
      "+test=carry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fes_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fes_map/config.mk",
    "sdc": [
      "flow/sdc/fes_map_func.sdc"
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
