{
  "top": "salzburg_de",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x32.v",
    "rtl/sram_64x64.v",
    "rtl/line_store.v",
    "rtl/tap_store.v",
    "rtl/interpolator.v",
    "rtl/correlator.v",
    "rtl/cordic.v",
    "rtl/lag_update.v",
    "rtl/search_control.v",
    "rtl/result_buffer.v",
    "rtl/readback_mux.v",
    "rtl/engine.v",
    "rtl/ingest.v",
    "rtl/result_merge.v",
    "rtl/apb_bridge.v",
    "rtl/control_registers.v",
    "rtl/bist_access.v",
    "rtl/pass_through.v",
    "rtl/salzburg_de.v"
  ],
  "inc": [],
  "defines": {
    "SALZBURG_DE_ENGINES": "4"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salzburg_de_tb",
    "files": [
      "tb/salzburg_de_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=deal",
      "+test=quarter",
      "+test=resets",
      "+test=backpressure +seed=2",
      "+test=malformed",
      "+test=taps",
      "+test=bist",
      "+test=apb",
      "+test=pass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/salzburg_de_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
