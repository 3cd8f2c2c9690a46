{
  "top": "bragg_locator",
  "files": [
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/regs.sv",
    "rtl/ingest.sv",
    "rtl/sobel.sv",
    "rtl/vote_gen.sv",
    "rtl/vote_xbar.sv",
    "rtl/acc_bank.sv",
    "rtl/peak.sv",
    "rtl/bragg_locator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.519,
      "target_ns": 7.519
    },
    {
      "port": "cfg_clk",
      "period_ns": 15.038,
      "target_ns": 15.038
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bragg_locator_tb",
    "files": [
      "tb/bragg_locator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=malformed",
      "+test=saturate",
      "+test=disk_ring",
      "+test=regs",
      "+test=reset_core +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=reset_both +seed=5",
      "+test=release_before_write",
      "+test=reset_span +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bragg_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_worst_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
