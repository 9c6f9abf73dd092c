{
  "top": "dgb_top",
  "files": [
    "rtl/dgb_pkg.sv",
    "rtl/dgb_cfg_regmap.sv",
    "rtl/dgb_cfg_router.sv",
    "rtl/dgb_channel.sv",
    "rtl/dgb_clock_gate.sv",
    "rtl/dgb_rd_align.sv",
    "rtl/dgb_rd_check.sv",
    "rtl/dgb_rd_enable.sv",
    "rtl/dgb_rd_fifo.sv",
    "rtl/dgb_rd_input.sv",
    "rtl/dgb_rd_path.sv",
    "rtl/dgb_regs.sv",
    "rtl/dgb_retry_check.sv",
    "rtl/dgb_retry_ctrl.sv",
    "rtl/dgb_retry_queue.sv",
    "rtl/dgb_retry_ram.sv",
    "rtl/dgb_reset_stage.sv",
    "rtl/dgb_skid_buffer.sv",
    "rtl/dgb_station_channel.sv",
    "rtl/dgb_station_dfi.sv",
    "rtl/dgb_top.sv",
    "rtl/dgb_wr_crc.sv",
    "rtl/dgb_wr_encode.sv",
    "rtl/dgb_wr_input.sv",
    "rtl/dgb_wr_path.sv",
    "rtl/dgb_wr_shift.sv",
    "rtl/dgb_wr_side.sv"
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
      "tb/dgb_ref_pkg.sv",
      "tb/dgb_env_pkg.sv",
      "tb/dgb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=retry",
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
  "model": "tb/dgb_ref_pkg.sv",
  "macros": [
    "dgb_channel",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dgb_top/config.mk",
    "sdc": [
      "constraints/dgb_top/func.sdc"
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
