// ==============================================================
// zingel_cds.v   Coherence domain splitter top level
// ==============================================================

module zingel_cds (
  // Clocks, resets and test
  input  wire           fclk,
  input  wire           sclk,
  input  wire           frst_n,
  input  wire           srst_n,
  input  wire           test_mode,
  input  wire           scan_en,
  input  wire [7:0]     scan_in,
  output wire [7:0]     scan_out,

  // Core 0
  input  wire           core0_req_valid,
  input  wire [95:0]    core0_req_flit,
  input  wire           core0_wdat_valid,
  input  wire [143:0]   core0_wdat_flit,
  input  wire           core0_srsp_valid,
  input  wire [15:0]    core0_srsp_flit,
  input  wire           core0_rsp_credit,
  input  wire           core0_snp_credit,
  output wire           core0_rsp_valid,
  output wire [159:0]   core0_rsp_flit,
  output wire           core0_snp_valid,
  output wire [63:0]    core0_snp_flit,
  output wire           core0_req_credit,
  output wire           core0_wdat_credit,
  output wire           core0_srsp_credit,

  // Core 1
  input  wire           core1_req_valid,
  input  wire [95:0]    core1_req_flit,
  input  wire           core1_wdat_valid,
  input  wire [143:0]   core1_wdat_flit,
  input  wire           core1_srsp_valid,
  input  wire [15:0]    core1_srsp_flit,
  input  wire           core1_rsp_credit,
  input  wire           core1_snp_credit,
  output wire           core1_rsp_valid,
  output wire [159:0]   core1_rsp_flit,
  output wire           core1_snp_valid,
  output wire [63:0]    core1_snp_flit,
  output wire           core1_req_credit,
  output wire           core1_wdat_credit,
  output wire           core1_srsp_credit,

  // Core 2
  input  wire           core2_req_valid,
  input  wire [95:0]    core2_req_flit,
  input  wire           core2_wdat_valid,
  input  wire [143:0]   core2_wdat_flit,
  input  wire           core2_srsp_valid,
  input  wire [15:0]    core2_srsp_flit,
  input  wire           core2_rsp_credit,
  input  wire           core2_snp_credit,
  output wire           core2_rsp_valid,
  output wire [159:0]   core2_rsp_flit,
  output wire           core2_snp_valid,
  output wire [63:0]    core2_snp_flit,
  output wire           core2_req_credit,
  output wire           core2_wdat_credit,
  output wire           core2_srsp_credit,

  // Core 3
  input  wire           core3_req_valid,
  input  wire [95:0]    core3_req_flit,
  input  wire           core3_wdat_valid,
  input  wire [143:0]   core3_wdat_flit,
  input  wire           core3_srsp_valid,
  input  wire [15:0]    core3_srsp_flit,
  input  wire           core3_rsp_credit,
  input  wire           core3_snp_credit,
  output wire           core3_rsp_valid,
  output wire [159:0]   core3_rsp_flit,
  output wire           core3_snp_valid,
  output wire [63:0]    core3_snp_flit,
  output wire           core3_req_credit,
  output wire           core3_wdat_credit,
  output wire           core3_srsp_credit,

  // Core 4
  input  wire           core4_req_valid,
  input  wire [95:0]    core4_req_flit,
  input  wire           core4_wdat_valid,
  input  wire [143:0]   core4_wdat_flit,
  input  wire           core4_srsp_valid,
  input  wire [15:0]    core4_srsp_flit,
  input  wire           core4_rsp_credit,
  input  wire           core4_snp_credit,
  output wire           core4_rsp_valid,
  output wire [159:0]   core4_rsp_flit,
  output wire           core4_snp_valid,
  output wire [63:0]    core4_snp_flit,
  output wire           core4_req_credit,
  output wire           core4_wdat_credit,
  output wire           core4_srsp_credit,

  // Core 5
  input  wire           core5_req_valid,
  input  wire [95:0]    core5_req_flit,
  input  wire           core5_wdat_valid,
  input  wire [143:0]   core5_wdat_flit,
  input  wire           core5_srsp_valid,
  input  wire [15:0]    core5_srsp_flit,
  input  wire           core5_rsp_credit,
  input  wire           core5_snp_credit,
  output wire           core5_rsp_valid,
  output wire [159:0]   core5_rsp_flit,
  output wire           core5_snp_valid,
  output wire [63:0]    core5_snp_flit,
  output wire           core5_req_credit,
  output wire           core5_wdat_credit,
  output wire           core5_srsp_credit,

  // Core 6
  input  wire           core6_req_valid,
  input  wire [95:0]    core6_req_flit,
  input  wire           core6_wdat_valid,
  input  wire [143:0]   core6_wdat_flit,
  input  wire           core6_srsp_valid,
  input  wire [15:0]    core6_srsp_flit,
  input  wire           core6_rsp_credit,
  input  wire           core6_snp_credit,
  output wire           core6_rsp_valid,
  output wire [159:0]   core6_rsp_flit,
  output wire           core6_snp_valid,
  output wire [63:0]    core6_snp_flit,
  output wire           core6_req_credit,
  output wire           core6_wdat_credit,
  output wire           core6_srsp_credit,

  // Core 7
  input  wire           core7_req_valid,
  input  wire [95:0]    core7_req_flit,
  input  wire           core7_wdat_valid,
  input  wire [143:0]   core7_wdat_flit,
  input  wire           core7_srsp_valid,
  input  wire [15:0]    core7_srsp_flit,
  input  wire           core7_rsp_credit,
  input  wire           core7_snp_credit,
  output wire           core7_rsp_valid,
  output wire [159:0]   core7_rsp_flit,
  output wire           core7_snp_valid,
  output wire [63:0]    core7_snp_flit,
  output wire           core7_req_credit,
  output wire           core7_wdat_credit,
  output wire           core7_srsp_credit,

  // Mesh port 0
  output wire           mesh0_req_valid,
  output wire [95:0]    mesh0_req_flit,
  output wire           mesh0_req_agent,
  output wire           mesh0_wdat_valid,
  output wire [143:0]   mesh0_wdat_flit,
  output wire           mesh0_wdat_agent,
  output wire           mesh0_srsp_valid,
  output wire [15:0]    mesh0_srsp_flit,
  output wire [1:0]     mesh0_srsp_agents,
  output wire           mesh0_rsp_credit,
  output wire           mesh0_snp_credit,
  input  wire           mesh0_rsp_valid,
  input  wire [159:0]   mesh0_rsp_flit,
  input  wire           mesh0_snp_valid,
  input  wire [63:0]    mesh0_snp_flit,
  input  wire [1:0]     mesh0_snp_agents,
  input  wire           mesh0_req_credit,
  input  wire           mesh0_wdat_credit,
  input  wire           mesh0_srsp_credit,

  // Mesh port 1
  output wire           mesh1_req_valid,
  output wire [95:0]    mesh1_req_flit,
  output wire           mesh1_req_agent,
  output wire           mesh1_wdat_valid,
  output wire [143:0]   mesh1_wdat_flit,
  output wire           mesh1_wdat_agent,
  output wire           mesh1_srsp_valid,
  output wire [15:0]    mesh1_srsp_flit,
  output wire [1:0]     mesh1_srsp_agents,
  output wire           mesh1_rsp_credit,
  output wire           mesh1_snp_credit,
  input  wire           mesh1_rsp_valid,
  input  wire [159:0]   mesh1_rsp_flit,
  input  wire           mesh1_snp_valid,
  input  wire [63:0]    mesh1_snp_flit,
  input  wire [1:0]     mesh1_snp_agents,
  input  wire           mesh1_req_credit,
  input  wire           mesh1_wdat_credit,
  input  wire           mesh1_srsp_credit,

  // Mesh port 2
  output wire           mesh2_req_valid,
  output wire [95:0]    mesh2_req_flit,
  output wire           mesh2_req_agent,
  output wire           mesh2_wdat_valid,
  output wire [143:0]   mesh2_wdat_flit,
  output wire           mesh2_wdat_agent,
  output wire           mesh2_srsp_valid,
  output wire [15:0]    mesh2_srsp_flit,
  output wire [1:0]     mesh2_srsp_agents,
  output wire           mesh2_rsp_credit,
  output wire           mesh2_snp_credit,
  input  wire           mesh2_rsp_valid,
  input  wire [159:0]   mesh2_rsp_flit,
  input  wire           mesh2_snp_valid,
  input  wire [63:0]    mesh2_snp_flit,
  input  wire [1:0]     mesh2_snp_agents,
  input  wire           mesh2_req_credit,
  input  wire           mesh2_wdat_credit,
  input  wire           mesh2_srsp_credit,

  // Mesh port 3
  output wire           mesh3_req_valid,
  output wire [95:0]    mesh3_req_flit,
  output wire           mesh3_req_agent,
  output wire           mesh3_wdat_valid,
  output wire [143:0]   mesh3_wdat_flit,
  output wire           mesh3_wdat_agent,
  output wire           mesh3_srsp_valid,
  output wire [15:0]    mesh3_srsp_flit,
  output wire [1:0]     mesh3_srsp_agents,
  output wire           mesh3_rsp_credit,
  output wire           mesh3_snp_credit,
  input  wire           mesh3_rsp_valid,
  input  wire [159:0]   mesh3_rsp_flit,
  input  wire           mesh3_snp_valid,
  input  wire [63:0]    mesh3_snp_flit,
  input  wire [1:0]     mesh3_snp_agents,
  input  wire           mesh3_req_credit,
  input  wire           mesh3_wdat_credit,
  input  wire           mesh3_srsp_credit,

  // AHB-Lite slave
  input  wire           ahb_hsel,
  input  wire [31:0]    ahb_haddr,
  input  wire [1:0]     ahb_htrans,
  input  wire           ahb_hwrite,
  input  wire [2:0]     ahb_hsize,
  input  wire [31:0]    ahb_hwdata,
  input  wire           ahb_hready,
  output wire           ahb_hreadyout,
  output wire [31:0]    ahb_hrdata,
  output wire           ahb_hresp,

  // Safety island
  output wire           si_fault,
  output wire [3:0]     si_fault_status
);

  // ============================================================
  // Resets
  // ============================================================

  wire           frst_sync_n;
  wire           srst_fclk_sync_n;
  wire           srst_sclk_sync_n;

  reset_sync u_frst_sync (
    .clk        (fclk),
    .arst_n     (frst_n),
    .test_mode  (test_mode),
    .rst_sync_n (frst_sync_n)
  );

  reset_sync u_srst_fclk_sync (
    .clk        (fclk),
    .arst_n     (srst_n),
    .test_mode  (test_mode),
    .rst_sync_n (srst_fclk_sync_n)
  );

  reset_sync u_srst_sclk_sync (
    .clk        (sclk),
    .arst_n     (srst_n),
    .test_mode  (test_mode),
    .rst_sync_n (srst_sclk_sync_n)
  );

  // ============================================================
  // Pair control and status
  // ============================================================

  wire [3:0]     ctl_lockstep;
  wire [7:0]     ctl_lag;
  wire [3:0]     ctl_drain;
  wire [3:0]     ctl_run;
  wire [3:0]     ctl_restart;
  wire [3:0]     ctl_snp_hold;
  wire [3:0]     ctl_fence;
  wire [3:0]     sts_idle;
  wire [3:0]     sts_req_idle;
  wire [3:0]     sts_credits_home;
  wire [3:0]     sts_fenced;
  wire [3:0]     sts_fence_idle;
  wire [3:0]     sts_mismatch;
  wire [3:0]     sts_slice_error;
  wire [3:0]     sts_snp_idle;
  wire [3:0]     sts_mesh_error;

  // ============================================================
  // Pair slices
  // ============================================================

  // Slice 0 toward the spine
  wire           slice0_up_req_valid;
  wire [95:0]    slice0_up_req_flit;
  wire           slice0_up_req_agent;
  wire [5:0]     slice0_up_req_ott;
  wire           slice0_up_wdat_valid;
  wire [143:0]   slice0_up_wdat_flit;
  wire           slice0_up_wdat_agent;
  wire           slice0_up_srsp_valid;
  wire [15:0]    slice0_up_srsp_flit;
  wire           slice0_up_srsp_agent;
  wire           slice0_up_rsp_credit;
  wire           slice0_up_snp_credit;

  // Spine toward slice 0
  wire           spine0_dn_rsp_valid;
  wire [159:0]   spine0_dn_rsp_flit;
  wire           spine0_dn_rsp_owner;
  wire [5:0]     spine0_dn_rsp_ott;
  wire           spine0_dn_snp_valid;
  wire [63:0]    spine0_dn_snp_flit;
  wire [1:0]     spine0_dn_snp_cores;
  wire           spine0_dn_req_credit;
  wire           spine0_dn_wdat_credit;

  // Slice 1 toward the spine
  wire           slice1_up_req_valid;
  wire [95:0]    slice1_up_req_flit;
  wire           slice1_up_req_agent;
  wire [5:0]     slice1_up_req_ott;
  wire           slice1_up_wdat_valid;
  wire [143:0]   slice1_up_wdat_flit;
  wire           slice1_up_wdat_agent;
  wire           slice1_up_srsp_valid;
  wire [15:0]    slice1_up_srsp_flit;
  wire           slice1_up_srsp_agent;
  wire           slice1_up_rsp_credit;
  wire           slice1_up_snp_credit;

  // Spine toward slice 1
  wire           spine1_dn_rsp_valid;
  wire [159:0]   spine1_dn_rsp_flit;
  wire           spine1_dn_rsp_owner;
  wire [5:0]     spine1_dn_rsp_ott;
  wire           spine1_dn_snp_valid;
  wire [63:0]    spine1_dn_snp_flit;
  wire [1:0]     spine1_dn_snp_cores;
  wire           spine1_dn_req_credit;
  wire           spine1_dn_wdat_credit;

  // Slice 2 toward the spine
  wire           slice2_up_req_valid;
  wire [95:0]    slice2_up_req_flit;
  wire           slice2_up_req_agent;
  wire [5:0]     slice2_up_req_ott;
  wire           slice2_up_wdat_valid;
  wire [143:0]   slice2_up_wdat_flit;
  wire           slice2_up_wdat_agent;
  wire           slice2_up_srsp_valid;
  wire [15:0]    slice2_up_srsp_flit;
  wire           slice2_up_srsp_agent;
  wire           slice2_up_rsp_credit;
  wire           slice2_up_snp_credit;

  // Spine toward slice 2
  wire           spine2_dn_rsp_valid;
  wire [159:0]   spine2_dn_rsp_flit;
  wire           spine2_dn_rsp_owner;
  wire [5:0]     spine2_dn_rsp_ott;
  wire           spine2_dn_snp_valid;
  wire [63:0]    spine2_dn_snp_flit;
  wire [1:0]     spine2_dn_snp_cores;
  wire           spine2_dn_req_credit;
  wire           spine2_dn_wdat_credit;

  // Slice 3 toward the spine
  wire           slice3_up_req_valid;
  wire [95:0]    slice3_up_req_flit;
  wire           slice3_up_req_agent;
  wire [5:0]     slice3_up_req_ott;
  wire           slice3_up_wdat_valid;
  wire [143:0]   slice3_up_wdat_flit;
  wire           slice3_up_wdat_agent;
  wire           slice3_up_srsp_valid;
  wire [15:0]    slice3_up_srsp_flit;
  wire           slice3_up_srsp_agent;
  wire           slice3_up_rsp_credit;
  wire           slice3_up_snp_credit;

  // Spine toward slice 3
  wire           spine3_dn_rsp_valid;
  wire [159:0]   spine3_dn_rsp_flit;
  wire           spine3_dn_rsp_owner;
  wire [5:0]     spine3_dn_rsp_ott;
  wire           spine3_dn_snp_valid;
  wire [63:0]    spine3_dn_snp_flit;
  wire [1:0]     spine3_dn_snp_cores;
  wire           spine3_dn_req_credit;
  wire           spine3_dn_wdat_credit;

  pair_slice u_slice0 (
    .fclk              (fclk),
    .frst_sync_n       (frst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0]),
    .scan_out          (scan_out[0]),
    .core0_req_valid   (core0_req_valid),
    .core0_req_flit    (core0_req_flit),
    .core0_wdat_valid  (core0_wdat_valid),
    .core0_wdat_flit   (core0_wdat_flit),
    .core0_srsp_valid  (core0_srsp_valid),
    .core0_srsp_flit   (core0_srsp_flit),
    .core0_rsp_credit  (core0_rsp_credit),
    .core0_snp_credit  (core0_snp_credit),
    .core0_rsp_valid   (core0_rsp_valid),
    .core0_rsp_flit    (core0_rsp_flit),
    .core0_snp_valid   (core0_snp_valid),
    .core0_snp_flit    (core0_snp_flit),
    .core0_req_credit  (core0_req_credit),
    .core0_wdat_credit (core0_wdat_credit),
    .core0_srsp_credit (core0_srsp_credit),
    .core1_req_valid   (core1_req_valid),
    .core1_req_flit    (core1_req_flit),
    .core1_wdat_valid  (core1_wdat_valid),
    .core1_wdat_flit   (core1_wdat_flit),
    .core1_srsp_valid  (core1_srsp_valid),
    .core1_srsp_flit   (core1_srsp_flit),
    .core1_rsp_credit  (core1_rsp_credit),
    .core1_snp_credit  (core1_snp_credit),
    .core1_rsp_valid   (core1_rsp_valid),
    .core1_rsp_flit    (core1_rsp_flit),
    .core1_snp_valid   (core1_snp_valid),
    .core1_snp_flit    (core1_snp_flit),
    .core1_req_credit  (core1_req_credit),
    .core1_wdat_credit (core1_wdat_credit),
    .core1_srsp_credit (core1_srsp_credit),
    .up_req_valid      (slice0_up_req_valid),
    .up_req_flit       (slice0_up_req_flit),
    .up_req_agent      (slice0_up_req_agent),
    .up_req_ott        (slice0_up_req_ott),
    .up_wdat_valid     (slice0_up_wdat_valid),
    .up_wdat_flit      (slice0_up_wdat_flit),
    .up_wdat_agent     (slice0_up_wdat_agent),
    .up_srsp_valid     (slice0_up_srsp_valid),
    .up_srsp_flit      (slice0_up_srsp_flit),
    .up_srsp_agent     (slice0_up_srsp_agent),
    .up_rsp_credit     (slice0_up_rsp_credit),
    .up_snp_credit     (slice0_up_snp_credit),
    .dn_rsp_valid      (spine0_dn_rsp_valid),
    .dn_rsp_flit       (spine0_dn_rsp_flit),
    .dn_rsp_owner      (spine0_dn_rsp_owner),
    .dn_rsp_ott        (spine0_dn_rsp_ott),
    .dn_snp_valid      (spine0_dn_snp_valid),
    .dn_snp_flit       (spine0_dn_snp_flit),
    .dn_snp_cores      (spine0_dn_snp_cores),
    .dn_req_credit     (spine0_dn_req_credit),
    .dn_wdat_credit    (spine0_dn_wdat_credit),
    .ctl_lockstep      (ctl_lockstep[0]),
    .ctl_lag           (ctl_lag[1:0]),
    .ctl_drain         (ctl_drain[0]),
    .ctl_run           (ctl_run[0]),
    .ctl_restart       (ctl_restart[0]),
    .sts_idle          (sts_idle[0]),
    .sts_req_idle      (sts_req_idle[0]),
    .sts_credits_home  (sts_credits_home[0]),
    .sts_fenced        (sts_fenced[0]),
    .sts_fence_idle    (sts_fence_idle[0]),
    .sts_mismatch      (sts_mismatch[0]),
    .sts_error         (sts_slice_error[0])
  );

  pair_slice u_slice1 (
    .fclk              (fclk),
    .frst_sync_n       (frst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1]),
    .scan_out          (scan_out[1]),
    .core0_req_valid   (core2_req_valid),
    .core0_req_flit    (core2_req_flit),
    .core0_wdat_valid  (core2_wdat_valid),
    .core0_wdat_flit   (core2_wdat_flit),
    .core0_srsp_valid  (core2_srsp_valid),
    .core0_srsp_flit   (core2_srsp_flit),
    .core0_rsp_credit  (core2_rsp_credit),
    .core0_snp_credit  (core2_snp_credit),
    .core0_rsp_valid   (core2_rsp_valid),
    .core0_rsp_flit    (core2_rsp_flit),
    .core0_snp_valid   (core2_snp_valid),
    .core0_snp_flit    (core2_snp_flit),
    .core0_req_credit  (core2_req_credit),
    .core0_wdat_credit (core2_wdat_credit),
    .core0_srsp_credit (core2_srsp_credit),
    .core1_req_valid   (core3_req_valid),
    .core1_req_flit    (core3_req_flit),
    .core1_wdat_valid  (core3_wdat_valid),
    .core1_wdat_flit   (core3_wdat_flit),
    .core1_srsp_valid  (core3_srsp_valid),
    .core1_srsp_flit   (core3_srsp_flit),
    .core1_rsp_credit  (core3_rsp_credit),
    .core1_snp_credit  (core3_snp_credit),
    .core1_rsp_valid   (core3_rsp_valid),
    .core1_rsp_flit    (core3_rsp_flit),
    .core1_snp_valid   (core3_snp_valid),
    .core1_snp_flit    (core3_snp_flit),
    .core1_req_credit  (core3_req_credit),
    .core1_wdat_credit (core3_wdat_credit),
    .core1_srsp_credit (core3_srsp_credit),
    .up_req_valid      (slice1_up_req_valid),
    .up_req_flit       (slice1_up_req_flit),
    .up_req_agent      (slice1_up_req_agent),
    .up_req_ott        (slice1_up_req_ott),
    .up_wdat_valid     (slice1_up_wdat_valid),
    .up_wdat_flit      (slice1_up_wdat_flit),
    .up_wdat_agent     (slice1_up_wdat_agent),
    .up_srsp_valid     (slice1_up_srsp_valid),
    .up_srsp_flit      (slice1_up_srsp_flit),
    .up_srsp_agent     (slice1_up_srsp_agent),
    .up_rsp_credit     (slice1_up_rsp_credit),
    .up_snp_credit     (slice1_up_snp_credit),
    .dn_rsp_valid      (spine1_dn_rsp_valid),
    .dn_rsp_flit       (spine1_dn_rsp_flit),
    .dn_rsp_owner      (spine1_dn_rsp_owner),
    .dn_rsp_ott        (spine1_dn_rsp_ott),
    .dn_snp_valid      (spine1_dn_snp_valid),
    .dn_snp_flit       (spine1_dn_snp_flit),
    .dn_snp_cores      (spine1_dn_snp_cores),
    .dn_req_credit     (spine1_dn_req_credit),
    .dn_wdat_credit    (spine1_dn_wdat_credit),
    .ctl_lockstep      (ctl_lockstep[1]),
    .ctl_lag           (ctl_lag[3:2]),
    .ctl_drain         (ctl_drain[1]),
    .ctl_run           (ctl_run[1]),
    .ctl_restart       (ctl_restart[1]),
    .sts_idle          (sts_idle[1]),
    .sts_req_idle      (sts_req_idle[1]),
    .sts_credits_home  (sts_credits_home[1]),
    .sts_fenced        (sts_fenced[1]),
    .sts_fence_idle    (sts_fence_idle[1]),
    .sts_mismatch      (sts_mismatch[1]),
    .sts_error         (sts_slice_error[1])
  );

  pair_slice u_slice2 (
    .fclk              (fclk),
    .frst_sync_n       (frst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2]),
    .scan_out          (scan_out[2]),
    .core0_req_valid   (core4_req_valid),
    .core0_req_flit    (core4_req_flit),
    .core0_wdat_valid  (core4_wdat_valid),
    .core0_wdat_flit   (core4_wdat_flit),
    .core0_srsp_valid  (core4_srsp_valid),
    .core0_srsp_flit   (core4_srsp_flit),
    .core0_rsp_credit  (core4_rsp_credit),
    .core0_snp_credit  (core4_snp_credit),
    .core0_rsp_valid   (core4_rsp_valid),
    .core0_rsp_flit    (core4_rsp_flit),
    .core0_snp_valid   (core4_snp_valid),
    .core0_snp_flit    (core4_snp_flit),
    .core0_req_credit  (core4_req_credit),
    .core0_wdat_credit (core4_wdat_credit),
    .core0_srsp_credit (core4_srsp_credit),
    .core1_req_valid   (core5_req_valid),
    .core1_req_flit    (core5_req_flit),
    .core1_wdat_valid  (core5_wdat_valid),
    .core1_wdat_flit   (core5_wdat_flit),
    .core1_srsp_valid  (core5_srsp_valid),
    .core1_srsp_flit   (core5_srsp_flit),
    .core1_rsp_credit  (core5_rsp_credit),
    .core1_snp_credit  (core5_snp_credit),
    .core1_rsp_valid   (core5_rsp_valid),
    .core1_rsp_flit    (core5_rsp_flit),
    .core1_snp_valid   (core5_snp_valid),
    .core1_snp_flit    (core5_snp_flit),
    .core1_req_credit  (core5_req_credit),
    .core1_wdat_credit (core5_wdat_credit),
    .core1_srsp_credit (core5_srsp_credit),
    .up_req_valid      (slice2_up_req_valid),
    .up_req_flit       (slice2_up_req_flit),
    .up_req_agent      (slice2_up_req_agent),
    .up_req_ott        (slice2_up_req_ott),
    .up_wdat_valid     (slice2_up_wdat_valid),
    .up_wdat_flit      (slice2_up_wdat_flit),
    .up_wdat_agent     (slice2_up_wdat_agent),
    .up_srsp_valid     (slice2_up_srsp_valid),
    .up_srsp_flit      (slice2_up_srsp_flit),
    .up_srsp_agent     (slice2_up_srsp_agent),
    .up_rsp_credit     (slice2_up_rsp_credit),
    .up_snp_credit     (slice2_up_snp_credit),
    .dn_rsp_valid      (spine2_dn_rsp_valid),
    .dn_rsp_flit       (spine2_dn_rsp_flit),
    .dn_rsp_owner      (spine2_dn_rsp_owner),
    .dn_rsp_ott        (spine2_dn_rsp_ott),
    .dn_snp_valid      (spine2_dn_snp_valid),
    .dn_snp_flit       (spine2_dn_snp_flit),
    .dn_snp_cores      (spine2_dn_snp_cores),
    .dn_req_credit     (spine2_dn_req_credit),
    .dn_wdat_credit    (spine2_dn_wdat_credit),
    .ctl_lockstep      (ctl_lockstep[2]),
    .ctl_lag           (ctl_lag[5:4]),
    .ctl_drain         (ctl_drain[2]),
    .ctl_run           (ctl_run[2]),
    .ctl_restart       (ctl_restart[2]),
    .sts_idle          (sts_idle[2]),
    .sts_req_idle      (sts_req_idle[2]),
    .sts_credits_home  (sts_credits_home[2]),
    .sts_fenced        (sts_fenced[2]),
    .sts_fence_idle    (sts_fence_idle[2]),
    .sts_mismatch      (sts_mismatch[2]),
    .sts_error         (sts_slice_error[2])
  );

  pair_slice u_slice3 (
    .fclk              (fclk),
    .frst_sync_n       (frst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3]),
    .scan_out          (scan_out[3]),
    .core0_req_valid   (core6_req_valid),
    .core0_req_flit    (core6_req_flit),
    .core0_wdat_valid  (core6_wdat_valid),
    .core0_wdat_flit   (core6_wdat_flit),
    .core0_srsp_valid  (core6_srsp_valid),
    .core0_srsp_flit   (core6_srsp_flit),
    .core0_rsp_credit  (core6_rsp_credit),
    .core0_snp_credit  (core6_snp_credit),
    .core0_rsp_valid   (core6_rsp_valid),
    .core0_rsp_flit    (core6_rsp_flit),
    .core0_snp_valid   (core6_snp_valid),
    .core0_snp_flit    (core6_snp_flit),
    .core0_req_credit  (core6_req_credit),
    .core0_wdat_credit (core6_wdat_credit),
    .core0_srsp_credit (core6_srsp_credit),
    .core1_req_valid   (core7_req_valid),
    .core1_req_flit    (core7_req_flit),
    .core1_wdat_valid  (core7_wdat_valid),
    .core1_wdat_flit   (core7_wdat_flit),
    .core1_srsp_valid  (core7_srsp_valid),
    .core1_srsp_flit   (core7_srsp_flit),
    .core1_rsp_credit  (core7_rsp_credit),
    .core1_snp_credit  (core7_snp_credit),
    .core1_rsp_valid   (core7_rsp_valid),
    .core1_rsp_flit    (core7_rsp_flit),
    .core1_snp_valid   (core7_snp_valid),
    .core1_snp_flit    (core7_snp_flit),
    .core1_req_credit  (core7_req_credit),
    .core1_wdat_credit (core7_wdat_credit),
    .core1_srsp_credit (core7_srsp_credit),
    .up_req_valid      (slice3_up_req_valid),
    .up_req_flit       (slice3_up_req_flit),
    .up_req_agent      (slice3_up_req_agent),
    .up_req_ott        (slice3_up_req_ott),
    .up_wdat_valid     (slice3_up_wdat_valid),
    .up_wdat_flit      (slice3_up_wdat_flit),
    .up_wdat_agent     (slice3_up_wdat_agent),
    .up_srsp_valid     (slice3_up_srsp_valid),
    .up_srsp_flit      (slice3_up_srsp_flit),
    .up_srsp_agent     (slice3_up_srsp_agent),
    .up_rsp_credit     (slice3_up_rsp_credit),
    .up_snp_credit     (slice3_up_snp_credit),
    .dn_rsp_valid      (spine3_dn_rsp_valid),
    .dn_rsp_flit       (spine3_dn_rsp_flit),
    .dn_rsp_owner      (spine3_dn_rsp_owner),
    .dn_rsp_ott        (spine3_dn_rsp_ott),
    .dn_snp_valid      (spine3_dn_snp_valid),
    .dn_snp_flit       (spine3_dn_snp_flit),
    .dn_snp_cores      (spine3_dn_snp_cores),
    .dn_req_credit     (spine3_dn_req_credit),
    .dn_wdat_credit    (spine3_dn_wdat_credit),
    .ctl_lockstep      (ctl_lockstep[3]),
    .ctl_lag           (ctl_lag[7:6]),
    .ctl_drain         (ctl_drain[3]),
    .ctl_run           (ctl_run[3]),
    .ctl_restart       (ctl_restart[3]),
    .sts_idle          (sts_idle[3]),
    .sts_req_idle      (sts_req_idle[3]),
    .sts_credits_home  (sts_credits_home[3]),
    .sts_fenced        (sts_fenced[3]),
    .sts_fence_idle    (sts_fence_idle[3]),
    .sts_mismatch      (sts_mismatch[3]),
    .sts_error         (sts_slice_error[3])
  );

  // ============================================================
  // Spine registers
  // ============================================================

  // Spine toward the mesh port unit, pair 0
  wire           spine0_up_req_valid;
  wire [95:0]    spine0_up_req_flit;
  wire           spine0_up_req_agent;
  wire [5:0]     spine0_up_req_ott;
  wire           spine0_up_wdat_valid;
  wire [143:0]   spine0_up_wdat_flit;
  wire           spine0_up_wdat_agent;
  wire           spine0_up_srsp_valid;
  wire [15:0]    spine0_up_srsp_flit;
  wire           spine0_up_srsp_agent;
  wire           spine0_up_rsp_credit;
  wire           spine0_up_snp_credit;

  // Mesh port unit toward the spine, pair 0
  wire           unit0_dn_rsp_valid;
  wire [159:0]   unit0_dn_rsp_flit;
  wire           unit0_dn_rsp_owner;
  wire [5:0]     unit0_dn_rsp_ott;
  wire           unit0_dn_snp_valid;
  wire [63:0]    unit0_dn_snp_flit;
  wire [1:0]     unit0_dn_snp_cores;
  wire           unit0_dn_req_credit;
  wire           unit0_dn_wdat_credit;

  // Spine toward the mesh port unit, pair 1
  wire           spine1_up_req_valid;
  wire [95:0]    spine1_up_req_flit;
  wire           spine1_up_req_agent;
  wire [5:0]     spine1_up_req_ott;
  wire           spine1_up_wdat_valid;
  wire [143:0]   spine1_up_wdat_flit;
  wire           spine1_up_wdat_agent;
  wire           spine1_up_srsp_valid;
  wire [15:0]    spine1_up_srsp_flit;
  wire           spine1_up_srsp_agent;
  wire           spine1_up_rsp_credit;
  wire           spine1_up_snp_credit;

  // Mesh port unit toward the spine, pair 1
  wire           unit1_dn_rsp_valid;
  wire [159:0]   unit1_dn_rsp_flit;
  wire           unit1_dn_rsp_owner;
  wire [5:0]     unit1_dn_rsp_ott;
  wire           unit1_dn_snp_valid;
  wire [63:0]    unit1_dn_snp_flit;
  wire [1:0]     unit1_dn_snp_cores;
  wire           unit1_dn_req_credit;
  wire           unit1_dn_wdat_credit;

  // Spine toward the mesh port unit, pair 2
  wire           spine2_up_req_valid;
  wire [95:0]    spine2_up_req_flit;
  wire           spine2_up_req_agent;
  wire [5:0]     spine2_up_req_ott;
  wire           spine2_up_wdat_valid;
  wire [143:0]   spine2_up_wdat_flit;
  wire           spine2_up_wdat_agent;
  wire           spine2_up_srsp_valid;
  wire [15:0]    spine2_up_srsp_flit;
  wire           spine2_up_srsp_agent;
  wire           spine2_up_rsp_credit;
  wire           spine2_up_snp_credit;

  // Mesh port unit toward the spine, pair 2
  wire           unit2_dn_rsp_valid;
  wire [159:0]   unit2_dn_rsp_flit;
  wire           unit2_dn_rsp_owner;
  wire [5:0]     unit2_dn_rsp_ott;
  wire           unit2_dn_snp_valid;
  wire [63:0]    unit2_dn_snp_flit;
  wire [1:0]     unit2_dn_snp_cores;
  wire           unit2_dn_req_credit;
  wire           unit2_dn_wdat_credit;

  // Spine toward the mesh port unit, pair 3
  wire           spine3_up_req_valid;
  wire [95:0]    spine3_up_req_flit;
  wire           spine3_up_req_agent;
  wire [5:0]     spine3_up_req_ott;
  wire           spine3_up_wdat_valid;
  wire [143:0]   spine3_up_wdat_flit;
  wire           spine3_up_wdat_agent;
  wire           spine3_up_srsp_valid;
  wire [15:0]    spine3_up_srsp_flit;
  wire           spine3_up_srsp_agent;
  wire           spine3_up_rsp_credit;
  wire           spine3_up_snp_credit;

  // Mesh port unit toward the spine, pair 3
  wire           unit3_dn_rsp_valid;
  wire [159:0]   unit3_dn_rsp_flit;
  wire           unit3_dn_rsp_owner;
  wire [5:0]     unit3_dn_rsp_ott;
  wire           unit3_dn_snp_valid;
  wire [63:0]    unit3_dn_snp_flit;
  wire [1:0]     unit3_dn_snp_cores;
  wire           unit3_dn_req_credit;
  wire           unit3_dn_wdat_credit;

  top_spine_up u_spine_up0 (
    .fclk           (fclk),
    .frst_sync_n    (frst_sync_n),
    .in_req_valid   (slice0_up_req_valid),
    .in_req_flit    (slice0_up_req_flit),
    .in_req_agent   (slice0_up_req_agent),
    .in_req_ott     (slice0_up_req_ott),
    .in_wdat_valid  (slice0_up_wdat_valid),
    .in_wdat_flit   (slice0_up_wdat_flit),
    .in_wdat_agent  (slice0_up_wdat_agent),
    .in_srsp_valid  (slice0_up_srsp_valid),
    .in_srsp_flit   (slice0_up_srsp_flit),
    .in_srsp_agent  (slice0_up_srsp_agent),
    .in_rsp_credit  (slice0_up_rsp_credit),
    .in_snp_credit  (slice0_up_snp_credit),
    .out_req_valid  (spine0_up_req_valid),
    .out_req_flit   (spine0_up_req_flit),
    .out_req_agent  (spine0_up_req_agent),
    .out_req_ott    (spine0_up_req_ott),
    .out_wdat_valid (spine0_up_wdat_valid),
    .out_wdat_flit  (spine0_up_wdat_flit),
    .out_wdat_agent (spine0_up_wdat_agent),
    .out_srsp_valid (spine0_up_srsp_valid),
    .out_srsp_flit  (spine0_up_srsp_flit),
    .out_srsp_agent (spine0_up_srsp_agent),
    .out_rsp_credit (spine0_up_rsp_credit),
    .out_snp_credit (spine0_up_snp_credit)
  );

  top_spine_dn u_spine_dn0 (
    .fclk            (fclk),
    .frst_sync_n     (frst_sync_n),
    .in_rsp_valid    (unit0_dn_rsp_valid),
    .in_rsp_flit     (unit0_dn_rsp_flit),
    .in_rsp_owner    (unit0_dn_rsp_owner),
    .in_rsp_ott      (unit0_dn_rsp_ott),
    .in_snp_valid    (unit0_dn_snp_valid),
    .in_snp_flit     (unit0_dn_snp_flit),
    .in_snp_cores    (unit0_dn_snp_cores),
    .in_req_credit   (unit0_dn_req_credit),
    .in_wdat_credit  (unit0_dn_wdat_credit),
    .out_rsp_valid   (spine0_dn_rsp_valid),
    .out_rsp_flit    (spine0_dn_rsp_flit),
    .out_rsp_owner   (spine0_dn_rsp_owner),
    .out_rsp_ott     (spine0_dn_rsp_ott),
    .out_snp_valid   (spine0_dn_snp_valid),
    .out_snp_flit    (spine0_dn_snp_flit),
    .out_snp_cores   (spine0_dn_snp_cores),
    .out_req_credit  (spine0_dn_req_credit),
    .out_wdat_credit (spine0_dn_wdat_credit)
  );

  top_spine_up u_spine_up1 (
    .fclk           (fclk),
    .frst_sync_n    (frst_sync_n),
    .in_req_valid   (slice1_up_req_valid),
    .in_req_flit    (slice1_up_req_flit),
    .in_req_agent   (slice1_up_req_agent),
    .in_req_ott     (slice1_up_req_ott),
    .in_wdat_valid  (slice1_up_wdat_valid),
    .in_wdat_flit   (slice1_up_wdat_flit),
    .in_wdat_agent  (slice1_up_wdat_agent),
    .in_srsp_valid  (slice1_up_srsp_valid),
    .in_srsp_flit   (slice1_up_srsp_flit),
    .in_srsp_agent  (slice1_up_srsp_agent),
    .in_rsp_credit  (slice1_up_rsp_credit),
    .in_snp_credit  (slice1_up_snp_credit),
    .out_req_valid  (spine1_up_req_valid),
    .out_req_flit   (spine1_up_req_flit),
    .out_req_agent  (spine1_up_req_agent),
    .out_req_ott    (spine1_up_req_ott),
    .out_wdat_valid (spine1_up_wdat_valid),
    .out_wdat_flit  (spine1_up_wdat_flit),
    .out_wdat_agent (spine1_up_wdat_agent),
    .out_srsp_valid (spine1_up_srsp_valid),
    .out_srsp_flit  (spine1_up_srsp_flit),
    .out_srsp_agent (spine1_up_srsp_agent),
    .out_rsp_credit (spine1_up_rsp_credit),
    .out_snp_credit (spine1_up_snp_credit)
  );

  top_spine_dn u_spine_dn1 (
    .fclk            (fclk),
    .frst_sync_n     (frst_sync_n),
    .in_rsp_valid    (unit1_dn_rsp_valid),
    .in_rsp_flit     (unit1_dn_rsp_flit),
    .in_rsp_owner    (unit1_dn_rsp_owner),
    .in_rsp_ott      (unit1_dn_rsp_ott),
    .in_snp_valid    (unit1_dn_snp_valid),
    .in_snp_flit     (unit1_dn_snp_flit),
    .in_snp_cores    (unit1_dn_snp_cores),
    .in_req_credit   (unit1_dn_req_credit),
    .in_wdat_credit  (unit1_dn_wdat_credit),
    .out_rsp_valid   (spine1_dn_rsp_valid),
    .out_rsp_flit    (spine1_dn_rsp_flit),
    .out_rsp_owner   (spine1_dn_rsp_owner),
    .out_rsp_ott     (spine1_dn_rsp_ott),
    .out_snp_valid   (spine1_dn_snp_valid),
    .out_snp_flit    (spine1_dn_snp_flit),
    .out_snp_cores   (spine1_dn_snp_cores),
    .out_req_credit  (spine1_dn_req_credit),
    .out_wdat_credit (spine1_dn_wdat_credit)
  );

  top_spine_up u_spine_up2 (
    .fclk           (fclk),
    .frst_sync_n    (frst_sync_n),
    .in_req_valid   (slice2_up_req_valid),
    .in_req_flit    (slice2_up_req_flit),
    .in_req_agent   (slice2_up_req_agent),
    .in_req_ott     (slice2_up_req_ott),
    .in_wdat_valid  (slice2_up_wdat_valid),
    .in_wdat_flit   (slice2_up_wdat_flit),
    .in_wdat_agent  (slice2_up_wdat_agent),
    .in_srsp_valid  (slice2_up_srsp_valid),
    .in_srsp_flit   (slice2_up_srsp_flit),
    .in_srsp_agent  (slice2_up_srsp_agent),
    .in_rsp_credit  (slice2_up_rsp_credit),
    .in_snp_credit  (slice2_up_snp_credit),
    .out_req_valid  (spine2_up_req_valid),
    .out_req_flit   (spine2_up_req_flit),
    .out_req_agent  (spine2_up_req_agent),
    .out_req_ott    (spine2_up_req_ott),
    .out_wdat_valid (spine2_up_wdat_valid),
    .out_wdat_flit  (spine2_up_wdat_flit),
    .out_wdat_agent (spine2_up_wdat_agent),
    .out_srsp_valid (spine2_up_srsp_valid),
    .out_srsp_flit  (spine2_up_srsp_flit),
    .out_srsp_agent (spine2_up_srsp_agent),
    .out_rsp_credit (spine2_up_rsp_credit),
    .out_snp_credit (spine2_up_snp_credit)
  );

  top_spine_dn u_spine_dn2 (
    .fclk            (fclk),
    .frst_sync_n     (frst_sync_n),
    .in_rsp_valid    (unit2_dn_rsp_valid),
    .in_rsp_flit     (unit2_dn_rsp_flit),
    .in_rsp_owner    (unit2_dn_rsp_owner),
    .in_rsp_ott      (unit2_dn_rsp_ott),
    .in_snp_valid    (unit2_dn_snp_valid),
    .in_snp_flit     (unit2_dn_snp_flit),
    .in_snp_cores    (unit2_dn_snp_cores),
    .in_req_credit   (unit2_dn_req_credit),
    .in_wdat_credit  (unit2_dn_wdat_credit),
    .out_rsp_valid   (spine2_dn_rsp_valid),
    .out_rsp_flit    (spine2_dn_rsp_flit),
    .out_rsp_owner   (spine2_dn_rsp_owner),
    .out_rsp_ott     (spine2_dn_rsp_ott),
    .out_snp_valid   (spine2_dn_snp_valid),
    .out_snp_flit    (spine2_dn_snp_flit),
    .out_snp_cores   (spine2_dn_snp_cores),
    .out_req_credit  (spine2_dn_req_credit),
    .out_wdat_credit (spine2_dn_wdat_credit)
  );

  top_spine_up u_spine_up3 (
    .fclk           (fclk),
    .frst_sync_n    (frst_sync_n),
    .in_req_valid   (slice3_up_req_valid),
    .in_req_flit    (slice3_up_req_flit),
    .in_req_agent   (slice3_up_req_agent),
    .in_req_ott     (slice3_up_req_ott),
    .in_wdat_valid  (slice3_up_wdat_valid),
    .in_wdat_flit   (slice3_up_wdat_flit),
    .in_wdat_agent  (slice3_up_wdat_agent),
    .in_srsp_valid  (slice3_up_srsp_valid),
    .in_srsp_flit   (slice3_up_srsp_flit),
    .in_srsp_agent  (slice3_up_srsp_agent),
    .in_rsp_credit  (slice3_up_rsp_credit),
    .in_snp_credit  (slice3_up_snp_credit),
    .out_req_valid  (spine3_up_req_valid),
    .out_req_flit   (spine3_up_req_flit),
    .out_req_agent  (spine3_up_req_agent),
    .out_req_ott    (spine3_up_req_ott),
    .out_wdat_valid (spine3_up_wdat_valid),
    .out_wdat_flit  (spine3_up_wdat_flit),
    .out_wdat_agent (spine3_up_wdat_agent),
    .out_srsp_valid (spine3_up_srsp_valid),
    .out_srsp_flit  (spine3_up_srsp_flit),
    .out_srsp_agent (spine3_up_srsp_agent),
    .out_rsp_credit (spine3_up_rsp_credit),
    .out_snp_credit (spine3_up_snp_credit)
  );

  top_spine_dn u_spine_dn3 (
    .fclk            (fclk),
    .frst_sync_n     (frst_sync_n),
    .in_rsp_valid    (unit3_dn_rsp_valid),
    .in_rsp_flit     (unit3_dn_rsp_flit),
    .in_rsp_owner    (unit3_dn_rsp_owner),
    .in_rsp_ott      (unit3_dn_rsp_ott),
    .in_snp_valid    (unit3_dn_snp_valid),
    .in_snp_flit     (unit3_dn_snp_flit),
    .in_snp_cores    (unit3_dn_snp_cores),
    .in_req_credit   (unit3_dn_req_credit),
    .in_wdat_credit  (unit3_dn_wdat_credit),
    .out_rsp_valid   (spine3_dn_rsp_valid),
    .out_rsp_flit    (spine3_dn_rsp_flit),
    .out_rsp_owner   (spine3_dn_rsp_owner),
    .out_rsp_ott     (spine3_dn_rsp_ott),
    .out_snp_valid   (spine3_dn_snp_valid),
    .out_snp_flit    (spine3_dn_snp_flit),
    .out_snp_cores   (spine3_dn_snp_cores),
    .out_req_credit  (spine3_dn_req_credit),
    .out_wdat_credit (spine3_dn_wdat_credit)
  );

  // ============================================================
  // Mesh port unit
  // ============================================================

  mesh_port_unit u_mesh (
    .fclk              (fclk),
    .frst_sync_n       (frst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .mesh0_req_valid   (mesh0_req_valid),
    .mesh0_req_flit    (mesh0_req_flit),
    .mesh0_req_agent   (mesh0_req_agent),
    .mesh0_wdat_valid  (mesh0_wdat_valid),
    .mesh0_wdat_flit   (mesh0_wdat_flit),
    .mesh0_wdat_agent  (mesh0_wdat_agent),
    .mesh0_srsp_valid  (mesh0_srsp_valid),
    .mesh0_srsp_flit   (mesh0_srsp_flit),
    .mesh0_srsp_agents (mesh0_srsp_agents),
    .mesh0_rsp_credit  (mesh0_rsp_credit),
    .mesh0_snp_credit  (mesh0_snp_credit),
    .mesh0_rsp_valid   (mesh0_rsp_valid),
    .mesh0_rsp_flit    (mesh0_rsp_flit),
    .mesh0_snp_valid   (mesh0_snp_valid),
    .mesh0_snp_flit    (mesh0_snp_flit),
    .mesh0_snp_agents  (mesh0_snp_agents),
    .mesh0_req_credit  (mesh0_req_credit),
    .mesh0_wdat_credit (mesh0_wdat_credit),
    .mesh0_srsp_credit (mesh0_srsp_credit),
    .mesh1_req_valid   (mesh1_req_valid),
    .mesh1_req_flit    (mesh1_req_flit),
    .mesh1_req_agent   (mesh1_req_agent),
    .mesh1_wdat_valid  (mesh1_wdat_valid),
    .mesh1_wdat_flit   (mesh1_wdat_flit),
    .mesh1_wdat_agent  (mesh1_wdat_agent),
    .mesh1_srsp_valid  (mesh1_srsp_valid),
    .mesh1_srsp_flit   (mesh1_srsp_flit),
    .mesh1_srsp_agents (mesh1_srsp_agents),
    .mesh1_rsp_credit  (mesh1_rsp_credit),
    .mesh1_snp_credit  (mesh1_snp_credit),
    .mesh1_rsp_valid   (mesh1_rsp_valid),
    .mesh1_rsp_flit    (mesh1_rsp_flit),
    .mesh1_snp_valid   (mesh1_snp_valid),
    .mesh1_snp_flit    (mesh1_snp_flit),
    .mesh1_snp_agents  (mesh1_snp_agents),
    .mesh1_req_credit  (mesh1_req_credit),
    .mesh1_wdat_credit (mesh1_wdat_credit),
    .mesh1_srsp_credit (mesh1_srsp_credit),
    .mesh2_req_valid   (mesh2_req_valid),
    .mesh2_req_flit    (mesh2_req_flit),
    .mesh2_req_agent   (mesh2_req_agent),
    .mesh2_wdat_valid  (mesh2_wdat_valid),
    .mesh2_wdat_flit   (mesh2_wdat_flit),
    .mesh2_wdat_agent  (mesh2_wdat_agent),
    .mesh2_srsp_valid  (mesh2_srsp_valid),
    .mesh2_srsp_flit   (mesh2_srsp_flit),
    .mesh2_srsp_agents (mesh2_srsp_agents),
    .mesh2_rsp_credit  (mesh2_rsp_credit),
    .mesh2_snp_credit  (mesh2_snp_credit),
    .mesh2_rsp_valid   (mesh2_rsp_valid),
    .mesh2_rsp_flit    (mesh2_rsp_flit),
    .mesh2_snp_valid   (mesh2_snp_valid),
    .mesh2_snp_flit    (mesh2_snp_flit),
    .mesh2_snp_agents  (mesh2_snp_agents),
    .mesh2_req_credit  (mesh2_req_credit),
    .mesh2_wdat_credit (mesh2_wdat_credit),
    .mesh2_srsp_credit (mesh2_srsp_credit),
    .mesh3_req_valid   (mesh3_req_valid),
    .mesh3_req_flit    (mesh3_req_flit),
    .mesh3_req_agent   (mesh3_req_agent),
    .mesh3_wdat_valid  (mesh3_wdat_valid),
    .mesh3_wdat_flit   (mesh3_wdat_flit),
    .mesh3_wdat_agent  (mesh3_wdat_agent),
    .mesh3_srsp_valid  (mesh3_srsp_valid),
    .mesh3_srsp_flit   (mesh3_srsp_flit),
    .mesh3_srsp_agents (mesh3_srsp_agents),
    .mesh3_rsp_credit  (mesh3_rsp_credit),
    .mesh3_snp_credit  (mesh3_snp_credit),
    .mesh3_rsp_valid   (mesh3_rsp_valid),
    .mesh3_rsp_flit    (mesh3_rsp_flit),
    .mesh3_snp_valid   (mesh3_snp_valid),
    .mesh3_snp_flit    (mesh3_snp_flit),
    .mesh3_snp_agents  (mesh3_snp_agents),
    .mesh3_req_credit  (mesh3_req_credit),
    .mesh3_wdat_credit (mesh3_wdat_credit),
    .mesh3_srsp_credit (mesh3_srsp_credit),
    .s0_up_req_valid   (spine0_up_req_valid),
    .s0_up_req_flit    (spine0_up_req_flit),
    .s0_up_req_agent   (spine0_up_req_agent),
    .s0_up_req_ott     (spine0_up_req_ott),
    .s0_up_wdat_valid  (spine0_up_wdat_valid),
    .s0_up_wdat_flit   (spine0_up_wdat_flit),
    .s0_up_wdat_agent  (spine0_up_wdat_agent),
    .s0_up_srsp_valid  (spine0_up_srsp_valid),
    .s0_up_srsp_flit   (spine0_up_srsp_flit),
    .s0_up_srsp_agent  (spine0_up_srsp_agent),
    .s0_up_rsp_credit  (spine0_up_rsp_credit),
    .s0_up_snp_credit  (spine0_up_snp_credit),
    .s0_dn_rsp_valid   (unit0_dn_rsp_valid),
    .s0_dn_rsp_flit    (unit0_dn_rsp_flit),
    .s0_dn_rsp_owner   (unit0_dn_rsp_owner),
    .s0_dn_rsp_ott     (unit0_dn_rsp_ott),
    .s0_dn_snp_valid   (unit0_dn_snp_valid),
    .s0_dn_snp_flit    (unit0_dn_snp_flit),
    .s0_dn_snp_cores   (unit0_dn_snp_cores),
    .s0_dn_req_credit  (unit0_dn_req_credit),
    .s0_dn_wdat_credit (unit0_dn_wdat_credit),
    .s1_up_req_valid   (spine1_up_req_valid),
    .s1_up_req_flit    (spine1_up_req_flit),
    .s1_up_req_agent   (spine1_up_req_agent),
    .s1_up_req_ott     (spine1_up_req_ott),
    .s1_up_wdat_valid  (spine1_up_wdat_valid),
    .s1_up_wdat_flit   (spine1_up_wdat_flit),
    .s1_up_wdat_agent  (spine1_up_wdat_agent),
    .s1_up_srsp_valid  (spine1_up_srsp_valid),
    .s1_up_srsp_flit   (spine1_up_srsp_flit),
    .s1_up_srsp_agent  (spine1_up_srsp_agent),
    .s1_up_rsp_credit  (spine1_up_rsp_credit),
    .s1_up_snp_credit  (spine1_up_snp_credit),
    .s1_dn_rsp_valid   (unit1_dn_rsp_valid),
    .s1_dn_rsp_flit    (unit1_dn_rsp_flit),
    .s1_dn_rsp_owner   (unit1_dn_rsp_owner),
    .s1_dn_rsp_ott     (unit1_dn_rsp_ott),
    .s1_dn_snp_valid   (unit1_dn_snp_valid),
    .s1_dn_snp_flit    (unit1_dn_snp_flit),
    .s1_dn_snp_cores   (unit1_dn_snp_cores),
    .s1_dn_req_credit  (unit1_dn_req_credit),
    .s1_dn_wdat_credit (unit1_dn_wdat_credit),
    .s2_up_req_valid   (spine2_up_req_valid),
    .s2_up_req_flit    (spine2_up_req_flit),
    .s2_up_req_agent   (spine2_up_req_agent),
    .s2_up_req_ott     (spine2_up_req_ott),
    .s2_up_wdat_valid  (spine2_up_wdat_valid),
    .s2_up_wdat_flit   (spine2_up_wdat_flit),
    .s2_up_wdat_agent  (spine2_up_wdat_agent),
    .s2_up_srsp_valid  (spine2_up_srsp_valid),
    .s2_up_srsp_flit   (spine2_up_srsp_flit),
    .s2_up_srsp_agent  (spine2_up_srsp_agent),
    .s2_up_rsp_credit  (spine2_up_rsp_credit),
    .s2_up_snp_credit  (spine2_up_snp_credit),
    .s2_dn_rsp_valid   (unit2_dn_rsp_valid),
    .s2_dn_rsp_flit    (unit2_dn_rsp_flit),
    .s2_dn_rsp_owner   (unit2_dn_rsp_owner),
    .s2_dn_rsp_ott     (unit2_dn_rsp_ott),
    .s2_dn_snp_valid   (unit2_dn_snp_valid),
    .s2_dn_snp_flit    (unit2_dn_snp_flit),
    .s2_dn_snp_cores   (unit2_dn_snp_cores),
    .s2_dn_req_credit  (unit2_dn_req_credit),
    .s2_dn_wdat_credit (unit2_dn_wdat_credit),
    .s3_up_req_valid   (spine3_up_req_valid),
    .s3_up_req_flit    (spine3_up_req_flit),
    .s3_up_req_agent   (spine3_up_req_agent),
    .s3_up_req_ott     (spine3_up_req_ott),
    .s3_up_wdat_valid  (spine3_up_wdat_valid),
    .s3_up_wdat_flit   (spine3_up_wdat_flit),
    .s3_up_wdat_agent  (spine3_up_wdat_agent),
    .s3_up_srsp_valid  (spine3_up_srsp_valid),
    .s3_up_srsp_flit   (spine3_up_srsp_flit),
    .s3_up_srsp_agent  (spine3_up_srsp_agent),
    .s3_up_rsp_credit  (spine3_up_rsp_credit),
    .s3_up_snp_credit  (spine3_up_snp_credit),
    .s3_dn_rsp_valid   (unit3_dn_rsp_valid),
    .s3_dn_rsp_flit    (unit3_dn_rsp_flit),
    .s3_dn_rsp_owner   (unit3_dn_rsp_owner),
    .s3_dn_rsp_ott     (unit3_dn_rsp_ott),
    .s3_dn_snp_valid   (unit3_dn_snp_valid),
    .s3_dn_snp_flit    (unit3_dn_snp_flit),
    .s3_dn_snp_cores   (unit3_dn_snp_cores),
    .s3_dn_req_credit  (unit3_dn_req_credit),
    .s3_dn_wdat_credit (unit3_dn_wdat_credit),
    .ctl_lockstep      (ctl_lockstep),
    .ctl_snp_hold      (ctl_snp_hold),
    .ctl_fence         (ctl_fence),
    .sts_snp_idle      (sts_snp_idle),
    .sts_error         (sts_mesh_error)
  );

  // ============================================================
  // Control registers
  // ============================================================

  wire [11:0]    pair_mode;
  wire [3:0]     mode_write;
  wire [3:0]     restart_write;
  wire [3:0]     resume_write;
  wire [3:0]     fault_clear;
  wire [3:0]     pair_busy;
  wire [27:0]    pair_status_next;
  wire [11:0]    fault_status_next;

  // DRAIN_FLAG is reserved and reads 0 in this revision
  top_ahb_regs u_ahb (
    .fclk              (fclk),
    .frst_sync_n       (frst_sync_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[7:0]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .pair_mode         (pair_mode),
    .mode_write        (mode_write),
    .restart_write     (restart_write),
    .resume_write      (resume_write),
    .fault_clear       (fault_clear),
    .pair_busy         (pair_busy),
    .pair_status_next  (pair_status_next),
    .fault_status_next (fault_status_next),
    .drain_flag_next   (4'b0000)
  );

  // ============================================================
  // Mode controllers
  // ============================================================

  top_mode_ctrl u_mode0 (
    .fclk             (fclk),
    .frst_sync_n      (frst_sync_n),
    .mode_write       (mode_write[0]),
    .mode_lockstep    (pair_mode[0]),
    .mode_lag         (pair_mode[2:1]),
    .restart_write    (restart_write[0]),
    .resume_write     (resume_write[0]),
    .sts_idle         (sts_idle[0]),
    .sts_req_idle     (sts_req_idle[0]),
    .sts_credits_home (sts_credits_home[0]),
    .sts_fenced       (sts_fenced[0]),
    .sts_fence_idle   (sts_fence_idle[0]),
    .sts_snp_idle     (sts_snp_idle[0]),
    .ctl_lockstep     (ctl_lockstep[0]),
    .ctl_lag          (ctl_lag[1:0]),
    .ctl_drain        (ctl_drain[0]),
    .ctl_run          (ctl_run[0]),
    .ctl_restart      (ctl_restart[0]),
    .ctl_snp_hold     (ctl_snp_hold[0]),
    .ctl_fence        (ctl_fence[0]),
    .pair_status_next (pair_status_next[6:0]),
    .pair_busy        (pair_busy[0])
  );

  top_mode_ctrl u_mode1 (
    .fclk             (fclk),
    .frst_sync_n      (frst_sync_n),
    .mode_write       (mode_write[1]),
    .mode_lockstep    (pair_mode[3]),
    .mode_lag         (pair_mode[5:4]),
    .restart_write    (restart_write[1]),
    .resume_write     (resume_write[1]),
    .sts_idle         (sts_idle[1]),
    .sts_req_idle     (sts_req_idle[1]),
    .sts_credits_home (sts_credits_home[1]),
    .sts_fenced       (sts_fenced[1]),
    .sts_fence_idle   (sts_fence_idle[1]),
    .sts_snp_idle     (sts_snp_idle[1]),
    .ctl_lockstep     (ctl_lockstep[1]),
    .ctl_lag          (ctl_lag[3:2]),
    .ctl_drain        (ctl_drain[1]),
    .ctl_run          (ctl_run[1]),
    .ctl_restart      (ctl_restart[1]),
    .ctl_snp_hold     (ctl_snp_hold[1]),
    .ctl_fence        (ctl_fence[1]),
    .pair_status_next (pair_status_next[13:7]),
    .pair_busy        (pair_busy[1])
  );

  top_mode_ctrl u_mode2 (
    .fclk             (fclk),
    .frst_sync_n      (frst_sync_n),
    .mode_write       (mode_write[2]),
    .mode_lockstep    (pair_mode[6]),
    .mode_lag         (pair_mode[8:7]),
    .restart_write    (restart_write[2]),
    .resume_write     (resume_write[2]),
    .sts_idle         (sts_idle[2]),
    .sts_req_idle     (sts_req_idle[2]),
    .sts_credits_home (sts_credits_home[2]),
    .sts_fenced       (sts_fenced[2]),
    .sts_fence_idle   (sts_fence_idle[2]),
    .sts_snp_idle     (sts_snp_idle[2]),
    .ctl_lockstep     (ctl_lockstep[2]),
    .ctl_lag          (ctl_lag[5:4]),
    .ctl_drain        (ctl_drain[2]),
    .ctl_run          (ctl_run[2]),
    .ctl_restart      (ctl_restart[2]),
    .ctl_snp_hold     (ctl_snp_hold[2]),
    .ctl_fence        (ctl_fence[2]),
    .pair_status_next (pair_status_next[20:14]),
    .pair_busy        (pair_busy[2])
  );

  top_mode_ctrl u_mode3 (
    .fclk             (fclk),
    .frst_sync_n      (frst_sync_n),
    .mode_write       (mode_write[3]),
    .mode_lockstep    (pair_mode[9]),
    .mode_lag         (pair_mode[11:10]),
    .restart_write    (restart_write[3]),
    .resume_write     (resume_write[3]),
    .sts_idle         (sts_idle[3]),
    .sts_req_idle     (sts_req_idle[3]),
    .sts_credits_home (sts_credits_home[3]),
    .sts_fenced       (sts_fenced[3]),
    .sts_fence_idle   (sts_fence_idle[3]),
    .sts_snp_idle     (sts_snp_idle[3]),
    .ctl_lockstep     (ctl_lockstep[3]),
    .ctl_lag          (ctl_lag[7:6]),
    .ctl_drain        (ctl_drain[3]),
    .ctl_run          (ctl_run[3]),
    .ctl_restart      (ctl_restart[3]),
    .ctl_snp_hold     (ctl_snp_hold[3]),
    .ctl_fence        (ctl_fence[3]),
    .pair_status_next (pair_status_next[27:21]),
    .pair_busy        (pair_busy[3])
  );

  // ============================================================
  // Fault aggregator
  // ============================================================

  top_fault_agg u_fault (
    .fclk              (fclk),
    .sclk              (sclk),
    .srst_fclk_sync_n  (srst_fclk_sync_n),
    .srst_sclk_sync_n  (srst_sclk_sync_n),
    .slice_mismatch    (sts_mismatch),
    .slice_error       (sts_slice_error),
    .mesh_error        (sts_mesh_error),
    .fault_clear       (fault_clear),
    .fault_status_next (fault_status_next),
    .si_fault          (si_fault),
    .si_fault_status   (si_fault_status)
  );

  // ============================================================
  // Scan
  // ============================================================

  // The top's own chains are stitched in the layout
  assign scan_out[7:6] = 2'b00;

endmodule
