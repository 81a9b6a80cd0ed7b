{
  "top": "phecda_chip",
  "files": [
    "rtl/centroid_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/depth_tx.sv",
    "rtl/frame_ctrl.sv",
    "rtl/gate_bin.sv",
    "rtl/hist_bank.sv",
    "rtl/hist_xbar.sv",
    "rtl/lane_rx.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/peak_engine.sv",
    "rtl/phecda_chip.sv",
    "rtl/phecda_core.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_regs.sv",
    "rtl/sram_512x64.sv",
    "rtl/state_port.sv",
    "rtl/sync_2ff.sv",
    "rtl/vote_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lane0_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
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
    "top": "phecda_tb",
    "files": [
      "tb/phecda_tb_pkg.sv",
      "tb/ring_chip.sv",
      "tb/phecda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "plusargs": [
      "+test=sustained +period_ns=8.695",
      "+test=sustained_125 +period_ns=8.0",
      "+test=tracking +period_ns=8.695",
      "+test=window_edges +period_ns=8.695",
      "+test=hot_pixel +period_ns=8.695",
      "+test=frames +period_ns=8.695",
      "+test=resets +seed=3 +period_ns=8.695",
      "+test=reset_phases +seed=7 +period_ns=8.695",
      "+test=ring +seed=11 +period_ns=8.695",
      "+test=protocol +seed=5 +period_ns=8.695",
      "+test=lane_flags +seed=13 +period_ns=8.695",
      "+test=flag_resets +seed=17 +period_ns=8.695"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/phecda_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_125.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
