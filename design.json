{
  "top": "ossining_chip",
  "files": [
    "rtl/ossining_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p512x64.sv",
    "rtl/sram_2p256x32.sv",
    "rtl/sram_2p512x32.sv",
    "rtl/reset_ctrl.sv",
    "rtl/cluster_fifo.sv",
    "rtl/input_port.sv",
    "rtl/bank_writer.sv",
    "rtl/frame_control.sv",
    "rtl/group_dispatch.sv",
    "rtl/overlap_crossbar.sv",
    "rtl/lane_cost_row.sv",
    "rtl/lane_auction.sv",
    "rtl/lane_point_builder.sv",
    "rtl/match_lane.sv",
    "rtl/output_collector.sv",
    "rtl/point_fifo.sv",
    "rtl/output_port.sv",
    "rtl/config_regs.sv",
    "rtl/status_regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/ossining_core.sv",
    "rtl/ossining_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "clk_io",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ossining_tb",
    "files": [
      "tb/ossining_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regions32",
      "+test=uniform",
      "+test=smoke",
      "+test=markers",
      "+test=config",
      "+test=groups",
      "+test=regions",
      "+test=throttle +seed=3",
      "+test=resets +seed=5",
      "+test=bist +seed=7",
      "+test=jtag +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ossining_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_words_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
