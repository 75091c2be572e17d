# ==============================================================
# eco_b.rtl.patch   ECO B: sticky drain-mismatch flag per pair
# ==============================================================

diff --git a/rtl/top_ahb_regs.v b/rtl/top_ahb_regs.v
index 5675d5e..5965132 100644
--- a/rtl/top_ahb_regs.v
+++ b/rtl/top_ahb_regs.v
@@ -26,6 +26,7 @@ module top_ahb_regs (
   output wire [3:0]   restart_write,
   output wire [3:0]   resume_write,
   output wire [3:0]   fault_clear,
+  output wire [3:0]   drain_flag_clear,
 
   // Read sources, as they stand after this edge
   input  wire [3:0]   pair_busy,
@@ -44,6 +45,7 @@ module top_ahb_regs (
   reg  [3:0]  write_mode_phase;
   reg         write_control;
   reg         write_clear;
+  reg         write_flag;
   reg         error_first;
   reg  [28:0] read_live;
 
@@ -81,12 +83,14 @@ module top_ahb_regs (
       write_mode_phase <= 4'b0000;
       write_control    <= 1'b0;
       write_clear      <= 1'b0;
+      write_flag       <= 1'b0;
       error_first      <= 1'b0;
       ahb_hresp        <= 1'b0;
     end else begin
       write_mode_phase <= mode_address & {4{accept_write}};
       write_control    <= accept_write & (word == WORD_PAIR_CTRL);
       write_clear      <= accept_write & (word == WORD_FAULT_CLEAR);
+      write_flag       <= accept_write & (word == WORD_DRAIN_FLAG);
       error_first      <= take & refused;
       ahb_hresp        <= (take & refused) | error_first;
     end
@@ -114,6 +118,8 @@ module top_ahb_regs (
   assign resume_write  = ahb_hwdata[7:4] & {4{write_control}};
   assign fault_clear   = ahb_hwdata[3:0] & {4{write_clear}};
 
+  assign drain_flag_clear = ahb_hwdata[3:0] & {4{write_flag}};
+
   // ============================================================
   // Read data and response
   // ============================================================
diff --git a/rtl/top_fault_agg.v b/rtl/top_fault_agg.v
index c06bdad..94184ae 100644
--- a/rtl/top_fault_agg.v
+++ b/rtl/top_fault_agg.v
@@ -15,6 +15,11 @@ module top_fault_agg (
   input  wire [3:0]   fault_clear,
   output wire [11:0]  fault_status_next,
 
+  // Drain-mismatch flag on fclk
+  input  wire [3:0]   drain_window,
+  input  wire [3:0]   drain_flag_clear,
+  output wire [3:0]   drain_flag_next,
+
   // Safety island on sclk
   output wire         si_fault,
   output wire [3:0]   si_fault_status
@@ -32,6 +37,9 @@ module top_fault_agg (
     .slice_error       (slice_error),
     .mesh_error        (mesh_error),
     .fault_clear       (fault_clear),
+    .drain_window      (drain_window),
+    .drain_flag_clear  (drain_flag_clear),
+    .drain_flag_next   (drain_flag_next),
     .set_request       (set_request),
     .clear_request     (clear_request),
     .set_acknowledge   (set_acknowledge),
diff --git a/rtl/top_fault_fclk.v b/rtl/top_fault_fclk.v
index bcc5567..d6e9deb 100644
--- a/rtl/top_fault_fclk.v
+++ b/rtl/top_fault_fclk.v
@@ -12,6 +12,11 @@ module top_fault_fclk (
   input  wire [3:0]   mesh_error,
   input  wire [3:0]   fault_clear,
 
+  // Drain-mismatch flag
+  input  wire [3:0]   drain_window,
+  input  wire [3:0]   drain_flag_clear,
+  output wire [3:0]   drain_flag_next,
+
   // Handshakes with the sclk side
   output reg  [3:0]   set_request,
   output reg  [3:0]   clear_request,
@@ -26,6 +31,7 @@ module top_fault_fclk (
   reg  [3:0] error;
   reg  [3:0] set_pending;
   reg  [3:0] clear_pending;
+  reg  [3:0] drain_flag;
 
   wire [3:0] set_acknowledge_sync;
   wire [3:0] clear_acknowledge_sync;
@@ -33,6 +39,8 @@ module top_fault_fclk (
   wire [3:0] fault_set;
   wire [3:0] mismatch_next;
   wire [3:0] error_next;
+  wire [3:0] drain_flag_set;
+  wire [3:0] drain_flag_update;
   wire [3:0] set_waiting;
   wire [3:0] clear_waiting;
   wire [3:0] set_free;
@@ -84,6 +92,25 @@ module top_fault_fclk (
 
   assign fault_status_next = {error_next, mismatch_next, mismatch_next | error_next} & {12{srst_fclk_sync_n}};
 
+  // ============================================================
+  // Drain-mismatch flag
+  // ============================================================
+
+  // Set by a mismatch that arrives while the controller is in DRAIN or
+  // HOLD. A set in the same cycle as the clear wins.
+  assign drain_flag_set    = slice_mismatch & drain_window;
+  assign drain_flag_update = drain_flag_set | (drain_flag & ~drain_flag_clear);
+
+  always @(posedge fclk) begin
+    if (!srst_fclk_sync_n) begin
+      drain_flag <= 4'b0000;
+    end else begin
+      drain_flag <= drain_flag_update;
+    end
+  end
+
+  assign drain_flag_next = drain_flag_update & {4{srst_fclk_sync_n}};
+
   // ============================================================
   // Report requests
   // ============================================================
@@ -91,6 +118,8 @@ module top_fault_fclk (
   // Sets and clears must reach sclk in the order they happened, so a
   // request starts only once the other handshake has been acknowledged. A
   // set cancels a clear that is still pending, and a pending set goes first.
+  // A clear also waits while the pair's drain flag is set, which holds
+  // si_fault_status up until both FAULT_CLEAR and DRAIN_FLAG are cleared.
   assign set_waiting   = set_request & ~set_acknowledge_sync;
   assign clear_waiting = clear_request & ~clear_acknowledge_sync;
   assign set_free      = ~set_request & ~set_acknowledge_sync;
@@ -99,7 +128,7 @@ module top_fault_fclk (
   assign set_wanted   = fault_set | set_pending;
   assign clear_wanted = (fault_clear | clear_pending) & ~fault_set;
   assign set_start    = set_wanted & set_free & ~clear_waiting;
-  assign clear_start  = clear_wanted & clear_free & ~set_waiting & ~set_wanted;
+  assign clear_start  = clear_wanted & clear_free & ~set_waiting & ~set_wanted & ~drain_flag;
 
   always @(posedge fclk) begin
     if (!srst_fclk_sync_n) begin
diff --git a/rtl/top_mode_ctrl.v b/rtl/top_mode_ctrl.v
index 2eed768..6ec5af6 100644
--- a/rtl/top_mode_ctrl.v
+++ b/rtl/top_mode_ctrl.v
@@ -32,7 +32,10 @@ module top_mode_ctrl (
 
   // Register view
   output wire [6:0]  pair_status_next,
-  output wire        pair_busy
+  output wire        pair_busy,
+
+  // Drain window for the drain-mismatch flag
+  output wire        draining
 );
 
   localparam [2:0] RUN         = 3'd0;
@@ -171,5 +174,6 @@ module top_mode_ctrl (
   // PAIR_STATUS byte as it stands after this edge, for the registered read data
   assign pair_status_next = {sts_fence_idle, sts_fenced, waiting_next, switching_next, lag_next, lockstep_next};
   assign pair_busy        = switching | waiting;
+  assign draining         = (state == DRAIN) | (state == HOLD);
 
 endmodule
diff --git a/rtl/zingel_cds.v b/rtl/zingel_cds.v
index a6e556c..20aa09f 100644
--- a/rtl/zingel_cds.v
+++ b/rtl/zingel_cds.v
@@ -1194,8 +1194,10 @@ module zingel_cds (
   wire [3:0]     pair_busy;
   wire [27:0]    pair_status_next;
   wire [11:0]    fault_status_next;
+  wire [3:0]     drain_flag_clear;
+  wire [3:0]     drain_flag_next;
+  wire [3:0]     drain_window;
 
-  // DRAIN_FLAG is reserved and reads 0 in this revision
   top_ahb_regs u_ahb (
     .fclk              (fclk),
     .frst_sync_n       (frst_sync_n),
@@ -1214,10 +1216,11 @@ module zingel_cds (
     .restart_write     (restart_write),
     .resume_write      (resume_write),
     .fault_clear       (fault_clear),
+    .drain_flag_clear  (drain_flag_clear),
     .pair_busy         (pair_busy),
     .pair_status_next  (pair_status_next),
     .fault_status_next (fault_status_next),
-    .drain_flag_next   (4'b0000)
+    .drain_flag_next   (drain_flag_next)
   );
 
   // ============================================================
@@ -1246,7 +1249,8 @@ module zingel_cds (
     .ctl_snp_hold     (ctl_snp_hold[0]),
     .ctl_fence        (ctl_fence[0]),
     .pair_status_next (pair_status_next[6:0]),
-    .pair_busy        (pair_busy[0])
+    .pair_busy        (pair_busy[0]),
+    .draining         (drain_window[0])
   );
 
   top_mode_ctrl u_mode1 (
@@ -1271,7 +1275,8 @@ module zingel_cds (
     .ctl_snp_hold     (ctl_snp_hold[1]),
     .ctl_fence        (ctl_fence[1]),
     .pair_status_next (pair_status_next[13:7]),
-    .pair_busy        (pair_busy[1])
+    .pair_busy        (pair_busy[1]),
+    .draining         (drain_window[1])
   );
 
   top_mode_ctrl u_mode2 (
@@ -1296,7 +1301,8 @@ module zingel_cds (
     .ctl_snp_hold     (ctl_snp_hold[2]),
     .ctl_fence        (ctl_fence[2]),
     .pair_status_next (pair_status_next[20:14]),
-    .pair_busy        (pair_busy[2])
+    .pair_busy        (pair_busy[2]),
+    .draining         (drain_window[2])
   );
 
   top_mode_ctrl u_mode3 (
@@ -1321,7 +1327,8 @@ module zingel_cds (
     .ctl_snp_hold     (ctl_snp_hold[3]),
     .ctl_fence        (ctl_fence[3]),
     .pair_status_next (pair_status_next[27:21]),
-    .pair_busy        (pair_busy[3])
+    .pair_busy        (pair_busy[3]),
+    .draining         (drain_window[3])
   );
 
   // ============================================================
@@ -1338,6 +1345,9 @@ module zingel_cds (
     .mesh_error        (sts_mesh_error),
     .fault_clear       (fault_clear),
     .fault_status_next (fault_status_next),
+    .drain_window      (drain_window),
+    .drain_flag_clear  (drain_flag_clear),
+    .drain_flag_next   (drain_flag_next),
     .si_fault          (si_fault),
     .si_fault_status   (si_fault_status)
   );
