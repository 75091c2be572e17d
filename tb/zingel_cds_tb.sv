// ==============================================================
// zingel_cds_tb.sv   Self-checking testbench of the block
// ==============================================================

`timescale 1ns/1ps

`define CDS_CORE(C) \
    .core``C``_req_valid   (core_req_valid[C]), \
    .core``C``_req_flit    (core_req_flit[C]), \
    .core``C``_wdat_valid  (core_wdat_valid[C]), \
    .core``C``_wdat_flit   (core_wdat_flit[C]), \
    .core``C``_srsp_valid  (core_srsp_valid[C]), \
    .core``C``_srsp_flit   (core_srsp_flit[C]), \
    .core``C``_rsp_credit  (core_rsp_credit_in[C]), \
    .core``C``_snp_credit  (core_snp_credit_in[C]), \
    .core``C``_rsp_valid   (core_rsp_valid[C]), \
    .core``C``_rsp_flit    (core_rsp_flit[C]), \
    .core``C``_snp_valid   (core_snp_valid[C]), \
    .core``C``_snp_flit    (core_snp_flit[C]), \
    .core``C``_req_credit  (core_req_credit[C]), \
    .core``C``_wdat_credit (core_wdat_credit[C]), \
    .core``C``_srsp_credit (core_srsp_credit[C]),

`define CDS_MESH(M) \
    .mesh``M``_req_valid   (mesh_req_valid[M]), \
    .mesh``M``_req_flit    (mesh_req_flit[M]), \
    .mesh``M``_req_agent   (mesh_req_agent[M]), \
    .mesh``M``_wdat_valid  (mesh_wdat_valid[M]), \
    .mesh``M``_wdat_flit   (mesh_wdat_flit[M]), \
    .mesh``M``_wdat_agent  (mesh_wdat_agent[M]), \
    .mesh``M``_srsp_valid  (mesh_srsp_valid[M]), \
    .mesh``M``_srsp_flit   (mesh_srsp_flit[M]), \
    .mesh``M``_srsp_agents (mesh_srsp_agents[M]), \
    .mesh``M``_rsp_credit  (mesh_rsp_credit_out[M]), \
    .mesh``M``_snp_credit  (mesh_snp_credit_out[M]), \
    .mesh``M``_rsp_valid   (mesh_rsp_valid[M]), \
    .mesh``M``_rsp_flit    (mesh_rsp_flit[M]), \
    .mesh``M``_snp_valid   (mesh_snp_valid[M]), \
    .mesh``M``_snp_flit    (mesh_snp_flit[M]), \
    .mesh``M``_snp_agents  (mesh_snp_agents[M]), \
    .mesh``M``_req_credit  (mesh_req_credit_in[M]), \
    .mesh``M``_wdat_credit (mesh_wdat_credit_in[M]), \
    .mesh``M``_srsp_credit (mesh_srsp_credit_in[M]),

module zingel_cds_tb;
  import cds_tb_pkg::*;

  // ============================================================
  // Clocks, resets and ports
  // ============================================================

  real          fclk_period;
  real          sclk_period;
  bit           fclk;
  bit           sclk;
  bit           frst_n;
  bit           srst_n;
  bit [7:0]     scan_in;
  wire [7:0]    scan_out;

  bit           core_req_valid     [CORES];
  bit [95:0]    core_req_flit      [CORES];
  bit           core_wdat_valid    [CORES];
  bit [143:0]   core_wdat_flit     [CORES];
  bit           core_srsp_valid    [CORES];
  bit [15:0]    core_srsp_flit     [CORES];
  bit           core_rsp_credit_in [CORES];
  bit           core_snp_credit_in [CORES];
  logic         core_rsp_valid     [CORES];
  logic [159:0] core_rsp_flit      [CORES];
  logic         core_snp_valid     [CORES];
  logic [63:0]  core_snp_flit      [CORES];
  logic         core_req_credit    [CORES];
  logic         core_wdat_credit   [CORES];
  logic         core_srsp_credit   [CORES];

  logic         mesh_req_valid      [PAIRS];
  logic [95:0]  mesh_req_flit       [PAIRS];
  logic         mesh_req_agent      [PAIRS];
  logic         mesh_wdat_valid     [PAIRS];
  logic [143:0] mesh_wdat_flit      [PAIRS];
  logic         mesh_wdat_agent     [PAIRS];
  logic         mesh_srsp_valid     [PAIRS];
  logic [15:0]  mesh_srsp_flit      [PAIRS];
  logic [1:0]   mesh_srsp_agents    [PAIRS];
  logic         mesh_rsp_credit_out [PAIRS];
  logic         mesh_snp_credit_out [PAIRS];
  bit           mesh_rsp_valid      [PAIRS];
  bit [159:0]   mesh_rsp_flit       [PAIRS];
  bit           mesh_snp_valid      [PAIRS];
  bit [63:0]    mesh_snp_flit       [PAIRS];
  bit [1:0]     mesh_snp_agents     [PAIRS];
  bit           mesh_req_credit_in  [PAIRS];
  bit           mesh_wdat_credit_in [PAIRS];
  bit           mesh_srsp_credit_in [PAIRS];

  bit           ahb_hsel;
  bit [31:0]    ahb_haddr;
  bit [1:0]     ahb_htrans;
  bit           ahb_hwrite;
  bit [2:0]     ahb_hsize;
  bit [31:0]    ahb_hwdata;
  bit           ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         si_fault;
  logic [3:0]   si_fault_status;

  // ============================================================
  // Design under test
  // ============================================================

  zingel_cds dut (
    .fclk            (fclk),
    .sclk            (sclk),
    .frst_n          (frst_n),
    .srst_n          (srst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    `CDS_CORE(0)
    `CDS_CORE(1)
    `CDS_CORE(2)
    `CDS_CORE(3)
    `CDS_CORE(4)
    `CDS_CORE(5)
    `CDS_CORE(6)
    `CDS_CORE(7)
    `CDS_MESH(0)
    `CDS_MESH(1)
    `CDS_MESH(2)
    `CDS_MESH(3)
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .si_fault        (si_fault),
    .si_fault_status (si_fault_status)
  );

  // ============================================================
  // Bench state
  // ============================================================

  cds_env       env;
  string        test_name;
  int unsigned  seed;
  event         stepped;
  bit           finished;
  longint       sclk_edges;

  // ============================================================
  // Clocks
  // ============================================================

  // Each clock is split into whole picoseconds so that its period is exact
  initial begin
    real high;
    fclk = 0;
    #0.25;
    forever begin
      high = $floor(fclk_period * 500.0) / 1000.0;
      fclk = 1;
      #(high);
      fclk = 0;
      #(fclk_period - high);
    end
  end

  initial begin
    sclk = 0;
    #1.3;
    forever begin
      sclk = 1;
      #(sclk_period / 2.0);
      sclk = 0;
      #(sclk_period / 2.0);
    end
  end

  // ============================================================
  // Cycle process: outputs sampled and inputs driven at the
  // falling edge, so every port is stable around the rising edge.
  // Inputs are stored by <= because the clock gates' latches are
  // open on the same edge.
  // ============================================================

  always @(posedge fclk) begin
    cycle++;
    if (env != null)
      env.model.fclk_edge(frst_n, srst_n);
  end

  always @(posedge sclk) begin
    sclk_edges++;
    if (env != null)
      env.model.sclk_edge(srst_n);
  end

  always @(negedge sclk) begin
    if (env != null)
      env.model.sclk_sample(si_fault, si_fault_status, srst_n);
  end

  always @(negedge fclk) begin
    if (env != null) begin
      sample_outputs();
      env.step();
      drive_inputs();
      scan_in <= 8'(env.ahb.rng.next64());
    end
    -> stepped;
  end

  function automatic void sample_outputs();
    for (int c = 0; c < CORES; c++) begin
      env.co[c].rsp_valid = core_rsp_valid[c];
      env.co[c].rsp_flit = core_rsp_flit[c];
      env.co[c].snp_valid = core_snp_valid[c];
      env.co[c].snp_flit = core_snp_flit[c];
      env.co[c].req_credit = core_req_credit[c];
      env.co[c].wdat_credit = core_wdat_credit[c];
      env.co[c].srsp_credit = core_srsp_credit[c];
    end
    for (int m = 0; m < PAIRS; m++) begin
      env.mo[m].req_valid = mesh_req_valid[m];
      env.mo[m].req_flit = mesh_req_flit[m];
      env.mo[m].req_agent = mesh_req_agent[m];
      env.mo[m].wdat_valid = mesh_wdat_valid[m];
      env.mo[m].wdat_flit = mesh_wdat_flit[m];
      env.mo[m].wdat_agent = mesh_wdat_agent[m];
      env.mo[m].srsp_valid = mesh_srsp_valid[m];
      env.mo[m].srsp_flit = mesh_srsp_flit[m];
      env.mo[m].srsp_agents = mesh_srsp_agents[m];
      env.mo[m].rsp_credit = mesh_rsp_credit_out[m];
      env.mo[m].snp_credit = mesh_snp_credit_out[m];
    end
    env.ao.hreadyout = ahb_hreadyout;
    env.ao.hrdata = ahb_hrdata;
    env.ao.hresp = ahb_hresp;
  endfunction

  function void drive_inputs();
    for (int c = 0; c < CORES; c++) begin
      core_req_valid[c] <= env.ci[c].req_valid;
      core_req_flit[c] <= env.ci[c].req_flit;
      core_wdat_valid[c] <= env.ci[c].wdat_valid;
      core_wdat_flit[c] <= env.ci[c].wdat_flit;
      core_srsp_valid[c] <= env.ci[c].srsp_valid;
      core_srsp_flit[c] <= env.ci[c].srsp_flit;
      core_rsp_credit_in[c] <= env.ci[c].rsp_credit;
      core_snp_credit_in[c] <= env.ci[c].snp_credit;
    end
    for (int m = 0; m < PAIRS; m++) begin
      mesh_rsp_valid[m] <= env.mi[m].rsp_valid;
      mesh_rsp_flit[m] <= env.mi[m].rsp_flit;
      mesh_snp_valid[m] <= env.mi[m].snp_valid;
      mesh_snp_flit[m] <= env.mi[m].snp_flit;
      mesh_snp_agents[m] <= env.mi[m].snp_agents;
      mesh_req_credit_in[m] <= env.mi[m].req_credit;
      mesh_wdat_credit_in[m] <= env.mi[m].wdat_credit;
      mesh_srsp_credit_in[m] <= env.mi[m].srsp_credit;
    end
    ahb_hsel <= env.ai.hsel;
    ahb_haddr <= env.ai.haddr;
    ahb_htrans <= env.ai.htrans;
    ahb_hwrite <= env.ai.hwrite;
    ahb_hsize <= env.ai.hsize;
    ahb_hwdata <= env.ai.hwdata;
    ahb_hready <= env.ai.hready;
  endfunction

  // ============================================================
  // Watchdog
  // ============================================================

  real watchdog_us;

  initial begin
    watchdog_us = 40.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: run %s did not end within %0.1f us of simulated time", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  `include "zingel_cds_tests.svh"
  `include "zingel_cds_model_tests.svh"

  // ============================================================
  // Run selection
  // ============================================================

  initial begin
    fclk_period = 0.941;
    sclk_period = 4.0;
    void'($value$plusargs("period_ns=%f", fclk_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lockstep";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_on = $test$plusargs("trace");
    frst_n = 1;
    srst_n = 1;
    env = new(64'(seed));
    $display("NOTE run %s, seed %0d, fclk %0.3f ns, sclk %0.3f ns", test_name, seed, fclk_period, sclk_period);

    case (test_name)
      "lockstep":  test_lockstep();
      "compare":   test_compare();
      "split":     test_split();
      "switch":    test_switch();
      "snoop":     test_snoop();
      "isolation": test_isolation();
      "tracker_share": test_tracker_share();
      "tracker_share_rate": test_tracker_share_rate();
      "workload":  test_workload();
      "latency":   test_latency();
      "reset":     test_reset();
      "fault":     test_fault();
      "ahb":       test_ahb();
      "model":     test_model();
      default:     fail("bench", {"unknown test ", test_name});
    endcase
    finish_run();
  end
endmodule
