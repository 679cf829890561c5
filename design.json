{
  "top": "xcorr_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_bit_delay.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_align.sv",
    "rtl/baseline.sv",
    "rtl/delay_model.sv",
    "rtl/delay_line.sv",
    "rtl/interp.sv",
    "rtl/xcorr_front.sv",
    "rtl/corr_pair.sv",
    "rtl/bank.sv",
    "rtl/normalizer.sv",
    "rtl/frame_ctrl.sv",
    "rtl/xcorr_back.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/xcorr_core.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/xcorr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lane0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xcorr_tb",
    "files": [
      "tb/xcorr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=latency,early_end_first_fold_reset",
      "+test=align_max_delay",
      "+test=model_straddle",
      "+test=disturb",
      "+test=ring",
      "+test=fold_read",
      "+test=resets",
      "+test=loss_in_fold,loss_after_apply,suspect_marker,early_end_first_fold_apply",
      "+test=lag_check",
      "+test=dark_channel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xcorr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
