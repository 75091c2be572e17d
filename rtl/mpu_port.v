// ==============================================================
// mpu_port.v   One mesh port: remap, lookup, fan-out and merge
// ==============================================================

module mpu_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  // Pair control and status
  input  wire         lockstep,
  input  wire         snp_hold,
  input  wire         fence,
  output reg          snp_idle,
  output reg          error,

  // Mesh port, toward the mesh
  output reg          mesh_req_valid,
  output wire [95:0]  mesh_req_flit,
  output wire         mesh_req_agent,
  output reg          mesh_wdat_valid,
  output wire [143:0] mesh_wdat_flit,
  output wire         mesh_wdat_agent,
  output wire         mesh_srsp_valid,
  output wire [15:0]  mesh_srsp_flit,
  output wire [1:0]   mesh_srsp_agents,
  output wire         mesh_rsp_credit,
  output wire         mesh_snp_credit,

  // Mesh port, from the mesh
  input  wire         mesh_rsp_valid,
  input  wire [159:0] mesh_rsp_flit,
  input  wire         mesh_snp_valid,
  input  wire [63:0]  mesh_snp_flit,
  input  wire [1:0]   mesh_snp_agents,
  input  wire         mesh_req_credit,
  input  wire         mesh_wdat_credit,
  input  wire         mesh_srsp_credit,

  // Slice, upward
  input  wire         up_req_valid,
  input  wire [95:0]  up_req_flit,
  input  wire         up_req_agent,
  input  wire [5:0]   up_req_ott,
  input  wire         up_wdat_valid,
  input  wire [143:0] up_wdat_flit,
  input  wire         up_wdat_agent,
  input  wire         up_srsp_valid,
  input  wire [15:0]  up_srsp_flit,
  input  wire         up_srsp_agent,
  input  wire         up_rsp_credit,
  input  wire         up_snp_credit,

  // Slice, downward
  output reg          dn_rsp_valid,
  output wire [159:0] dn_rsp_flit,
  output wire         dn_rsp_owner,
  output wire [5:0]   dn_rsp_ott,
  output reg          dn_snp_valid,
  output wire [63:0]  dn_snp_flit,
  output wire [1:0]   dn_snp_cores,
  output reg          dn_req_credit,
  output reg          dn_wdat_credit
);

  // ============================================================
  // Input registers
  // ============================================================

  reg          req_in_valid;
  wire [95:0]  req_in_flit;
  wire         req_in_agent;
  wire [5:0]   req_in_ott;
  reg          wdat_in_valid;
  wire [143:0] wdat_in_flit;
  wire         wdat_in_agent;
  reg          srsp_in_valid;
  reg  [15:0]  srsp_in_flit;
  reg          srsp_in_agent;
  reg          rsp_in_valid;
  wire [159:0] rsp_in_flit;
  reg          snp_in_valid;
  wire [63:0]  snp_in_flit;
  wire [1:0]   snp_in_agents;
  reg          rsp_credit_in;
  reg          snp_credit_in;
  reg          srsp_credit_in;
  reg          fenced;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_in_valid   <= 1'b0;
      wdat_in_valid  <= 1'b0;
      srsp_in_valid  <= 1'b0;
      rsp_in_valid   <= 1'b0;
      snp_in_valid   <= 1'b0;
      rsp_credit_in  <= 1'b0;
      snp_credit_in  <= 1'b0;
      srsp_credit_in <= 1'b0;
      dn_req_credit  <= 1'b0;
      dn_wdat_credit <= 1'b0;
      fenced         <= 1'b0;
    end else begin
      req_in_valid   <= up_req_valid;
      wdat_in_valid  <= up_wdat_valid;
      srsp_in_valid  <= up_srsp_valid;
      rsp_in_valid   <= mesh_rsp_valid;
      snp_in_valid   <= mesh_snp_valid;
      rsp_credit_in  <= up_rsp_credit;
      snp_credit_in  <= up_snp_credit;
      srsp_credit_in <= mesh_srsp_credit;
      dn_req_credit  <= mesh_req_credit;
      dn_wdat_credit <= mesh_wdat_credit;
      // The fence reaches every merge-table entry, so it is registered
      // first. The slice is fenced already, so the cycle of lag is harmless.
      fenced         <= fence;
    end
  end

  always @(posedge clk) begin
    srsp_in_flit  <= up_srsp_flit;
    srsp_in_agent <= up_srsp_agent;
  end

  mpu_gated_register #(
    .WIDTH (103)
  ) u_req_in (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (up_req_valid),
    .d         ({up_req_ott, up_req_agent, up_req_flit}),
    .q         ({req_in_ott, req_in_agent, req_in_flit})
  );

  mpu_gated_register #(
    .WIDTH (145)
  ) u_wdat_in (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (up_wdat_valid),
    .d         ({up_wdat_agent, up_wdat_flit}),
    .q         ({wdat_in_agent, wdat_in_flit})
  );

  mpu_gated_register #(
    .WIDTH (160)
  ) u_rsp_in (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (mesh_rsp_valid),
    .d         (mesh_rsp_flit),
    .q         (rsp_in_flit)
  );

  mpu_gated_register #(
    .WIDTH (66)
  ) u_snp_in (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (mesh_snp_valid),
    .d         ({mesh_snp_agents, mesh_snp_flit}),
    .q         ({snp_in_agents, snp_in_flit})
  );

  // ============================================================
  // Remap table
  // ============================================================

  // Word layout: [12:7] core txn ID, [6] owner core, [5:0] slice OTT index
  wire        lookup;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] remap_word;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [5:0]  next_id;

  sram_64x64_1r1w u_remap (
    .clk   (clk),
    .ren   (lookup),
    .raddr (rsp_in_flit[5:0]),
    .rdata (remap_word),
    .wen   (req_in_valid),
    .waddr (next_id),
    .wdata ({51'd0, req_in_flit[5:0], req_in_agent, req_in_ott})
  );

  // ============================================================
  // Request and write data
  // ============================================================

  reg          req_mid_valid;
  wire [95:0]  req_mid_flit;
  wire         req_mid_agent;
  reg          wdat_mid_valid;
  wire [143:0] wdat_mid_flit;
  wire         wdat_mid_agent;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_mid_valid   <= 1'b0;
      wdat_mid_valid  <= 1'b0;
      mesh_req_valid  <= 1'b0;
      mesh_wdat_valid <= 1'b0;
    end else begin
      req_mid_valid   <= req_in_valid;
      wdat_mid_valid  <= wdat_in_valid;
      mesh_req_valid  <= req_mid_valid;
      mesh_wdat_valid <= wdat_mid_valid;
    end
  end

  // ID remap stage
  mpu_gated_register #(
    .WIDTH (97)
  ) u_req_mid (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (req_in_valid),
    .d         ({req_in_agent, req_in_flit[95:6], next_id}),
    .q         ({req_mid_agent, req_mid_flit})
  );

  mpu_gated_register #(
    .WIDTH (145)
  ) u_wdat_mid (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (wdat_in_valid),
    .d         ({wdat_in_agent, wdat_in_flit}),
    .q         ({wdat_mid_agent, wdat_mid_flit})
  );

  // Mesh port output
  mpu_gated_register #(
    .WIDTH (97)
  ) u_req_out (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (req_mid_valid),
    .d         ({req_mid_agent, req_mid_flit}),
    .q         ({mesh_req_agent, mesh_req_flit})
  );

  mpu_gated_register #(
    .WIDTH (145)
  ) u_wdat_out (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (wdat_mid_valid),
    .d         ({wdat_mid_agent, wdat_mid_flit}),
    .q         ({mesh_wdat_agent, mesh_wdat_flit})
  );

  // ============================================================
  // Responses
  // ============================================================

  wire         rsp_accept;
  wire         rsp_no_credit;
  wire         rsp_in_use;
  wire         rsp_unknown;
  reg          rsp_dropped;
  reg          rsp_mid_valid;
  wire [159:6] rsp_mid_flit;

  mpu_mesh_credit #(
    .CREDITS (8)
  ) u_rsp_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .flit_valid   (rsp_in_valid),
    .flit_accept  (rsp_accept),
    .flit_error   (rsp_no_credit),
    .return_slice (rsp_credit_in),
    .return_local (rsp_dropped),
    .credit_pulse (mesh_rsp_credit)
  );

  mpu_id_alloc u_ids (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc         (req_in_valid),
    .next_id       (next_id),
    .present_valid (mesh_req_valid),
    .present_id    (mesh_req_flit[5:0]),
    .lookup_id     (rsp_in_flit[5:0]),
    .lookup_in_use (rsp_in_use),
    .release_valid (rsp_accept & rsp_in_flit[8]),
    .release_id    (rsp_in_flit[5:0])
  );

  // Reading only IDs in use keeps the read off the word being written,
  // since a request always writes a free ID
  assign lookup      = rsp_accept & rsp_in_use;
  assign rsp_unknown = rsp_accept & ~rsp_in_use;

  // Credits of dropped flits go back a cycle late, off the lookup path
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_mid_valid <= 1'b0;
      dn_rsp_valid  <= 1'b0;
      rsp_dropped   <= 1'b0;
    end else begin
      rsp_mid_valid <= lookup;
      dn_rsp_valid  <= rsp_mid_valid;
      rsp_dropped   <= rsp_unknown;
    end
  end

  // ID lookup stage
  mpu_gated_register #(
    .WIDTH (154)
  ) u_rsp_mid (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (lookup),
    .d         (rsp_in_flit[159:6]),
    .q         (rsp_mid_flit)
  );

  // Slice output, core txn ID restored
  mpu_gated_register #(
    .WIDTH (167)
  ) u_rsp_out (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (rsp_mid_valid),
    .d         ({remap_word[5:0], remap_word[6], rsp_mid_flit, remap_word[12:7]}),
    .q         ({dn_rsp_ott, dn_rsp_owner, dn_rsp_flit})
  );

  // ============================================================
  // Snoops
  // ============================================================

  wire        snp_accept;
  wire        snp_no_credit;
  wire        hold;
  wire        queue_push;
  wire        queue_pop;
  wire        queue_empty;
  wire [65:0] queue_head;
  wire        mask_valid;
  wire [63:0] mask_flit;
  wire [1:0]  mask_agents;
  wire [1:0]  mask_targets;
  wire [1:0]  mask_cores;
  wire        to_slice;
  wire        self_answer;
  reg         self_answered;
  reg         table_write;
  reg  [5:0]  table_id;
  reg  [1:0]  table_targets;
  reg         table_fenced;
  wire        any_pending;

  mpu_mesh_credit #(
    .CREDITS (8)
  ) u_snp_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .flit_valid   (snp_in_valid),
    .flit_accept  (snp_accept),
    .flit_error   (snp_no_credit),
    .return_slice (snp_credit_in),
    .return_local (self_answered),
    .credit_pulse (mesh_snp_credit)
  );

  // A fenced pair is not held, so its held snoops drain and are answered
  // poisoned rather than wait through the restart
  assign hold = snp_hold & ~fenced;

  // Hold queue, bypassed while empty and not held
  assign queue_push = snp_accept & (hold | ~queue_empty);
  assign queue_pop  = ~hold & ~queue_empty;

  mpu_snoop_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (queue_push),
    .push_data ({snp_in_agents, snp_in_flit}),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  assign mask_valid  = ~hold & (snp_accept | ~queue_empty);
  assign mask_flit   = queue_empty ? snp_in_flit : queue_head[63:0];
  assign mask_agents = queue_empty ? snp_in_agents : queue_head[65:64];

  // Domain mask
  assign mask_targets = lockstep ? {1'b0, mask_agents[0]} : mask_agents;
  assign mask_cores   = lockstep ? {2{mask_agents[0]}} : mask_agents;
  assign to_slice     = mask_valid & (mask_targets != 2'b00) & ~fenced;
  assign self_answer  = mask_valid & ~to_slice;

  // The merge table is written a cycle after the mask stage, which keeps
  // the queue and mask logic off its 64 entries. The write carries the
  // fence that the mask stage saw: a snoop kept from the slice just before
  // a RESTART drops the fence must still be answered poisoned.
  always @(posedge clk) begin
    if (!rst_n) begin
      dn_snp_valid  <= 1'b0;
      self_answered <= 1'b0;
      table_write   <= 1'b0;
    end else begin
      dn_snp_valid  <= to_slice;
      self_answered <= self_answer;
      table_write   <= mask_valid;
    end
  end

  always @(posedge clk) begin
    table_id      <= mask_flit[5:0];
    table_targets <= mask_targets;
    table_fenced  <= fenced;
  end

  // Fan-out stage
  mpu_gated_register #(
    .WIDTH (66)
  ) u_snp_out (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (to_slice),
    .d         ({mask_cores, mask_flit}),
    .q         ({dn_snp_cores, dn_snp_flit})
  );

  // ============================================================
  // Snoop-response merge
  // ============================================================

  mpu_merge_table u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .fence         (fenced),
    .snoop_valid   (table_write),
    .snoop_id      (table_id),
    .snoop_targets (table_targets),
    .snoop_fenced  (table_fenced),
    .answer_valid  (srsp_in_valid),
    .answer_id     (srsp_in_flit[5:0]),
    .answer_agent  (srsp_in_agent),
    .answer_flags  (srsp_in_flit[15:6]),
    .srsp_credit   (srsp_credit_in),
    .srsp_valid    (mesh_srsp_valid),
    .srsp_flit     (mesh_srsp_flit),
    .srsp_agents   (mesh_srsp_agents),
    .any_pending   (any_pending)
  );

  // ============================================================
  // Status
  // ============================================================

  // Held snoops do not count against idle, because the mode switch that
  // holds them must complete before they are released
  always @(posedge clk) begin
    if (!rst_n) begin
      snp_idle <= 1'b1;
      error    <= 1'b0;
    end else begin
      snp_idle <= ~any_pending & ~table_write & (hold | (~snp_in_valid & queue_empty));
      error    <= rsp_no_credit | rsp_unknown | snp_no_credit;
    end
  end

endmodule
