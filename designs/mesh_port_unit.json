{
  "top": "mesh_port_unit",
  "files": [
    "rtl/mesh_port_unit.v",
    "rtl/mpu_*.v",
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
  "bench": {
    "top": "zingel_cds_tb",
    "files": [
      "rtl/zingel_cds.v",
      "rtl/top_*.v",
      "rtl/pair_slice.v",
      "rtl/slice_*.v",
      "rtl/reset_sync.v",
      "rtl/sync_2ff.v",
      "tb/cds_tb_pkg.sv",
      "tb/zingel_cds_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_mesh",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/mesh_port_unit.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
