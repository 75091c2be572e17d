{
  "top": "pair_slice",
  "files": [
    "rtl/pair_slice.v",
    "rtl/slice_*.v",
    "rtl/clock_gate.v",
    "rtl/sram_64x64_1r1w.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "frst_sync_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/pair_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
