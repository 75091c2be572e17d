# ==============================================================
# eco_c.rtl.patch   ECO C: a split pair's request credits take turns
#                   for the last tracker entry
# ==============================================================

diff --git a/rtl/pair_slice.v b/rtl/pair_slice.v
--- a/rtl/pair_slice.v
+++ b/rtl/pair_slice.v
@@ -525,6 +525,9 @@
   wire [2:0] want1;
   wire [2:0] grant0_raw;
   wire [2:0] grant1_raw;
+  wire       req_ready0;
+  wire       req_ready1;
+  reg        req_turn1;
 
   // Core 0 waits while core 1 has flits in the skid, so core 1 gets the write port
   assign want0[0] = !fenced && (lockstep || skid_empty) && (owed0[2:0] != 3'd0);
@@ -536,13 +539,22 @@
   assign want1[1] = split_open && (owed1[5:3] > skid_count[5:3]);
   assign want1[2] = split_open && (owed1[8:6] > skid_count[8:6]);
 
+  // Request credits share the tracker. With one entry unreserved and both
+  // cores ready for a request credit, the core whose turn it is takes it,
+  // and the turn passes to the other core. Core 1 is never ready in
+  // lockstep, so lockstep decides as without the turn.
+  wire tracker_one = ott_available >= 7'd1;
+  wire tracker_two = ott_available >= 7'd2;
+  wire req_contest = req_ready0 && req_ready1 && tracker_one && !tracker_two;
+
   slice_grant #(
     .CREDIT_FREE_MIN (CREDIT_FREE_MIN)
   ) u_grant0 (
     .free_entries (free0),
     .want         (want0),
-    .tracker_ok   (ott_available >= 7'd1),
+    .tracker_ok   (tracker_two || (tracker_one && !(req_ready1 && req_turn1))),
     .drain_ok     (drain_ok),
+    .req_ready    (req_ready0),
     .grant        (grant0_raw)
   );
 
@@ -551,11 +563,21 @@
   ) u_grant1 (
     .free_entries (free1),
     .want         (want1),
-    .tracker_ok   (grant0_raw[0] ? (ott_available >= 7'd2) : (ott_available >= 7'd1)),
+    .tracker_ok   (tracker_two || (tracker_one && !(req_ready0 && !req_turn1))),
     .drain_ok     (drain_ok),
+    .req_ready    (req_ready1),
     .grant        (grant1_raw)
   );
 
+  // Core 0 has the first turn after a reset, a restart or a mode change
+  always @(posedge fclk) begin
+    if (!frst_sync_n || clear) begin
+      req_turn1 <= 1'b0;
+    end else if (req_contest) begin
+      req_turn1 <= !req_turn1;
+    end
+  end
+
   // No credit leaves on the edge that raises the fence
   assign grant0 = grant0_raw & {3{!mismatch_now}};
   assign grant1 = grant1_raw & {3{!mismatch_now}};
diff --git a/rtl/slice_grant.v b/rtl/slice_grant.v
--- a/rtl/slice_grant.v
+++ b/rtl/slice_grant.v
@@ -9,6 +9,7 @@
   input  wire [2:0] want,
   input  wire       tracker_ok,
   input  wire       drain_ok,
+  output wire       req_ready,
   output wire [2:0] grant
 );
 
@@ -22,7 +23,9 @@
   wire       req_room = (taken == 2'd0) ? (free_entries >= CREDIT_FREE_MIN + 1) :
                         (taken == 2'd1) ? (free_entries >= CREDIT_FREE_MIN + 2) :
                                           (free_entries >= CREDIT_FREE_MIN + 3);
-  wire       req_grant = want[0] && req_room && tracker_ok && drain_ok;
+  // Ready for a request credit but for the tracker, which the caller shares
+  assign req_ready = want[0] && req_room && drain_ok;
+  wire   req_grant = req_ready && tracker_ok;
 
   assign grant = {srsp_grant, wdat_grant, req_grant};
 
