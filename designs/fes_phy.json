{
  "top": "fes_phy",
  "files": [
    "rtl/common/fes_pkg.sv",
    "rtl/common/fes_sram_256x34.sv",
    "rtl/common/fes_clkgate.sv",
    "rtl/common/fes_revision.sv",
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
    "rtl/phy/fes_phy_tx_overhead.sv"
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
    "top": "fes_phy_tb",
    "files": [
      "tb/fes_phy_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc16.hex",
      "tests/cases/overhead.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=standard",
      "+test=lock,omf_offset",
      "+test=multiframe",
      "+test=deskew",
      "+test=deskew_mixed +loop_cycles=27",
      "+test=overflow",
      "+test=transmit",
      "+test=registers +ft_enable=0",
      "+test=reset",
      "+test=rpf_sent",
      "+test=rpf_received",
      "+test=rpf_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fes_model.py",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fes_phy/config.mk",
    "sdc": [
      "flow/sdc/fes_phy_func.sdc"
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
