# ==============================================================
# eco_c.rtl.patch   ECO C: a split pair's cores take turns for
#                   the last free tracker entry
# ==============================================================

diff --git a/rtl/pair_slice.v b/rtl/pair_slice.v
--- a/rtl/pair_slice.v
+++ b/rtl/pair_slice.v
@@ -525,6 +525,7 @@
   wire [2:0] want1;
   wire [2:0] grant0_raw;
   wire [2:0] grant1_raw;
+  reg        req_turn1;
 
   // Core 0 waits while core 1 has flits in the skid, so core 1 gets the write port
   assign want0[0] = !fenced && (lockstep || skid_empty) && (owed0[2:0] != 3'd0);
@@ -536,12 +537,22 @@
   assign want1[1] = split_open && (owed1[5:3] > skid_count[5:3]);
   assign want1[2] = split_open && (owed1[8:6] > skid_count[8:6]);
 
+  // The last free tracker entry is kept for the core whose turn it is
+  // while that core is owed a request credit, even in a cycle in which
+  // its skid or threshold holds the credit back, so that the other core
+  // cannot take every entry in those cycles. Core 1 claims nothing in
+  // lockstep, so lockstep decides as without the turn.
+  wire req_claim0  = !fenced && (owed0[2:0] != 3'd0);
+  wire req_claim1  = split_open && (owed1[2:0] != 3'd0);
+  wire tracker_one = ott_available >= 7'd1;
+  wire tracker_two = ott_available >= 7'd2;
+
   slice_grant #(
     .CREDIT_FREE_MIN (CREDIT_FREE_MIN)
   ) u_grant0 (
     .free_entries (free0),
     .want         (want0),
-    .tracker_ok   (ott_available >= 7'd1),
+    .tracker_ok   (tracker_two || (tracker_one && !(req_turn1 && req_claim1))),
     .drain_ok     (drain_ok),
     .grant        (grant0_raw)
   );
@@ -551,11 +562,25 @@
   ) u_grant1 (
     .free_entries (free1),
     .want         (want1),
-    .tracker_ok   (grant0_raw[0] ? (ott_available >= 7'd2) : (ott_available >= 7'd1)),
+    .tracker_ok   (tracker_two || (tracker_one && !(!req_turn1 && req_claim0))),
     .drain_ok     (drain_ok),
     .grant        (grant1_raw)
   );
 
+  // The turn passes when its core takes the last entry while the other
+  // core claims it. Core 0 has the first turn after a reset, a restart
+  // or a switch between modes.
+  wire req_turn_pass = tracker_one && !tracker_two && req_claim0 && req_claim1 &&
+                       (req_turn1 ? grant1_raw[0] : grant0_raw[0]);
+
+  always @(posedge fclk) begin
+    if (!frst_sync_n || clear) begin
+      req_turn1 <= 1'b0;
+    end else if (req_turn_pass) begin
+      req_turn1 <= !req_turn1;
+    end
+  end
+
   // No credit leaves on the edge that raises the fence
   assign grant0 = grant0_raw & {3{!mismatch_now}};
   assign grant1 = grant1_raw & {3{!mismatch_now}};
