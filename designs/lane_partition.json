{
  "top": "lane_partition",
  "files": [
    "rtl/atrato_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_rx.sv",
    "rtl/elastic_buffer.sv",
    "rtl/frame_unpack.sv",
    "rtl/raw_history.sv",
    "rtl/matched_filter.sv",
    "rtl/xtalk_cancel.sv",
    "rtl/partition_config.sv",
    "rtl/ve_store.sv",
    "rtl/beam_walk.sv",
    "rtl/beam_channel.sv",
    "rtl/lane_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.44,
      "target_ns": 7.44
    },
    {
      "port": "clk_rx",
      "period_ns": 156.2,
      "target_ns": 156.2
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atrato_tb",
    "files": [
      "rtl/reg_port.sv",
      "rtl/control_regs.sv",
      "rtl/beam_sequencer.sv",
      "rtl/combiner.sv",
      "rtl/gain.sv",
      "rtl/beam_output.sv",
      "rtl/atrato_bf.sv",
      "tb/lane_driver.sv",
      "tb/reg_host.sv",
      "tb/atrato_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_reg",
      "+test=reset_all",
      "+test=lane_fault",
      "+test=backpressure",
      "+test=config",
      "+test=dead_lane",
      "+test=lost_last_frame",
      "+test=gain_ramp"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/atrato_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane_partition/config.mk",
    "sdc": [
      "constraints/lane_partition.func.sdc"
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
