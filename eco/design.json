{
  "top": "dalry_eca",
  "files": [
    "build/dalry_eca/functional_eco/rtl/eca_coeffs_pkg.sv",
    "build/dalry_eca/functional_eco/rtl/sync_2ff.sv",
    "build/dalry_eca/functional_eco/rtl/reset_sync.sv",
    "build/dalry_eca/functional_eco/rtl/clock_gate.sv",
    "build/dalry_eca/functional_eco/rtl/sram_2p_512x16.sv",
    "build/dalry_eca/functional_eco/rtl/sram_1p_512x16.sv",
    "build/dalry_eca/functional_eco/rtl/afe_capture.sv",
    "build/dalry_eca/functional_eco/rtl/rx_fifo.sv",
    "build/dalry_eca/functional_eco/rtl/decimator.sv",
    "build/dalry_eca/functional_eco/rtl/tx_history.sv",
    "build/dalry_eca/functional_eco/rtl/interpolator.sv",
    "build/dalry_eca/functional_eco/rtl/drift_tracker.sv",
    "build/dalry_eca/functional_eco/rtl/level_history.sv",
    "build/dalry_eca/functional_eco/rtl/correlator_lane.sv",
    "build/dalry_eca/functional_eco/rtl/coarse_correlator.sv",
    "build/dalry_eca/functional_eco/rtl/apb_slave.sv",
    "build/dalry_eca/functional_eco/rtl/csr.sv",
    "build/dalry_eca/functional_eco/rtl/sequencer.sv",
    "build/dalry_eca/functional_eco/rtl/dalry_eca.sv"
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
      "build/dalry_eca/functional_eco/tb/eca_model_pkg.sv",
      "build/dalry_eca/functional_eco/tb/dalry_eca_tb.sv"
    ],
    "inc": [
      "build/dalry_eca/functional_eco/tb"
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
      "+test=registers +then=restart",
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
