{
  "top": "dijon_wdrc",
  "files": [
    "rtl/wdrc_clock_gate.v",
    "rtl/wdrc_sync.v",
    "rtl/wdrc_reset_sync.v",
    "rtl/wdrc_async_fifo.v",
    "rtl/wdrc_ring.v",
    "rtl/wdrc_regs.v",
    "rtl/wdrc_bank64.v",
    "rtl/wdrc_bank32.v",
    "rtl/wdrc_lane.v",
    "rtl/wdrc_seq.v",
    "rtl/wdrc_in.v",
    "rtl/wdrc_out.v",
    "rtl/wdrc_solver.v",
    "rtl/dijon_wdrc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dijon_wdrc_tb",
    "files": [
      "tb/dijon_wdrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=ring_rst",
      "+test=ring_rules"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wdrc.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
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
