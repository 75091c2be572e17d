# ==============================================================
# eco_d.rtl.patch   ECO D: the last free tracker entry is held for
#                   the turn's core for a bounded time only
# ==============================================================

diff --git a/rtl/pair_slice.v b/rtl/pair_slice.v
--- a/rtl/pair_slice.v
+++ b/rtl/pair_slice.v
@@ -526,6 +526,13 @@
   wire [2:0] grant0_raw;
   wire [2:0] grant1_raw;
   reg        req_turn1;
+  wire       req_ready0;
+  wire       req_ready1;
+  wire       req_wait0;
+  wire       req_wait1;
+  reg        turn_held_q;
+  reg  [4:0] turn_wait;
+  reg        turn_hold_due;
 
   // Core 0 waits while core 1 has flits in the skid, so core 1 gets the write port
   assign want0[0] = !fenced && (lockstep || skid_empty) && (owed0[2:0] != 3'd0);
@@ -547,14 +554,20 @@
   wire tracker_one = ott_available >= 7'd1;
   wire tracker_two = ott_available >= 7'd2;
 
+  // ECO D: in the hand-over cycle the last entry is decided as if the
+  // turn were the other core's. The turn register itself is unchanged.
+  (* keep *) wire req_turn1_eff = req_turn1 ^ turn_hold_due;
+
   slice_grant #(
     .CREDIT_FREE_MIN (CREDIT_FREE_MIN)
   ) u_grant0 (
     .free_entries (free0),
     .want         (want0),
-    .tracker_ok   (tracker_two || (tracker_one && !(req_turn1 && req_claim1))),
+    .tracker_ok   (tracker_two || (tracker_one && !(req_turn1_eff && req_claim1))),
     .drain_ok     (drain_ok),
-    .grant        (grant0_raw)
+    .grant        (grant0_raw),
+    .req_ready    (req_ready0),
+    .req_wait     (req_wait0)
   );
 
   slice_grant #(
@@ -562,9 +575,11 @@
   ) u_grant1 (
     .free_entries (free1),
     .want         (want1),
-    .tracker_ok   (tracker_two || (tracker_one && !(!req_turn1 && req_claim0))),
+    .tracker_ok   (tracker_two || (tracker_one && !(!req_turn1_eff && req_claim0))),
     .drain_ok     (drain_ok),
-    .grant        (grant1_raw)
+    .grant        (grant1_raw),
+    .req_ready    (req_ready1),
+    .req_wait     (req_wait1)
   );
 
   // The turn passes when its core takes the last entry while the other
@@ -581,6 +596,48 @@
     end
   end
 
+  // A held cycle: one free entry, the core whose turn it is waits on
+  // its threshold alone, and the other core is ready. The hand-over
+  // cycle is not counted. Held cycles are registered before they are
+  // counted, to keep the count off the decision path, so the hand-over
+  // comes in the second cycle after the TURN_HOLD-th held cycle.
+  wire turn_holder_wait = req_turn1 ? req_wait1 : req_wait0;
+  wire turn_other_ready = req_turn1 ? req_ready0 : req_ready1;
+  wire turn_held = tracker_one && !tracker_two && turn_holder_wait && turn_other_ready && !turn_hold_due;
+
+  // The count is a 5-bit linear feedback shift register (XNOR taps 5
+  // and 3, from all zeros), so that each bit's next value is one gate
+  // beside its flop. TURN_DUE_STATE is its value after TURN_HOLD - 1
+  // counted cycles.
+  localparam integer TURN_HOLD = 24;
+
+  function [4:0] turn_count_after;
+    input integer steps;
+    integer step;
+    begin
+      turn_count_after = 5'd0;
+      for (step = 0; step < steps; step = step + 1) begin
+        turn_count_after = {turn_count_after[3:0], ~(turn_count_after[4] ^ turn_count_after[2])};
+      end
+    end
+  endfunction
+
+  localparam [4:0] TURN_DUE_STATE = turn_count_after(TURN_HOLD - 1);
+
+  wire turn_count_on = turn_held_q && !turn_hold_due;
+
+  always @(posedge fclk) begin
+    if (!frst_sync_n || clear) begin
+      turn_held_q   <= 1'b0;
+      turn_wait     <= 5'd0;
+      turn_hold_due <= 1'b0;
+    end else begin
+      turn_held_q   <= turn_held;
+      turn_wait     <= turn_count_on ? {turn_wait[3:0], ~(turn_wait[4] ^ turn_wait[2])} : 5'd0;
+      turn_hold_due <= turn_count_on && (turn_wait == TURN_DUE_STATE);
+    end
+  end
+
   // No credit leaves on the edge that raises the fence
   assign grant0 = grant0_raw & {3{!mismatch_now}};
   assign grant1 = grant1_raw & {3{!mismatch_now}};
diff --git a/rtl/slice_grant.v b/rtl/slice_grant.v
--- a/rtl/slice_grant.v
+++ b/rtl/slice_grant.v
@@ -9,7 +9,9 @@
   input  wire [2:0] want,
   input  wire       tracker_ok,
   input  wire       drain_ok,
-  output wire [2:0] grant
+  output wire [2:0] grant,
+  output wire       req_ready,
+  output wire       req_wait
 );
 
   // Write data first, then snoop responses, each taking one entry
@@ -26,4 +28,9 @@
 
   assign grant = {srsp_grant, wdat_grant, req_grant};
 
+  // The request credit would go back if the tracker allowed it, or it
+  // waits on the threshold alone
+  assign req_ready = want[0] && req_room && drain_ok;
+  assign req_wait  = want[0] && !req_room && drain_ok;
+
 endmodule
