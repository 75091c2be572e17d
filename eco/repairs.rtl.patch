# ==============================================================
# repairs.rtl.patch   RTL repairs of revision f1125_r
# ==============================================================

diff -ruN a/rtl/pair_slice.v b/rtl/pair_slice.v
--- a/rtl/pair_slice.v
+++ b/rtl/pair_slice.v
@@ -141,6 +141,7 @@
 
   reg fenced;
   reg mode_seen;
+  reg [2:0] fence_age;
 
   wire mode_change    = (mode_seen != lockstep);
   wire restart        = restart_request && sts_fence_idle;
@@ -163,6 +164,21 @@
     end
   end
 
+  // FENCE_IDLE waits until the slice has been fenced for six cycles and
+  // its snoop path is empty. The mesh port unit takes the fence three
+  // cycles after the slice, and a snoop that it sent before then reaches
+  // the snoop path up to the sixth cycle of the fence. A RESTART any
+  // earlier would unfence the slice with such a snoop still to deliver.
+  always @(posedge fclk) begin
+    if (!frst_sync_n || !fenced) begin
+      fence_age <= 3'd0;
+    end else if (fence_age != 3'd6) begin
+      fence_age <= fence_age + 3'd1;
+    end
+  end
+
+  wire fence_settled = (fence_age == 3'd6);
+
   // ============================================================
   // Core input credits
   // ============================================================
@@ -797,10 +813,13 @@
   wire [159:0] rsp_flit;
   wire [63:0]  snp_flit;
   wire         rsp_error;
-  wire         rsp_leaving;
-  wire [3:0]   rsp_present;
+  wire         core0_rsp_leaving;
+  wire         core1_rsp_leaving;
+  wire [3:0]   core0_rsp_present;
+  wire [3:0]   core1_rsp_present;
   wire         rsp_home;
   wire         snp_home;
+  wire         snp_empty;
 
   slice_rsp_path u_rsp (
     .clk           (fclk),
@@ -822,8 +841,10 @@
     .release_entry (release_entry),
     .release_index (release_index),
     .error         (rsp_error),
-    .leaving       (rsp_leaving),
-    .present       (rsp_present),
+    .core0_leaving (core0_rsp_leaving),
+    .core1_leaving (core1_rsp_leaving),
+    .core0_present (core0_rsp_present),
+    .core1_present (core1_rsp_present),
     .credits_home  (rsp_home),
     .core0_valid   (core0_rsp_valid),
     .core1_valid   (core1_rsp_valid),
@@ -832,24 +853,27 @@
   );
 
   slice_snp_path u_snp (
-    .clk               (fclk),
-    .rst_n             (frst_sync_n),
-    .test_mode         (test_mode),
-    .clear             (clear),
-    .lockstep          (lockstep),
-    .fenced            (fenced),
-    .dn_valid          (dn_snp_valid),
-    .dn_flit           (dn_snp_flit),
-    .dn_cores          (dn_snp_cores),
-    .core0_credit      (core0_snp_credit),
-    .core1_credit      (core1_snp_credit),
-    .responses_present (rsp_present),
-    .response_leaving  (rsp_leaving),
-    .credits_home      (snp_home),
-    .core0_valid       (core0_snp_valid),
-    .core1_valid       (core1_snp_valid),
-    .flit              (snp_flit),
-    .up_credit         (up_snp_credit)
+    .clk                    (fclk),
+    .rst_n                  (frst_sync_n),
+    .test_mode              (test_mode),
+    .clear                  (clear),
+    .lockstep               (lockstep),
+    .fenced                 (fenced),
+    .dn_valid               (dn_snp_valid),
+    .dn_flit                (dn_snp_flit),
+    .dn_cores               (dn_snp_cores),
+    .core0_credit           (core0_snp_credit),
+    .core1_credit           (core1_snp_credit),
+    .core0_responses        (core0_rsp_present),
+    .core1_responses        (core1_rsp_present),
+    .core0_response_leaving (core0_rsp_leaving),
+    .core1_response_leaving (core1_rsp_leaving),
+    .credits_home           (snp_home),
+    .empty                  (snp_empty),
+    .core0_valid            (core0_snp_valid),
+    .core1_valid            (core1_snp_valid),
+    .flit                   (snp_flit),
+    .up_credit              (up_snp_credit)
   );
 
   assign core0_rsp_flit = rsp_flit;
@@ -880,7 +904,7 @@
       sts_req_idle     <= buffers_empty && !any_live;
       sts_credits_home <= owed_none && rsp_home && snp_home;
       sts_fenced       <= fenced;
-      sts_fence_idle   <= fenced && !any_live && beats_done && !restart;
+      sts_fence_idle   <= fenced && fence_settled && snp_empty && !any_live && beats_done && !restart;
       sts_mismatch     <= mismatch_now;
       sts_error        <= credit_error || run_error || rsp_error;
     end
diff -ruN a/rtl/reset_sync.v b/rtl/reset_sync.v
--- a/rtl/reset_sync.v
+++ b/rtl/reset_sync.v
@@ -1,5 +1,5 @@
 // ==============================================================
-// reset_sync.v   Reset synchronizer, asynchronous assert
+// reset_sync.v   Reset synchronizer, synchronous assert
 // ==============================================================
 
 module reset_sync (
@@ -12,14 +12,11 @@
   reg stage1_n;
   reg stage2_n;
 
-  always @(posedge clk or negedge arst_n) begin
-    if (!arst_n) begin
-      stage1_n <= 1'b0;
-      stage2_n <= 1'b0;
-    end else begin
-      stage1_n <= 1'b1;
-      stage2_n <= stage1_n;
-    end
+  // Assertion is sampled like release, so that the reset reaches every
+  // register of the domain at one clock edge that timing covers
+  always @(posedge clk) begin
+    stage1_n <= arst_n;
+    stage2_n <= stage1_n;
   end
 
   // Shift must not reset the design, so test_mode holds the output high
diff -ruN a/rtl/slice_rsp_path.v b/rtl/slice_rsp_path.v
--- a/rtl/slice_rsp_path.v
+++ b/rtl/slice_rsp_path.v
@@ -22,8 +22,10 @@
   output wire         release_entry,
   output wire [5:0]   release_index,
   output wire         error,
-  output wire         leaving,
-  output wire [3:0]   present,
+  output wire         core0_leaving,
+  output wire         core1_leaving,
+  output wire [3:0]   core0_present,
+  output wire [3:0]   core1_present,
   output wire         credits_home,
   output reg          core0_valid,
   output reg          core1_valid,
@@ -54,20 +56,33 @@
     in_ott   <= dn_ott;
   end
 
+  // In lockstep every response is core 0's
+  wire in_core1 = !lockstep && in_owner;
+  wire in_to0   = in_valid && !in_core1;
+  wire in_to1   = in_valid && in_core1;
+
   // ------------------------------------------------------------
-  // Buffer, eight entries
+  // Buffer, eight entries shared by the two cores
   // ------------------------------------------------------------
 
-  reg [2:0] write_pointer;
-  reg [2:0] read_pointer;
-  reg [3:0] count;
-
-  wire        buffer_empty = (count == 4'd0);
-  wire [166:0] in_entry    = {in_ott, in_owner, in_flit};
+  reg  [7:0]   used;
+  reg  [3:0]   count;
+  reg  [3:0]   count0;
+  reg  [3:0]   count1;
+  wire [166:0] in_entry = {in_ott, in_owner, in_flit};
   wire [166:0] stored [0:7];
-
-  wire enqueue = in_valid && !(buffer_empty && leaving);
-  wire dequeue = leaving && !buffer_empty;
+  wire [13:0]  tag    [0:7];
+  wire         leaving;
+  wire         store;
+
+  // Lowest free slot
+  wire [7:0] free       = ~used;
+  wire [7:0] write_slot = free & (~free + 8'd1);
+  wire [2:0] write_index;
+
+  assign write_index[0] = write_slot[1] | write_slot[3] | write_slot[5] | write_slot[7];
+  assign write_index[1] = write_slot[2] | write_slot[3] | write_slot[6] | write_slot[7];
+  assign write_index[2] = write_slot[4] | write_slot[5] | write_slot[6] | write_slot[7];
 
   genvar slot;
   generate
@@ -77,7 +92,7 @@
 
       clock_gate u_gate (
         .clk       (clk),
-        .enable    (enqueue && (write_pointer == slot)),
+        .enable    (store && write_slot[slot]),
         .test_mode (test_mode),
         .gated_clk (gated_clk)
       );
@@ -87,49 +102,197 @@
       end
 
       assign stored[slot] = entry_q;
+      assign tag[slot]    = {entry_q[166:160], entry_q[8], entry_q[5:0]};
     end
   endgenerate
 
-  always @(posedge clk) begin
-    if (!rst_n) begin
-      write_pointer <= 3'd0;
-      read_pointer  <= 3'd0;
-      count         <= 4'd0;
-    end else begin
-      write_pointer <= write_pointer + {2'b00, enqueue};
-      read_pointer  <= read_pointer + {2'b00, dequeue};
-      count         <= count + {3'b000, enqueue} - {3'b000, dequeue};
-    end
-  end
+  // ------------------------------------------------------------
+  // Order of the entries
+  // ------------------------------------------------------------
+
+  // Each core has its own list of slots, three bits a position and
+  // oldest first, so that its head is a register. age_core holds the core
+  // of every stored entry, oldest first, and tells the older head while
+  // both cores may take one. Positions at or beyond a count hold stale
+  // values and are never used, so the lists have no reset.
+  reg [23:0] order0;
+  reg [23:0] order1;
+  reg [7:0]  age_core;
+
+  wire [2:0] head_slot0 = order0[2:0];
+  wire [2:0] head_slot1 = order1[2:0];
+
+  // Each core's list is known to be empty from a register of its own,
+  // which keeps the count's compare off the choice of head
+  reg filled0;
+  reg filled1;
+
+  wire empty0 = !filled0;
+  wire empty1 = !filled1;
+  wire older1 = filled1 && age_core[0];
 
   // ------------------------------------------------------------
   // Head and delivery decision
   // ------------------------------------------------------------
 
-  wire [166:0] head       = buffer_empty ? in_entry : stored[read_pointer];
-  wire         head_valid = !buffer_empty || in_valid;
-  wire [159:0] head_flit  = head[159:0];
-  wire         head_owner = head[160];
-  wire [5:0]   head_ott   = head[166:161];
-
   reg [2:0] credit0;
   reg [2:0] credit1;
+  reg       has_credit0;
+  reg       has_credit1;
+
+  // A core without credit steps aside for the other. While both have
+  // credit, or neither, the older head goes first, as in one queue. The
+  // fence does not take part: every head then leaves, and each core's
+  // order is all that the choice must keep.
+  wire has0  = !empty0 || in_to0;
+  wire has1  = !empty1 || in_to1;
+  wire pick1 = has1 && (!has0 || ((has_credit0 == has_credit1) ? older1 : has_credit1));
+
+  // The tags of both heads are read before the choice, so that the
+  // tracker lookup sees only one more multiplexer than with one queue
+  wire [13:0] in_tag    = {in_ott, in_owner, in_flit[8], in_flit[5:0]};
+  wire [13:0] head_tag0 = empty0 ? in_tag : tag[head_slot0];
+  wire [13:0] head_tag1 = empty1 ? in_tag : tag[head_slot1];
+  wire [13:0] head_tag  = pick1 ? head_tag1 : head_tag0;
+
+  // The flit is chosen by one select a slot, so that the choice of head
+  // drives eight selects and not the whole multiplexer
+  wire [7:0]   head_one0   = 8'd1 << head_slot0;
+  wire [7:0]   head_one1   = 8'd1 << head_slot1;
+  wire [7:0]   head_one    = pick1 ? head_one1 : head_one0;
+  wire         head_stored = pick1 ? !empty1 : !empty0;
+  reg  [159:0] stored_flit;
+  integer      source;
+
+  always @(*) begin
+    stored_flit = 160'd0;
+    for (source = 0; source < 8; source = source + 1) begin
+      stored_flit = stored_flit | ({160{head_one[source]}} & stored[source][159:0]);
+    end
+  end
+
+  wire [159:0] head_flit   = head_stored ? stored_flit : in_flit;
+  wire         head_valid  = has0 || has1;
+  wire         head_owner  = head_tag[7];
+  wire         head_last   = head_tag[6];
+  wire [5:0]   head_txn    = head_tag[5:0];
+  wire [5:0]   head_ott    = head_tag[13:8];
 
   // The tracker entry must be live and agree on owner and ID
-  wire head_good  = lookup_live && (lookup_owner == head_owner) && (lookup_txn == head_flit[5:0]);
-  wire to_core1   = !lockstep && head_owner;
-  wire credit_ok  = to_core1 ? (credit1 != 3'd0) : (credit0 != 3'd0);
+  wire head_good = lookup_live && (lookup_owner == head_owner) && (lookup_txn == head_txn);
+  wire credit_ok = pick1 ? has_credit1 : has_credit0;
 
   assign lookup_index  = head_ott;
   assign leaving       = head_valid && (fenced || !head_good || credit_ok);
   assign error         = leaving && !head_good;
-  assign release_entry = leaving && head_good && head_flit[8];
+  assign release_entry = leaving && head_good && head_last;
   assign release_index = head_ott;
-  assign present       = count + {3'b000, in_valid};
+  assign core0_leaving = leaving && !pick1;
+  assign core1_leaving = leaving && pick1;
+  assign core0_present = count0 + {3'b000, in_to0};
+  assign core1_present = count1 + {3'b000, in_to1};
 
   wire deliver  = leaving && head_good && !fenced;
-  wire deliver0 = deliver && !to_core1;
-  wire deliver1 = deliver && (lockstep || head_owner);
+  wire deliver0 = deliver && !pick1;
+  wire deliver1 = deliver && (lockstep || pick1);
+
+  // ------------------------------------------------------------
+  // List updates
+  // ------------------------------------------------------------
+
+  // The slot's clock gate takes the input unless it is the head and its
+  // core may take it, so that leaving stays off the gate enables. An
+  // input that leaves as an error is written all the same, into a slot
+  // that stays free.
+  assign store = in_valid && !(!head_stored && (fenced || credit_ok));
+
+  // List that the head leaves
+  wire pop0 = !pick1;
+  wire pop1 = pick1;
+
+  wire [7:0] leave_slot = head_one;
+  wire [7:0] new_slot   = {8{in_valid}} & write_slot;
+
+  // leaving comes through the tracker lookup, so each list is updated
+  // for both outcomes ahead of it: taken when the head leaves the buffer,
+  // kept when nothing leaves. leaving then only picks one.
+  wire [7:0] used_taken   = (used & ~leave_slot) | new_slot;
+  wire [7:0] used_kept    = used | new_slot;
+  wire [3:0] count_taken  = count - 4'd1 + {3'b000, in_valid};
+  wire [3:0] count_kept   = count + {3'b000, in_valid};
+  wire [3:0] count0_taken = count0 - {3'b000, pop0} + {3'b000, in_to0};
+  wire [3:0] count0_kept  = count0 + {3'b000, in_to0};
+  wire [3:0] count1_taken = count1 - {3'b000, pop1} + {3'b000, in_to1};
+  wire [3:0] count1_kept  = count1 + {3'b000, in_to1};
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      used    <= 8'd0;
+      count   <= 4'd0;
+      count0  <= 4'd0;
+      count1  <= 4'd0;
+      filled0 <= 1'b0;
+      filled1 <= 1'b0;
+    end else if (!leaving) begin
+      used    <= used_kept;
+      count   <= count_kept;
+      count0  <= count0_kept;
+      count1  <= count1_kept;
+      filled0 <= (count0_kept != 4'd0);
+      filled1 <= (count1_kept != 4'd0);
+    end else if (head_stored) begin
+      used    <= used_taken;
+      count   <= count_taken;
+      count0  <= count0_taken;
+      count1  <= count1_taken;
+      filled0 <= (count0_taken != 4'd0);
+      filled1 <= (count1_taken != 4'd0);
+    end
+  end
+
+  // A leaving entry is the oldest of its core, so it is dropped from
+  // age_core at the first position that holds that core
+  wire [23:0] shifted0 = {order0[23:21], order0[23:3]};
+  wire [23:0] shifted1 = {order1[23:21], order1[23:3]};
+  wire [7:0]  behind   = {age_core[7], age_core[7:1]};
+
+  wire [23:0] order0_taken;
+  wire [23:0] order0_kept;
+  wire [23:0] order1_taken;
+  wire [23:0] order1_kept;
+  wire [7:0]  age_core_taken;
+  wire [7:0]  age_core_kept;
+
+  genvar position;
+  generate
+    for (position = 0; position < 8; position = position + 1) begin : g_order
+      wire [2:0] stay0   = order0[3*position +: 3];
+      wire [2:0] stay1   = order1[3*position +: 3];
+      wire       dropped = pick1 ? ((|age_core[position:0]) & behind[position])
+                                 : ((&age_core[position:0]) | behind[position]);
+
+      assign order0_taken[3*position +: 3] = (in_to0 && (count0 - {3'b000, pop0} == position)) ? write_index :
+                                             pop0 ? shifted0[3*position +: 3] : stay0;
+      assign order1_taken[3*position +: 3] = (in_to1 && (count1 - {3'b000, pop1} == position)) ? write_index :
+                                             pop1 ? shifted1[3*position +: 3] : stay1;
+      assign order0_kept[3*position +: 3]  = (in_to0 && (count0 == position)) ? write_index : stay0;
+      assign order1_kept[3*position +: 3]  = (in_to1 && (count1 == position)) ? write_index : stay1;
+      assign age_core_taken[position]      = (in_valid && (count == position + 1)) ? in_core1 : dropped;
+      assign age_core_kept[position]       = (in_valid && (count == position)) ? in_core1 : age_core[position];
+    end
+  endgenerate
+
+  always @(posedge clk) begin
+    if (!leaving) begin
+      order0   <= order0_kept;
+      order1   <= order1_kept;
+      age_core <= age_core_kept;
+    end else if (head_stored) begin
+      order0   <= order0_taken;
+      order1   <= order1_taken;
+      age_core <= age_core_taken;
+    end
+  end
 
   // ------------------------------------------------------------
   // Core credits held by the slice
@@ -140,13 +303,20 @@
   wire use1 = deliver1 && !lockstep;
   wire back1 = core1_credit && !lockstep;
 
+  // has_credit holds credit != 0 in a register, so that the choice of
+  // head starts at flops. The late use and the core's return come last
+  // on its path.
   always @(posedge clk) begin
     if (!rst_n || clear) begin
-      credit0 <= 3'd4;
-      credit1 <= 3'd4;
+      credit0     <= 3'd4;
+      credit1     <= 3'd4;
+      has_credit0 <= 1'b1;
+      has_credit1 <= 1'b1;
     end else begin
-      credit0 <= credit0 - {2'b00, use0} + {2'b00, core0_credit};
-      credit1 <= credit1 - {2'b00, use1} + {2'b00, back1};
+      credit0     <= credit0 - {2'b00, use0} + {2'b00, core0_credit};
+      credit1     <= credit1 - {2'b00, use1} + {2'b00, back1};
+      has_credit0 <= core0_credit || (use0 ? (credit0 > 3'd1) : (credit0 != 3'd0));
+      has_credit1 <= back1 || (use1 ? (credit1 > 3'd1) : (credit1 != 3'd0));
     end
   end
 
diff -ruN a/rtl/slice_snp_path.v b/rtl/slice_snp_path.v
--- a/rtl/slice_snp_path.v
+++ b/rtl/slice_snp_path.v
@@ -14,9 +14,12 @@
   input  wire [1:0]  dn_cores,
   input  wire        core0_credit,
   input  wire        core1_credit,
-  input  wire [3:0]  responses_present,
-  input  wire        response_leaving,
+  input  wire [3:0]  core0_responses,
+  input  wire [3:0]  core1_responses,
+  input  wire        core0_response_leaving,
+  input  wire        core1_response_leaving,
   output wire        credits_home,
+  output wire        empty,
   output reg         core0_valid,
   output reg         core1_valid,
   output reg  [63:0] flit,
@@ -55,15 +58,22 @@
   wire        buffer_empty = (count == 4'd0);
   wire [65:0] in_entry     = {in_cores, in_flit};
   wire [65:0] stored [0:7];
-  wire [3:0]  ahead  [0:7];
+  wire [3:0]  ahead0 [0:7];
+  wire [3:0]  ahead1 [0:7];
   wire        leaving;
 
-  wire enqueue = in_valid && !(buffer_empty && leaving);
+  wire in_leaves;
+
+  wire enqueue = in_valid && !(buffer_empty && in_leaves);
   wire dequeue = leaving && !buffer_empty;
 
-  // Responses still in the slice when the snoop enters must leave first,
-  // including one that entered on the same edge.
-  wire [3:0] ahead_on_entry = responses_present - {3'b000, response_leaving};
+  assign empty = buffer_empty && !in_valid;
+
+  // Each core's responses still in the slice when the snoop enters must
+  // leave first, including one that entered on the same edge. The two
+  // cores are counted apart because their responses leave in either order.
+  wire [3:0] ahead0_on_entry = core0_responses - {3'b000, core0_response_leaving};
+  wire [3:0] ahead1_on_entry = core1_responses - {3'b000, core1_response_leaving};
 
   genvar slot;
   generate
@@ -71,7 +81,8 @@
       wire        slot_write = enqueue && (write_pointer == slot);
       wire        gated_clk;
       reg  [65:0] entry_q;
-      reg  [3:0]  ahead_q;
+      reg  [3:0]  ahead0_q;
+      reg  [3:0]  ahead1_q;
 
       clock_gate u_gate (
         .clk       (clk),
@@ -86,16 +97,27 @@
 
       always @(posedge clk) begin
         if (!rst_n) begin
-          ahead_q <= 4'd0;
+          ahead0_q <= 4'd0;
         end else if (slot_write) begin
-          ahead_q <= ahead_on_entry;
-        end else if (response_leaving && (ahead_q != 4'd0)) begin
-          ahead_q <= ahead_q - 4'd1;
+          ahead0_q <= ahead0_on_entry;
+        end else if (core0_response_leaving && (ahead0_q != 4'd0)) begin
+          ahead0_q <= ahead0_q - 4'd1;
+        end
+      end
+
+      always @(posedge clk) begin
+        if (!rst_n) begin
+          ahead1_q <= 4'd0;
+        end else if (slot_write) begin
+          ahead1_q <= ahead1_on_entry;
+        end else if (core1_response_leaving && (ahead1_q != 4'd0)) begin
+          ahead1_q <= ahead1_q - 4'd1;
         end
       end
 
       assign stored[slot] = entry_q;
-      assign ahead[slot]  = ahead_q;
+      assign ahead0[slot] = ahead0_q;
+      assign ahead1[slot] = ahead1_q;
     end
   endgenerate
 
@@ -115,10 +137,11 @@
   // Head and delivery decision
   // ------------------------------------------------------------
 
-  wire [65:0] head       = buffer_empty ? in_entry : stored[read_pointer];
-  wire [3:0]  head_ahead = buffer_empty ? responses_present : ahead[read_pointer];
-  wire        head_valid = !buffer_empty || in_valid;
-  wire [1:0]  head_cores = head[65:64];
+  wire [65:0] head        = buffer_empty ? in_entry : stored[read_pointer];
+  wire [3:0]  head_ahead0 = buffer_empty ? core0_responses : ahead0[read_pointer];
+  wire [3:0]  head_ahead1 = buffer_empty ? core1_responses : ahead1[read_pointer];
+  wire        head_valid  = !buffer_empty || in_valid;
+  wire [1:0]  head_cores  = head[65:64];
 
   reg [2:0] credit0;
   reg [2:0] credit1;
@@ -129,7 +152,22 @@
   wire split_ok  = (!head_cores[0] || has0) && (!head_cores[1] || has1);
   wire credit_ok = lockstep ? lock_ok : split_ok;
 
-  assign leaving = head_valid && (fenced || ((head_ahead == 4'd0) && credit_ok));
+  // A snoop waits only for the responses of the cores that it targets.
+  // In lockstep every response is core 0's.
+  wire wait0 = (lockstep || head_cores[0]) && (head_ahead0 != 4'd0);
+  wire wait1 = head_cores[1] && (head_ahead1 != 4'd0);
+
+  assign leaving = head_valid && (fenced || (!wait0 && !wait1 && credit_ok));
+
+  // The same decision for the input register alone, which is the head
+  // whenever the buffer is empty. The slot enables take it, so that the
+  // read pointer's multiplexers stay off their path.
+  wire in_lock_ok  = (in_cores == 2'b00) || has0;
+  wire in_split_ok = (!in_cores[0] || has0) && (!in_cores[1] || has1);
+  wire in_wait0    = (lockstep || in_cores[0]) && (core0_responses != 4'd0);
+  wire in_wait1    = in_cores[1] && (core1_responses != 4'd0);
+
+  assign in_leaves = fenced || (!in_wait0 && !in_wait1 && (lockstep ? in_lock_ok : in_split_ok));
 
   wire deliver  = leaving && !fenced;
   wire deliver0 = deliver && head_cores[0];
diff -ruN a/rtl/top_ahb_regs.v b/rtl/top_ahb_regs.v
--- a/rtl/top_ahb_regs.v
+++ b/rtl/top_ahb_regs.v
@@ -54,6 +54,7 @@
   wire        word_aligned;
   wire [3:0]  mode_address;
   wire        mode_refused;
+  wire [3:0]  restart_busy;
   wire        refused;
   wire        accept_write;
   wire [11:0] pair_mode_next;
@@ -72,9 +73,16 @@
   assign mode_address[2] = (word == 6'h02);
   assign mode_address[3] = (word == 6'h03);
 
+  // A RESTART of a FENCE_IDLE pair in its data phase already shows
+  // WAIT_RESUME to a read in the same address phase
+  assign restart_busy[0] = restart_write[0] & pair_status_next[6];
+  assign restart_busy[1] = restart_write[1] & pair_status_next[13];
+  assign restart_busy[2] = restart_write[2] & pair_status_next[20];
+  assign restart_busy[3] = restart_write[3] & pair_status_next[27];
+
   // A PAIR_MODE write in its data phase already counts as a switch, so a
   // second write to the same pair right behind it is refused as well
-  assign mode_refused = ahb_hwrite & (|(mode_address & (pair_busy | write_mode_phase)));
+  assign mode_refused = ahb_hwrite & (|(mode_address & (pair_busy | restart_busy | write_mode_phase)));
   assign refused      = ~word_aligned | mode_refused;
   assign accept_write = take & ~refused & ahb_hwrite;
 
diff -ruN a/rtl/top_mode_ctrl.v b/rtl/top_mode_ctrl.v
--- a/rtl/top_mode_ctrl.v
+++ b/rtl/top_mode_ctrl.v
@@ -49,10 +49,13 @@
   reg  [1:0] hold_count;
   reg        switching;
   reg        waiting;
+  reg        restarted;
   reg        restart_sent;
 
   wire       hold_settled;
   wire       drained;
+  wire       restart_taken;
+  wire       restarted_next;
   wire       switching_next;
   wire       waiting_next;
   wire       lockstep_next;
@@ -70,8 +73,12 @@
   always @(*) begin
     state_next = state;
     case (state)
+      // A RESTART in RUN waits for RESUME like the end of a switch, so
+      // that the pair's snoops stay held while its cores leave reset
       RUN: begin
-        if (mode_write) begin
+        if (restart_taken) begin
+          state_next = WAIT_RESUME;
+        end else if (mode_write) begin
           state_next = DRAIN;
         end
       end
@@ -92,8 +99,11 @@
       SWITCH: begin
         state_next = WAIT_RESUME;
       end
+      // A RESUME in the same write as a RESTART comes before the cores
+      // are released, so only a later RESUME is taken, whether or not
+      // that RESTART is
       WAIT_RESUME: begin
-        if (resume_write) begin
+        if (resume_write && !restart_write) begin
           state_next = RUN;
         end
       end
@@ -106,6 +116,13 @@
   assign switching_next = (state_next == DRAIN) | (state_next == HOLD) | (state_next == SWITCH);
   assign waiting_next   = (state_next == WAIT_RESUME);
 
+  // From a RESTART to the next RESUME the snoops are held in every state,
+  // DRAIN included, so that none reaches the cores once the fence is gone.
+  // The released cores may send before RESUME, so a restarted pair takes
+  // their flits in WAIT_RESUME as in RUN, from its second cycle after a
+  // switch, once the slice has taken the new mode.
+  assign restarted_next = (restarted | restart_taken) & (state_next != RUN);
+
   // ============================================================
   // State and control registers
   // ============================================================
@@ -116,6 +133,7 @@
       hold_count   <= 2'd0;
       switching    <= 1'b0;
       waiting      <= 1'b0;
+      restarted    <= 1'b0;
       ctl_drain    <= 1'b0;
       ctl_snp_hold <= 1'b0;
       ctl_run      <= 1'b1;
@@ -123,9 +141,10 @@
       state        <= state_next;
       switching    <= switching_next;
       waiting      <= waiting_next;
+      restarted    <= restarted_next;
       ctl_drain    <= (state_next == DRAIN);
-      ctl_snp_hold <= (state_next == HOLD) | (state_next == SWITCH) | (state_next == WAIT_RESUME);
-      ctl_run      <= (state_next != SWITCH) & (state_next != WAIT_RESUME);
+      ctl_snp_hold <= (state_next == HOLD) | (state_next == SWITCH) | (state_next == WAIT_RESUME) | restarted_next;
+      ctl_run      <= (state_next != SWITCH) & ((state_next != WAIT_RESUME) | (restarted_next & (state != SWITCH)));
       if (state != HOLD) begin
         hold_count <= 2'd0;
       end else if (!hold_settled) begin
@@ -155,6 +174,8 @@
 
   // After a RESTART pulse, sts_fence_idle stays high for the slice's own
   // latency. restart_sent blocks a second pulse until it has fallen.
+  assign restart_taken = restart_write & sts_fence_idle & ~restart_sent;
+
   always @(posedge fclk) begin
     if (!frst_sync_n) begin
       ctl_fence    <= 1'b0;
@@ -162,7 +183,7 @@
       restart_sent <= 1'b0;
     end else begin
       ctl_fence    <= sts_fenced;
-      ctl_restart  <= restart_write & sts_fence_idle & ~restart_sent;
+      ctl_restart  <= restart_taken;
       restart_sent <= sts_fence_idle & (restart_sent | restart_write);
     end
   end
