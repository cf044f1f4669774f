{
  "top": "charadrius_loe",
  "files": [
    "rtl/loe_sync.sv",
    "rtl/loe_reset_sync.sv",
    "rtl/loe_clock_gate.sv",
    "rtl/loe_sram_sp256x128.sv",
    "rtl/loe_sram_2p128x64.sv",
    "rtl/loe_lookup.sv",
    "rtl/loe_candidate.sv",
    "rtl/loe_window.sv",
    "rtl/loe_intake.sv",
    "rtl/loe_txn_table.sv",
    "rtl/loe_record_store.sv",
    "rtl/loe_commit_walk.sv",
    "rtl/loe_staging.sv",
    "rtl/loe_media.sv",
    "rtl/loe_apb_regs.sv",
    "rtl/charadrius_loe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "loe_tb",
    "files": [
      "sram/fakeram_256x128.sv",
      "sram/fakeregfile_128x64.sv",
      "tb/loe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=holds,stale_line",
      "+test=commits,walk_retry",
      "+test=many_txns",
      "+test=overflow",
      "+test=backpressure",
      "+test=directed +seed=1",
      "+test=apb +seed=2",
      "+test=random +seed=3",
      "+test=contention +seed=4",
      "+test=resets +seed=5 +verilator+rand+reset+2",
      "+test=reset_phases +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/loe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
