// ==============================================================
// cds_tb_pkg.sv   Bench classes of the Zingel-CDS testbench
// ==============================================================

`timescale 1ns/1ps

package cds_tb_pkg;
  `include "cds_types.svh"
  `include "cds_core_agent.svh"
  `include "cds_pair_agent.svh"
  `include "cds_mesh_agent.svh"
  `include "cds_ahb_master.svh"
  `include "cds_ref_model.svh"
  `include "cds_env.svh"
endpackage
