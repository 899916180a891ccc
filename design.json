{
  "top": "cdfe",
  "files": [
    "rtl/cdfe_pkg.sv",
    "rtl/cdfe_sync.sv",
    "rtl/cdfe_reset_sync.sv",
    "rtl/cdfe_clock_gate.sv",
    "rtl/cdfe_sram_coef.sv",
    "rtl/cdfe_sram_delay.sv",
    "rtl/cdfe_coef_store.sv",
    "rtl/cdfe_delay_store.sv",
    "rtl/cdfe_pix_ctrl.sv",
    "rtl/cdfe_apb.sv",
    "rtl/cdfe_capture.sv",
    "rtl/cdfe_stage_control.sv",
    "rtl/cdfe_lane.sv",
    "rtl/cdfe_estimator.sv",
    "rtl/cdfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdfe_tb",
    "files": [
      "tb/cdfe_tb_pkg.sv",
      "tb/cdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coef",
      "+test=resets",
      "+test=handshake",
      "+test=config",
      "+test=edges",
      "+test=black",
      "+test=banks",
      "+test=status",
      "+test=golden",
      "+test=update,tags,commit,breaks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
