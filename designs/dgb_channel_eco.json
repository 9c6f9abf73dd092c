{
  "top": "dgb_channel",
  "files": [
    "build/eco/src/rtl/dgb_pkg.sv",
    "build/eco/src/rtl/dgb_channel.sv",
    "build/eco/src/rtl/dgb_clock_gate.sv",
    "build/eco/src/rtl/dgb_rd_align.sv",
    "build/eco/src/rtl/dgb_rd_check.sv",
    "build/eco/src/rtl/dgb_rd_enable.sv",
    "build/eco/src/rtl/dgb_rd_fifo.sv",
    "build/eco/src/rtl/dgb_rd_input.sv",
    "build/eco/src/rtl/dgb_rd_path.sv",
    "build/eco/src/rtl/dgb_regs.sv",
    "build/eco/src/rtl/dgb_retry_check.sv",
    "build/eco/src/rtl/dgb_retry_ctrl.sv",
    "build/eco/src/rtl/dgb_retry_queue.sv",
    "build/eco/src/rtl/dgb_retry_ram.sv",
    "build/eco/src/rtl/dgb_wr_crc.sv",
    "build/eco/src/rtl/dgb_wr_encode.sv",
    "build/eco/src/rtl/dgb_wr_input.sv",
    "build/eco/src/rtl/dgb_wr_path.sv",
    "build/eco/src/rtl/dgb_wr_shift.sv",
    "build/eco/src/rtl/dgb_wr_side.sv"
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
    "top": "dgb_tb",
    "files": [
      "build/eco/src/rtl/dgb_top.sv",
      "build/eco/src/rtl/dgb_cfg_regmap.sv",
      "build/eco/src/rtl/dgb_cfg_router.sv",
      "build/eco/src/rtl/dgb_skid_buffer.sv",
      "build/eco/src/rtl/dgb_station_channel.sv",
      "build/eco/src/rtl/dgb_station_dfi.sv",
      "build/eco/src/tb/dgb_ref_pkg.sv",
      "build/eco/src/tb/dgb_env_pkg.sv",
      "build/eco/src/tb/dgb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=eco",
      "+test=settings",
      "+test=align",
      "+test=resets",
      "+test=config",
      "+test=codes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/dgb_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dgb_channel/config.mk",
    "sdc": [
      "constraints/dgb_channel/flow.sdc"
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
