{
  "top": "zingel_cds",
  "files": [
    "build/eco/base_r/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "sclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "frst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "srst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zingel_cds_tb",
    "files": [
      "build/eco/base_r/tb/cds_tb_pkg.sv",
      "build/eco/base_r/tb/zingel_cds_tb.sv"
    ],
    "inc": [
      "build/eco/base_r/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lockstep +seed=1",
      "+test=compare +seed=2",
      "+test=split +seed=3",
      "+test=switch +seed=4",
      "+test=snoop +seed=5",
      "+test=isolation +seed=6",
      "+test=workload +seed=7",
      "+test=latency +seed=8",
      "+test=reset +seed=9",
      "+test=fault +seed=10",
      "+test=ahb +seed=11",
      "+test=model +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cds_ref_model.svh",
  "macros": [
    "fakeregfile_64x64",
    "pair_slice",
    "mesh_port_unit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/repair.mk",
    "sdc": [
      "constraints/base_r/zingel_cds.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
