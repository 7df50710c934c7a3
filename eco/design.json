{
  "top": "salzburg_de",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sync_cell.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/sram_256x32.v",
    "build/eco/src/rtl/sram_64x64.v",
    "build/eco/src/rtl/line_store.v",
    "build/eco/src/rtl/tap_store.v",
    "build/eco/src/rtl/interpolator.v",
    "build/eco/src/rtl/correlator.v",
    "build/eco/src/rtl/cordic.v",
    "build/eco/src/rtl/lag_update.v",
    "build/eco/src/rtl/search_control.v",
    "build/eco/src/rtl/result_buffer.v",
    "build/eco/src/rtl/readback_mux.v",
    "build/eco/src/rtl/engine.v",
    "build/eco/src/rtl/ingest.v",
    "build/eco/src/rtl/result_merge.v",
    "build/eco/src/rtl/apb_bridge.v",
    "build/eco/src/rtl/control_registers.v",
    "build/eco/src/rtl/bist_access.v",
    "build/eco/src/rtl/pass_through.v",
    "build/eco/src/rtl/salzburg_de.v"
  ],
  "inc": [],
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
      "build/eco/src/tb/salzburg_de_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=mixed +cases=tests/cases/eco",
      "+test=deal +cases=tests/cases/eco",
      "+test=quarter +cases=tests/cases/eco",
      "+test=resets +cases=tests/cases/eco",
      "+test=backpressure +seed=2 +cases=tests/cases/eco",
      "+test=malformed +cases=tests/cases/eco",
      "+test=taps +cases=tests/cases/eco",
      "+test=bist +cases=tests/cases/eco",
      "+test=apb +cases=tests/cases/eco",
      "+test=pass +cases=tests/cases/eco",
      "+test=damping +cases=tests/cases/eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/salzburg_de_model.py",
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
