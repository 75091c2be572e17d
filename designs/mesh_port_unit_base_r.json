{
  "top": "mesh_port_unit",
  "files": [
    "build/eco/base_r/rtl/mesh_port_unit.v",
    "build/eco/base_r/rtl/mpu_*.v",
    "build/eco/base_r/rtl/clock_gate.v",
    "build/eco/base_r/rtl/sram_64x64_1r1w.v"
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
      "build/eco/base_r/rtl/zingel_cds.v",
      "build/eco/base_r/rtl/top_*.v",
      "build/eco/base_r/rtl/pair_slice.v",
      "build/eco/base_r/rtl/slice_*.v",
      "build/eco/base_r/rtl/reset_sync.v",
      "build/eco/base_r/rtl/sync_2ff.v",
      "build/eco/base_r/tb/cds_tb_pkg.sv",
      "build/eco/base_r/tb/zingel_cds_tb.sv"
    ],
    "inc": [
      "build/eco/base_r/tb"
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
    "config": "mk/repair.mk",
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
