{
  "top": "dalry_eca",
  "files": [
    "rtl/eca_coeffs_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/afe_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/decimator.sv",
    "rtl/tx_history.sv",
    "rtl/interpolator.sv",
    "rtl/drift_tracker.sv",
    "rtl/level_history.sv",
    "rtl/correlator_lane.sv",
    "rtl/coarse_correlator.sv",
    "rtl/apb_slave.sv",
    "rtl/csr.sv",
    "rtl/sequencer.sv",
    "rtl/dalry_eca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_fclk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_apb",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dalry_eca_tb",
    "files": [
      "tb/eca_model_pkg.sv",
      "tb/dalry_eca_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lags",
      "+test=range",
      "+test=inverted",
      "+test=fullscale",
      "+test=nopeak",
      "+test=slips",
      "+test=resets",
      "+test=registers +then=defaults",
      "+test=drift +rx_ppm=150",
      "+test=lags +rx_phase=0.97",
      "+test=drift +rx_ppm=-150 +rx_phase=0.62"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/eca_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
