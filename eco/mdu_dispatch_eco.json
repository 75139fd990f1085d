{
  "top": "mdu_dispatch",
  "files": [
    "build/eco/src/rtl/mdu_dispatch*.v",
    "build/eco/src/rtl/mdu_sram_handler.v",
    "build/eco/src/rtl/mdu_clock_gate.v",
    "build/eco/src/rtl/mdu_check_enable.v"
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
      "build/eco/src/rtl/mdu_top*.v",
      "build/eco/src/rtl/mdu_bank*.v",
      "build/eco/src/rtl/mdu_sram_payload.v",
      "build/eco/src/rtl/mdu_sram_link.v",
      "build/eco/src/tb/mdu_tb.sv"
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
    ],
    "instance": "dut.u_dispatch"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/mdu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mdu_dispatch.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
