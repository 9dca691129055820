{
  "top": "tsu",
  "files": [
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_ring_ram.sv",
    "rtl/tsu_cache_ram.sv",
    "rtl/tsu_apb.sv",
    "rtl/tsu_regs.sv",
    "rtl/tsu_cmd.sv",
    "rtl/tsu_extent.sv",
    "rtl/tsu_agen.sv",
    "rtl/tsu_xbar_wr.sv",
    "rtl/tsu_xbar_rd.sv",
    "rtl/tsu_overlap.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=streams",
      "+test=halos",
      "+test=lanes",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=5",
      "+test=both_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=done",
      "+test=cache_rate",
      "+test=ordering",
      "+test=rows"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "sdc/tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
