{
  "top": "mdu_top",
  "files": [
    "rtl/mdu_top*.v",
    "rtl/mdu_bank*.v",
    "rtl/mdu_sram_payload.v",
    "rtl/mdu_sram_link.v",
    "rtl/mdu_dispatch*.v",
    "rtl/mdu_sram_handler.v",
    "rtl/mdu_clock_gate.v",
    "rtl/mdu_check_enable.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mdu_tb",
    "files": [
      "tb/mdu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=l0",
      "+test=l1",
      "+test=l15",
      "+test=release_burst",
      "+test=cancel",
      "+test=reset",
      "+test=stale",
      "+test=config",
      "+test=mixed",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdu_model.py",
  "macros": [
    "mdu_bank",
    "mdu_dispatch",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mdu_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
