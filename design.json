{
  "top": "nilgiri_itic",
  "files": [
    "rtl/itic_clock_gate.v",
    "rtl/itic_sram_256x128.v",
    "rtl/itic_sram_256x34.v",
    "rtl/itic_sram_64x256.v",
    "rtl/itic_lane.v",
    "rtl/itic_lms.v",
    "rtl/itic_track.v",
    "rtl/itic_pack.v",
    "rtl/itic_seq.v",
    "rtl/nilgiri_itic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "itic_tb",
    "files": [
      "tb/itic_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases/lanes3"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=reset",
      "+test=config",
      "+test=edges",
      "+test=cuts",
      "+test=idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/itic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nilgiri_itic.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
