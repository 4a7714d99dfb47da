{
  "top": "fes_top",
  "files": [
    "rtl/common/fes_pkg.sv",
    "rtl/common/fes_sram_256x34.sv",
    "rtl/common/fes_clkgate.sv",
    "rtl/common/fes_revision.sv",
    "rtl/common/fes_sync.sv",
    "rtl/common/fes_reset_sync.sv",
    "rtl/common/fes_reset_stage.sv",
    "rtl/phy/fes_phy.sv",
    "rtl/phy/fes_phy_crc16.sv",
    "rtl/phy/fes_phy_dsk_buffer.sv",
    "rtl/phy/fes_phy_dsk_read.sv",
    "rtl/phy/fes_phy_dsk_write.sv",
    "rtl/phy/fes_phy_event_counter.sv",
    "rtl/phy/fes_phy_feedthrough.sv",
    "rtl/phy/fes_phy_regs.sv",
    "rtl/phy/fes_phy_rx_align.sv",
    "rtl/phy/fes_phy_rx_overhead.sv",
    "rtl/phy/fes_phy_tx_overhead.sv",
    "rtl/map/fes_map.sv",
    "rtl/map/fes_map_context.sv",
    "rtl/map/fes_map_counter.sv",
    "rtl/map/fes_map_regs.sv",
    "rtl/map/fes_map_rx.sv",
    "rtl/map/fes_map_tx.sv",
    "rtl/top/fes_apb_crossing.sv",
    "rtl/top/fes_apb_slave.sv",
    "rtl/top/fes_top.sv",
    "rtl/top/fes_top_adder.sv",
    "rtl/top/fes_top_calendar.sv",
    "rtl/top/fes_top_deskew.sv",
    "rtl/top/fes_top_lookup.sv",
    "rtl/top/fes_top_regs.sv",
    "rtl/top/fes_top_reset.sv",
    "rtl/top/fes_top_sequencer.sv",
    "rtl/top/fes_top_station.sv",
    "rtl/top/fes_top_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fes_tb",
    "files": [
      "tb/fes_tb_pkg.sv",
      "tb/fes_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc16.hex",
      "tests/cases/overhead.hex",
      "tests/cases/sequencer.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs +rpf_hold",
      "+test=order",
      "+test=switch",
      "+test=switch2",
      "+test=refuse",
      "+test=rxswitch",
      "+test=skew +restart_offset",
      "+test=corereset",
      "+test=m4_reset_lock",
      "+test=fabric",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fes_model.py",
  "macros": [
    "fakeram7_256x34",
    "fes_phy",
    "fes_map"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fes_top/config.mk",
    "sdc": [
      "flow/sdc/fes_top_func.sdc"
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
