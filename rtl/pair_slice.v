// ==============================================================
// pair_slice.v   Pair slice: compare, buffer, issue and delivery
// ==============================================================

module pair_slice #(
  parameter OTT_ENTRIES     = 64,
  parameter CREDIT_FREE_MIN = 1
) (
  input  wire         fclk,
  input  wire         frst_sync_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         scan_in,
  output wire         scan_out,

  input  wire         core0_req_valid,
  input  wire [95:0]  core0_req_flit,
  input  wire         core0_wdat_valid,
  input  wire [143:0] core0_wdat_flit,
  input  wire         core0_srsp_valid,
  input  wire [15:0]  core0_srsp_flit,
  input  wire         core0_rsp_credit,
  input  wire         core0_snp_credit,
  output wire         core0_rsp_valid,
  output wire [159:0] core0_rsp_flit,
  output wire         core0_snp_valid,
  output wire [63:0]  core0_snp_flit,
  output wire         core0_req_credit,
  output wire         core0_wdat_credit,
  output wire         core0_srsp_credit,

  input  wire         core1_req_valid,
  input  wire [95:0]  core1_req_flit,
  input  wire         core1_wdat_valid,
  input  wire [143:0] core1_wdat_flit,
  input  wire         core1_srsp_valid,
  input  wire [15:0]  core1_srsp_flit,
  input  wire         core1_rsp_credit,
  input  wire         core1_snp_credit,
  output wire         core1_rsp_valid,
  output wire [159:0] core1_rsp_flit,
  output wire         core1_snp_valid,
  output wire [63:0]  core1_snp_flit,
  output wire         core1_req_credit,
  output wire         core1_wdat_credit,
  output wire         core1_srsp_credit,

  output reg          up_req_valid,
  output wire [95:0]  up_req_flit,
  output reg          up_req_agent,
  output reg  [5:0]   up_req_ott,
  output reg          up_wdat_valid,
  output wire [143:0] up_wdat_flit,
  output reg          up_wdat_agent,
  output reg          up_srsp_valid,
  output wire [15:0]  up_srsp_flit,
  output reg          up_srsp_agent,
  output wire         up_rsp_credit,
  output wire         up_snp_credit,

  input  wire         dn_rsp_valid,
  input  wire [159:0] dn_rsp_flit,
  input  wire         dn_rsp_owner,
  input  wire [5:0]   dn_rsp_ott,
  input  wire         dn_snp_valid,
  input  wire [63:0]  dn_snp_flit,
  input  wire [1:0]   dn_snp_cores,
  input  wire         dn_req_credit,
  input  wire         dn_wdat_credit,

  input  wire         ctl_lockstep,
  input  wire [1:0]   ctl_lag,
  input  wire         ctl_drain,
  input  wire         ctl_run,
  input  wire         ctl_restart,

  output reg          sts_idle,
  output reg          sts_req_idle,
  output reg          sts_credits_home,
  output reg          sts_fenced,
  output reg          sts_fence_idle,
  output reg          sts_mismatch,
  output reg          sts_error
);

  // Bundle layout: req [95:0], wdat [239:96], srsp [255:240]; valid bit 0 req, 1 wdat, 2 srsp

  assign scan_out = 1'b0;

  // ============================================================
  // Core port registers
  // ============================================================

  reg [2:0]   port0_valid;
  reg [2:0]   port1_valid;
  reg [255:0] port0_payload;
  reg [255:0] port1_payload;

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      port0_valid <= 3'b000;
      port1_valid <= 3'b000;
    end else begin
      port0_valid <= {core0_srsp_valid, core0_wdat_valid, core0_req_valid};
      port1_valid <= {core1_srsp_valid, core1_wdat_valid, core1_req_valid};
    end
  end

  always @(posedge fclk) begin
    port0_payload <= {core0_srsp_flit, core0_wdat_flit, core0_req_flit};
    port1_payload <= {core1_srsp_flit, core1_wdat_flit, core1_req_flit};
  end

  // ============================================================
  // Mode, fence and restart
  // ============================================================

  // Controls change only while the pair is drained, so a cycle of delay
  // costs nothing and keeps the top's wiring off the decision paths.
  reg       lockstep;
  reg [1:0] lag;
  reg       drain;
  reg       run;
  reg       restart_request;

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      lockstep        <= 1'b0;
      lag             <= 2'd0;
      drain           <= 1'b0;
      run             <= 1'b0;
      restart_request <= 1'b0;
    end else begin
      lockstep        <= ctl_lockstep;
      lag             <= ctl_lag;
      drain           <= ctl_drain;
      run             <= ctl_run;
      restart_request <= ctl_restart;
    end
  end

  reg fenced;
  reg mode_seen;

  wire mode_change    = (mode_seen != lockstep);
  wire restart        = restart_request && sts_fence_idle;
  wire clear          = restart || mode_change;
  wire open           = run && !fenced;
  wire compare_enable = lockstep && run && !fenced;
  wire mismatch_now;

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      fenced    <= 1'b0;
      mode_seen <= 1'b0;
    end else begin
      mode_seen <= lockstep;
      if (restart) begin
        fenced <= 1'b0;
      end else if (mismatch_now) begin
        fenced <= 1'b1;
      end
    end
  end

  // ============================================================
  // Core input credits
  // ============================================================

  wire [2:0] available0;
  wire [2:0] available1;
  wire [8:0] owed0;
  wire [8:0] owed1;
  wire [2:0] pulse0;
  wire [2:0] pulse1;
  wire [2:0] grant0;
  wire [2:0] grant1;

  wire [2:0] take0 = port0_valid & available0 & {3{open}};
  wire [2:0] take1 = port1_valid & available1 & {3{open && !lockstep}};

  // The checker's counts stand still in lockstep, and its pulses copy the lead's
  wire [2:0] grant1_out = lockstep ? grant0 : grant1;

  genvar channel;
  generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : g_credit
      slice_credit u_core0 (
        .clk       (fclk),
        .rst_n     (frst_sync_n),
        .clear     (clear),
        .hold      (1'b0),
        .accept    (take0[channel]),
        .grant     (grant0[channel]),
        .available (available0[channel]),
        .owed      (owed0[3*channel+2:3*channel]),
        .pulse     (pulse0[channel])
      );

      slice_credit u_core1 (
        .clk       (fclk),
        .rst_n     (frst_sync_n),
        .clear     (clear),
        .hold      (lockstep),
        .accept    (take1[channel]),
        .grant     (grant1_out[channel]),
        .available (available1[channel]),
        .owed      (owed1[3*channel+2:3*channel]),
        .pulse     (pulse1[channel])
      );
    end
  endgenerate

  assign core0_req_credit  = pulse0[0];
  assign core0_wdat_credit = pulse0[1];
  assign core0_srsp_credit = pulse0[2];
  assign core1_req_credit  = pulse1[0];
  assign core1_wdat_credit = pulse1[1];
  assign core1_srsp_credit = pulse1[2];

  // Protocol errors
  wire credit_error = open && ((|(port0_valid & ~available0)) || (!lockstep && (|(port1_valid & ~available1))));
  wire run_error    = !run && !fenced && ((|port0_valid) || (|port1_valid));

  // ============================================================
  // Lockstep compare
  // ============================================================

  reg  [11:0]  line_valid;
  reg  [3:0]   line_written;
  wire [255:0] line_last;
  wire         equal;

  slice_compare u_compare (
    .checker_valid   (port1_valid),
    .checker_payload (port1_payload),
    .lead_valid      (line_valid[11:9]),
    .lead_payload    (line_last),
    .equal           (equal)
  );

  assign mismatch_now = compare_enable && !equal;

  wire verify_now = line_written[3] && compare_enable && equal;

  // ============================================================
  // Core 1 skid (split mode), one FIFO per channel
  // ============================================================

  reg  [5:0]   skid_read;
  reg  [5:0]   skid_write;
  reg  [8:0]   skid_count;
  wire [255:0] skid_head;
  reg  [8:0]   beats_due1;

  wire [2:0] skid_nonempty = {skid_count[8:6] != 3'd0, skid_count[5:3] != 3'd0, skid_count[2:0] != 3'd0};
  wire       skid_empty    = !(|skid_nonempty);

  // Oldest flit of each channel, from the skid or the port
  wire [255:0] merged_payload;
  assign merged_payload[95:0]    = skid_nonempty[0] ? skid_head[95:0]    : port1_payload[95:0];
  assign merged_payload[239:96]  = skid_nonempty[1] ? skid_head[239:96]  : port1_payload[239:96];
  assign merged_payload[255:240] = skid_nonempty[2] ? skid_head[255:240] : port1_payload[255:240];

  wire [2:0] merged_valid = skid_nonempty | take1;
  wire       merged_write = merged_valid[0] && merged_payload[9];
  wire [8:0] merged_beats = {7'd0, merged_payload[11:10]} + 9'd1;

  // Write data may not pass its own request, which can still be in the skid
  wire       wdat_allowed = (beats_due1 != 9'd0) || merged_write;
  wire [2:0] merged_use   = {merged_valid[2], merged_valid[1] && wdat_allowed, merged_valid[0]};

  // ============================================================
  // Buffer queues
  // ============================================================

  reg [5:0] head0;
  reg [5:0] tail0;
  reg [5:0] head1;
  reg [5:0] tail1;
  reg [6:0] count0;
  reg [5:0] count1;
  reg [6:0] verified;

  wire queue0_empty = (count0 == 7'd0);
  wire queue1_empty = (count1 == 6'd0);
  wire verified_any = (verified != 7'd0);

  wire [5:0] head0_next = lockstep ? (head0 + 6'd1) : {1'b0, head0[4:0] + 5'd1};
  wire [5:0] tail0_next = lockstep ? (tail0 + 6'd1) : {1'b0, tail0[4:0] + 5'd1};
  wire [5:0] head1_next = {1'b1, head1[4:0] + 5'd1};
  wire [5:0] tail1_next = {1'b1, tail1[4:0] + 5'd1};

  // ============================================================
  // Mesh credits
  // ============================================================

  reg  [4:0] mesh_req_count;
  reg  [4:0] mesh_wdat_count;
  reg  [2:0] pending_valid;
  reg        pending_bypass;
  reg        pending_zero;
  reg        pending_agent;

  // The bundle already chosen for the next issue edge holds its credits
  wire mesh_req_ok  = (mesh_req_count > {4'd0, pending_valid[0]});
  wire mesh_wdat_ok = (mesh_wdat_count > {4'd0, pending_valid[1]});

  wire [2:0] head0_valid;
  wire [2:0] head1_valid;

  wire head0_sendable  = (!head0_valid[0] || mesh_req_ok) && (!head0_valid[1] || mesh_wdat_ok);
  wire head1_sendable  = (!head1_valid[0] || mesh_req_ok) && (!head1_valid[1] || mesh_wdat_ok);
  wire port0_sendable  = (!take0[0] || mesh_req_ok) && (!take0[1] || mesh_wdat_ok);
  wire merged_sendable = (!merged_use[0] || mesh_req_ok) && (!merged_use[1] || mesh_wdat_ok);

  // ============================================================
  // Issue decision
  // ============================================================

  reg [8:0] fence_beats;
  reg       last_core;

  // Lockstep: the head leaves once verified, by an earlier compare or this one
  wire lock_head_ok = lockstep && !fenced && !queue0_empty && head0_sendable;
  wire lock_read    = lock_head_ok && (verified_any || line_written[3]);
  wire lock_pop     = lock_head_ok && (verified_any || (line_written[3] && compare_enable)) && !mismatch_now;

  // Split: round robin between the cores, bypassing an empty queue
  wire split_open = !lockstep && !fenced;
  wire bypass0_ok = queue0_empty && (|take0) && port0_sendable;
  wire bypass1_ok = queue1_empty && skid_empty && (|merged_use) && merged_sendable;
  wire candidate0 = split_open && ((!queue0_empty && head0_sendable) || bypass0_ok);
  wire candidate1 = split_open && ((!queue1_empty && head1_sendable) || bypass1_ok);
  wire pick1      = candidate1 && (!candidate0 || !last_core);
  wire pick0      = candidate0 && !pick1;
  wire pop0       = lock_pop || (pick0 && !queue0_empty);
  wire pop1       = pick1 && !queue1_empty;
  wire bypass0    = pick0 && queue0_empty;
  wire bypass1    = pick1 && queue1_empty;

  // Completion beats of a write cut short by the fence
  wire completion = fenced && (fence_beats > {8'd0, pending_valid[1]}) && mesh_wdat_ok;

  wire [2:0] pending_next = lock_pop                 ? head0_valid :
                            (pick0 && !queue0_empty) ? head0_valid :
                            pop1                     ? head1_valid :
                            bypass0                  ? take0       :
                            bypass1                  ? merged_use  :
                            completion               ? 3'b010      :
                                                       3'b000;

  // ============================================================
  // Buffer write
  // ============================================================

  // Core 0 always wins the write port, and core 1 waits in the skid
  wire       write0 = (|take0) && !bypass0;
  wire       need1  = !lockstep && (|merged_use) && !bypass1;
  wire       write1 = need1 && !write0;
  wire [2:0] leave1 = merged_use & {3{write1 || bypass1}};

  wire [2:0] skid_dequeue = leave1 & skid_nonempty;
  wire [2:0] skid_enqueue = take1 & ~(leave1 & ~skid_nonempty);

  wire [255:0] sram_payload;

  slice_buffer u_buffer (
    .clk           (fclk),
    .rst_n         (frst_sync_n),
    .write_enable  (write0 || write1),
    .write_address (write1 ? tail1 : tail0),
    .write_payload (write1 ? merged_payload : port0_payload),
    .write_valid   (write1 ? merged_use : take0),
    .read_enable   (lockstep ? lock_read : (pop0 || pop1)),
    .read_address  ((!lockstep && pick1) ? head1 : head0),
    .read_payload  (sram_payload),
    .head0_address (head0),
    .head1_address (head1),
    .head0_valid   (head0_valid),
    .head1_valid   (head1_valid)
  );

  // ============================================================
  // Queue state
  // ============================================================

  reg freed0;
  reg freed1;

  always @(posedge fclk) begin
    if (!frst_sync_n || clear || fenced || mismatch_now) begin
      head0    <= 6'd0;
      tail0    <= 6'd0;
      head1    <= 6'd32;
      tail1    <= 6'd32;
      count0   <= 7'd0;
      count1   <= 6'd0;
      verified <= 7'd0;
      freed0   <= 1'b0;
      freed1   <= 1'b0;
    end else begin
      count0   <= count0 + {6'd0, write0} - {6'd0, pop0};
      count1   <= count1 + {5'd0, write1} - {5'd0, pop1};
      verified <= verified + {6'd0, verify_now} - {6'd0, lock_pop};
      freed0   <= pop0;
      freed1   <= pop1;
      if (write0) begin
        tail0 <= tail0_next;
      end
      if (pop0) begin
        head0 <= head0_next;
      end
      if (write1) begin
        tail1 <= tail1_next;
      end
      if (pop1) begin
        head1 <= head1_next;
      end
    end
  end

  // Skid pointers and outstanding write beats of core 1
  integer index;

  always @(posedge fclk) begin
    if (!frst_sync_n || clear || lockstep) begin
      skid_read  <= 6'd0;
      skid_write <= 6'd0;
      skid_count <= 9'd0;
      beats_due1 <= 9'd0;
    end else begin
      for (index = 0; index < 3; index = index + 1) begin
        skid_read[2*index +: 2]  <= skid_read[2*index +: 2] + {1'b0, skid_dequeue[index]};
        skid_write[2*index +: 2] <= skid_write[2*index +: 2] + {1'b0, skid_enqueue[index]};
        skid_count[3*index +: 3] <= skid_count[3*index +: 3] + {2'b00, skid_enqueue[index]} - {2'b00, skid_dequeue[index]};
      end
      if (leave1[0] && merged_write) begin
        beats_due1 <= beats_due1 + merged_beats - {8'd0, leave1[1]};
      end else begin
        beats_due1 <= beats_due1 - {8'd0, leave1[1]};
      end
    end
  end

  // ============================================================
  // Delay line and skid storage
  // ============================================================

  wire [1:0]  inject_stage = ~lag;
  wire [11:0] line_valid_next;
  wire [3:0]  line_written_next;
  wire [11:0] line_load;
  wire [7:0]  line_source;

  genvar stage;
  generate
    for (stage = 0; stage < 4; stage = stage + 1) begin : g_line
      wire       at_inject = (inject_stage == stage);
      wire       behind;
      wire [2:0] shifted_valid;
      wire       shifted_written;

      if (stage == 0) begin : g_first
        assign behind          = 1'b0;
        assign shifted_valid   = 3'b000;
        assign shifted_written = 1'b0;
      end else begin : g_rest
        assign behind          = (inject_stage < stage);
        assign shifted_valid   = line_valid[3*stage-1:3*stage-3];
        assign shifted_written = line_written[stage-1];
      end

      // Lockstep holds the raw lead bundle, empty cycles included
      assign line_valid_next[3*stage+2:3*stage] = at_inject ? port0_valid :
                                                  behind    ? shifted_valid :
                                                              3'b000;
      assign line_written_next[stage]           = at_inject ? (|take0) :
                                                  behind    ? shifted_written :
                                                              1'b0;

      wire [2:0] skid_slot = {skid_write[5:4] == stage, skid_write[3:2] == stage, skid_write[1:0] == stage};

      assign line_load[3*stage+2:3*stage] = lockstep ? (line_valid_next[3*stage+2:3*stage] & {3{!fenced}}) :
                                                       (skid_enqueue & skid_slot);
      assign line_source[2*stage+1:2*stage] = lockstep ? {1'b0, at_inject} : 2'd2;
    end
  endgenerate

  always @(posedge fclk) begin
    if (!frst_sync_n || clear || !lockstep || fenced || mismatch_now) begin
      line_valid   <= 12'd0;
      line_written <= 4'd0;
    end else begin
      line_valid   <= line_valid_next;
      line_written <= line_written_next;
    end
  end

  slice_delay_line u_line (
    .clk          (fclk),
    .test_mode    (test_mode),
    .lead_payload (port0_payload),
    .skid_payload (port1_payload),
    .source       (line_source),
    .load         (line_load),
    .head_req     (skid_read[1:0]),
    .head_wdat    (skid_read[3:2]),
    .head_srsp    (skid_read[5:4]),
    .last_payload (line_last),
    .head_payload (skid_head)
  );

  // ============================================================
  // Credit return decision
  // ============================================================

  reg  [6:0] free0;
  reg  [6:0] free1;
  reg  [6:0] ott_available;
  wire       any_live;

  wire       drain_ok = !drain || sts_req_idle;
  wire [2:0] want0;
  wire [2:0] want1;
  wire [2:0] grant0_raw;
  wire [2:0] grant1_raw;

  // Core 0 waits while core 1 has flits in the skid, so core 1 gets the write port
  assign want0[0] = !fenced && (lockstep || skid_empty) && (owed0[2:0] != 3'd0);
  assign want0[1] = !fenced && (lockstep || skid_empty) && (owed0[5:3] != 3'd0);
  assign want0[2] = !fenced && (lockstep || skid_empty) && (owed0[8:6] != 3'd0);

  // Core 1 gets back only credits whose flits have left the skid, which bounds it at 4 a channel
  assign want1[0] = split_open && (owed1[2:0] > skid_count[2:0]);
  assign want1[1] = split_open && (owed1[5:3] > skid_count[5:3]);
  assign want1[2] = split_open && (owed1[8:6] > skid_count[8:6]);

  slice_grant #(
    .CREDIT_FREE_MIN (CREDIT_FREE_MIN)
  ) u_grant0 (
    .free_entries (free0),
    .want         (want0),
    .tracker_ok   (ott_available >= 7'd1),
    .drain_ok     (drain_ok),
    .grant        (grant0_raw)
  );

  slice_grant #(
    .CREDIT_FREE_MIN (CREDIT_FREE_MIN)
  ) u_grant1 (
    .free_entries (free1),
    .want         (want1),
    .tracker_ok   (grant0_raw[0] ? (ott_available >= 7'd2) : (ott_available >= 7'd1)),
    .drain_ok     (drain_ok),
    .grant        (grant1_raw)
  );

  // No credit leaves on the edge that raises the fence
  assign grant0 = grant0_raw & {3{!mismatch_now}};
  assign grant1 = grant1_raw & {3{!mismatch_now}};

  // Free entries less reservations, one count a queue. A popped entry is
  // counted one cycle late to keep the pop off this path.
  wire [2:0] taken0   = {2'd0, take0[0]} + {2'd0, take0[1]} + {2'd0, take0[2]};
  wire [2:0] left1    = {2'd0, leave1[0]} + {2'd0, leave1[1]} + {2'd0, leave1[2]};
  wire [2:0] granted0 = {2'd0, grant0[0]} + {2'd0, grant0[1]} + {2'd0, grant0[2]};
  wire [2:0] granted1 = {2'd0, grant1[0]} + {2'd0, grant1[1]} + {2'd0, grant1[2]};

  wire       release_entry;
  wire [6:0] tracker_reserved = lockstep ? 7'd4 : 7'd8;

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      free0         <= 7'd20;
      free1         <= 7'd20;
      ott_available <= OTT_ENTRIES - 8;
    end else if (clear) begin
      free0         <= lockstep ? 7'd52 : 7'd20;
      free1         <= 7'd20;
      ott_available <= OTT_ENTRIES - tracker_reserved;
    end else begin
      free0         <= free0 + {4'd0, taken0} + {6'd0, freed0} - {6'd0, write0} - {4'd0, granted0};
      free1         <= free1 + {4'd0, left1} + {6'd0, freed1} - {6'd0, write1} - {4'd0, granted1};
      ott_available <= ott_available + {6'd0, release_entry} - {6'd0, grant0[0]} - {6'd0, grant1[0] && !lockstep};
    end
  end

  // ============================================================
  // Decision registers toward issue
  // ============================================================

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      pending_valid  <= 3'b000;
      pending_bypass <= 1'b0;
      pending_zero   <= 1'b0;
      pending_agent  <= 1'b0;
      last_core      <= 1'b0;
    end else begin
      pending_valid  <= pending_next;
      pending_bypass <= bypass0 || bypass1;
      pending_zero   <= completion;
      pending_agent  <= pick1;
      if (pick0 || pick1) begin
        last_core <= pick1;
      end
    end
  end

  // ============================================================
  // Issue register
  // ============================================================

  // A bundle popped just before a mismatch is dropped with the queue
  wire [2:0]  fire = pending_valid & {3{!mismatch_now}};
  wire [5:0]  next_txn;
  wire        next_write;
  wire [1:0]  next_len;
  wire [5:0]  allocate_index;

  slice_issue u_issue (
    .clk               (fclk),
    .test_mode         (test_mode),
    .bypass_load       (bypass0 || bypass1),
    .bypass_from_core1 (bypass1),
    .lead_payload      (port0_payload),
    .skid_payload      (merged_payload),
    .load              (fire),
    .from_bypass       (pending_bypass),
    .zero_beat         (pending_zero),
    .sram_payload      (sram_payload),
    .next_txn          (next_txn),
    .next_write        (next_write),
    .next_len          (next_len),
    .req_flit          (up_req_flit),
    .wdat_flit         (up_wdat_flit),
    .srsp_flit         (up_srsp_flit)
  );

  wire       counted_write = lockstep && fire[0] && next_write;
  wire [8:0] write_beats   = {7'd0, next_len} + 9'd1;

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      up_req_valid    <= 1'b0;
      up_wdat_valid   <= 1'b0;
      up_srsp_valid   <= 1'b0;
      up_req_agent    <= 1'b0;
      up_wdat_agent   <= 1'b0;
      up_srsp_agent   <= 1'b0;
      mesh_req_count  <= 5'd16;
      mesh_wdat_count <= 5'd16;
    end else begin
      up_req_valid    <= fire[0];
      up_wdat_valid   <= fire[1];
      up_srsp_valid   <= fire[2];
      up_req_agent    <= pending_agent;
      up_wdat_agent   <= pending_agent;
      up_srsp_agent   <= pending_agent;
      mesh_req_count  <= mesh_req_count + {4'd0, dn_req_credit} - {4'd0, fire[0]};
      mesh_wdat_count <= mesh_wdat_count + {4'd0, dn_wdat_credit} - {4'd0, fire[1]};
    end
  end

  always @(posedge fclk) begin
    if (fire[0]) begin
      up_req_ott <= allocate_index;
    end
  end

  // Write beats owed to the mesh by the lead, for completion under the fence
  always @(posedge fclk) begin
    if (!frst_sync_n || clear) begin
      fence_beats <= 9'd0;
    end else if (counted_write) begin
      fence_beats <= fence_beats + write_beats - {8'd0, lockstep && fire[1]};
    end else begin
      fence_beats <= fence_beats - {8'd0, lockstep && fire[1]};
    end
  end

  // ============================================================
  // Tracker
  // ============================================================

  wire [5:0] lookup_index;
  wire       lookup_live;
  wire       lookup_owner;
  wire [5:0] lookup_txn;
  wire [5:0] release_index;

  slice_ott #(
    .ENTRIES (OTT_ENTRIES)
  ) u_ott (
    .clk            (fclk),
    .rst_n          (frst_sync_n),
    .allocate       (fire[0]),
    .allocate_owner (pending_agent),
    .allocate_txn   (next_txn),
    .allocate_index (allocate_index),
    .release_entry  (release_entry),
    .release_index  (release_index),
    .lookup_index   (lookup_index),
    .lookup_live    (lookup_live),
    .lookup_owner   (lookup_owner),
    .lookup_txn     (lookup_txn),
    .any_live       (any_live)
  );

  // ============================================================
  // Responses and snoops
  // ============================================================

  wire [159:0] rsp_flit;
  wire [63:0]  snp_flit;
  wire         rsp_error;
  wire         rsp_leaving;
  wire [3:0]   rsp_present;
  wire         rsp_home;
  wire         snp_home;

  slice_rsp_path u_rsp (
    .clk           (fclk),
    .rst_n         (frst_sync_n),
    .test_mode     (test_mode),
    .clear         (clear),
    .lockstep      (lockstep),
    .fenced        (fenced),
    .dn_valid      (dn_rsp_valid),
    .dn_flit       (dn_rsp_flit),
    .dn_owner      (dn_rsp_owner),
    .dn_ott        (dn_rsp_ott),
    .core0_credit  (core0_rsp_credit),
    .core1_credit  (core1_rsp_credit),
    .lookup_index  (lookup_index),
    .lookup_live   (lookup_live),
    .lookup_owner  (lookup_owner),
    .lookup_txn    (lookup_txn),
    .release_entry (release_entry),
    .release_index (release_index),
    .error         (rsp_error),
    .leaving       (rsp_leaving),
    .present       (rsp_present),
    .credits_home  (rsp_home),
    .core0_valid   (core0_rsp_valid),
    .core1_valid   (core1_rsp_valid),
    .flit          (rsp_flit),
    .up_credit     (up_rsp_credit)
  );

  slice_snp_path u_snp (
    .clk               (fclk),
    .rst_n             (frst_sync_n),
    .test_mode         (test_mode),
    .clear             (clear),
    .lockstep          (lockstep),
    .fenced            (fenced),
    .dn_valid          (dn_snp_valid),
    .dn_flit           (dn_snp_flit),
    .dn_cores          (dn_snp_cores),
    .core0_credit      (core0_snp_credit),
    .core1_credit      (core1_snp_credit),
    .responses_present (rsp_present),
    .response_leaving  (rsp_leaving),
    .credits_home      (snp_home),
    .core0_valid       (core0_snp_valid),
    .core1_valid       (core1_snp_valid),
    .flit              (snp_flit),
    .up_credit         (up_snp_credit)
  );

  assign core0_rsp_flit = rsp_flit;
  assign core1_rsp_flit = rsp_flit;
  assign core0_snp_flit = snp_flit;
  assign core1_snp_flit = snp_flit;

  // ============================================================
  // Status
  // ============================================================

  wire buffers_empty = queue0_empty && queue1_empty && skid_empty;
  wire path_empty    = buffers_empty && (line_valid == 12'd0) && (port0_valid == 3'b000) && (port1_valid == 3'b000);
  wire beats_done    = (fence_beats == 9'd0) && (pending_valid == 3'b000);
  wire owed_none     = (owed0 == 9'd0) && (owed1 == 9'd0);

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      sts_idle         <= 1'b0;
      sts_req_idle     <= 1'b0;
      sts_credits_home <= 1'b0;
      sts_fenced       <= 1'b0;
      sts_fence_idle   <= 1'b0;
      sts_mismatch     <= 1'b0;
      sts_error        <= 1'b0;
    end else begin
      sts_idle         <= !any_live && beats_done && (fenced || path_empty);
      sts_req_idle     <= buffers_empty && !any_live;
      sts_credits_home <= owed_none && rsp_home && snp_home;
      sts_fenced       <= fenced;
      sts_fence_idle   <= fenced && !any_live && beats_done && !restart;
      sts_mismatch     <= mismatch_now;
      sts_error        <= credit_error || run_error || rsp_error;
    end
  end

endmodule
