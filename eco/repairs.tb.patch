diff -ruN a/tb/cds_ref_model.svh b/tb/cds_ref_model.svh
--- a/tb/cds_ref_model.svh
+++ b/tb/cds_ref_model.svh
@@ -82,6 +82,9 @@
   localparam int FAULT_SETTLE       = 16;
   // The fault itself exists a few fclk cycles after its flit, so one sclk edge is added
   localparam int SI_EDGES           = 13;
+  // srst_n resets the sclk side at the third sclk edge with it low, and
+  // the si_ outputs are checked from the edge after that
+  localparam int SI_RESET_EDGES     = 4;
 
   localparam int RUN       = 0;
   localparam int SWITCHING = 1;
@@ -97,10 +100,11 @@
   // State
   // ------------------------------------------------------------
 
-  // Resets
+  // Resets, with each one's level at the last three fclk edges, newest in bit 0
   bit          armed;
-  int          frst_edges;
   int          srst_edges;
+  bit [2:0]    frst_seen;
+  bit [2:0]    srst_seen;
 
   // Credits
   int          core_cred [CORES][3];
@@ -124,6 +128,10 @@
   int          new_lag [PAIRS];
   longint      mode_write_cycle [PAIRS];
   longint      resume_cycle [PAIRS];
+
+  // Snoop flit of each pair in the last cycle that the model saw
+  logic [63:0] snp_flit_seen [PAIRS];
+  longint      snp_flit_cycle [PAIRS];
   bit          compare_on [PAIRS];
   lead_rec_t   lead_hist [PAIRS][$];
 
@@ -191,8 +199,9 @@
 
   function new();
     armed = 0;
-    frst_edges = 0;
     srst_edges = 0;
+    frst_seen = 3'b111;
+    srst_seen = 3'b111;
     next_wseq = 0;
     sclk_count = 0;
     dphase = '{default: 0};
@@ -246,6 +255,7 @@
       new_lag[p] = 1;
       mode_write_cycle[p] = -1000;
       resume_cycle[p] = -1000;
+      snp_flit_cycle[p] = -1000;
       compare_on[p] = 0;
       lead_hist[p].delete();
       for (int k = 0; k < 3; k++)
@@ -272,27 +282,29 @@
     open_left[p][a].delete();
   endfunction
 
-  // Called at every rising edge of fclk with the levels of both resets
+  // Called at every rising edge of fclk with the levels of both resets.
+  // Both synchronizers assert and release through two stages, so the
+  // logic is in reset at this edge when its reset was low two edges before.
   function void fclk_edge(bit frst_n, bit srst_n);
-    if (!frst_n) begin
+    if (!frst_seen[1]) begin
       if (active())
         drop_late_mismatches();
-      frst_edges = 0;
       armed = 1;
-    end else if (frst_edges < 3) begin
-      frst_edges++;
     end
-    if (!srst_n) begin
-      srst_edges = 0;
+    frst_seen = {frst_seen[1:0], frst_n};
+    if (!srst_seen[1])
       srst_reset();
-    end else if (srst_edges < 3) begin
+    srst_seen = {srst_seen[1:0], srst_n};
+    if (!srst_n)
+      srst_edges = 0;
+    else if (srst_edges < 3)
       srst_edges++;
-    end
   endfunction
 
-  // The edge at which frst_n acts ends cycle - 1. Bundles presented in
-  // that cycle and the one before are dropped uncompared, so a mismatch
-  // taken from them is left to the next FAULT_STATUS read.
+  // The edge at which frst_n acts, the third with frst_n low, ends
+  // cycle - 1. Bundles presented in that cycle and the one before are
+  // dropped uncompared, so a mismatch taken from them is left to the next
+  // FAULT_STATUS read.
   function void drop_late_mismatches();
     for (int p = 0; p < PAIRS; p++) begin
       if (fence_cycle[p] >= cycle - 2 && cause_event[p][0] == fence_cycle[p]) begin
@@ -304,12 +316,15 @@
     end
   endfunction
 
+  // A cycle is modelled while its outputs come from the running logic or
+  // its inputs are taken: the two cycles up to the edge at which the reset
+  // acts, and from the last edge in reset on
   function bit active();
-    return armed && frst_edges >= 2;
+    return armed && frst_seen[2:1] != 2'b00;
   endfunction
 
   function bit fault_side_active();
-    return srst_edges >= 2;
+    return srst_seen[2:1] != 2'b00;
   endfunction
 
   // ------------------------------------------------------------
@@ -419,17 +434,22 @@
     end
   endfunction
 
+  // The aggregator's fclk side, and with it every crossing in flight
   function void srst_reset();
     foreach (cause[p, k]) begin
       cause[p][k] = 0;
       cause_unsure[p][k] = 0;
     end
+    si_reset();
+    drain_flag_reset();
+  endfunction
+
+  function void si_reset();
     foreach (si_wait[p]) begin
       si_wait[p] = 0;
       si_up[p] = 0;
       fall_wait[p] = 0;
     end
-    drain_flag_reset();
   endfunction
 
   function bit latched(int p);
@@ -447,8 +467,7 @@
       return;
 
     if (!active()) begin
-      if (frst_edges < 2)
-        check_reset_outputs(co, mo);
+      check_reset_outputs(co, mo);
       reset_fclk();
       ahb_in_reset(ai, ao);
       return;
@@ -477,6 +496,8 @@
     drain_flag_step();
   endfunction
 
+  // Every credit and valid output is 0 from the edge at which the reset
+  // acts, and the two cycles before it are modelled as running
   function void check_reset_outputs(input core_out_t co [CORES], input mesh_out_t mo [PAIRS]);
     for (int c = 0; c < CORES; c++) begin
       if (co[c].rsp_valid !== 1'b0 || co[c].snp_valid !== 1'b0 || co[c].req_credit !== 1'b0
@@ -953,6 +974,13 @@
   // ------------------------------------------------------------
 
   function void core_outputs(int p, input core_out_t co [CORES]);
+    // A pair's snoop flit changes only in a cycle that presents a snoop to
+    // one of its cores (interface, section 3.1)
+    if (snp_flit_cycle[p] == cycle - 1 && co[2 * p].snp_valid !== 1'b1 && co[2 * p + 1].snp_valid !== 1'b1
+        && (co[2 * p].snp_flit !== snp_flit_seen[p] || co[2 * p + 1].snp_flit !== snp_flit_seen[p]))
+      fail("core", $sformatf("snoop flit of pair %0d changed in a cycle with no snoop presented", p));
+    snp_flit_seen[p] = co[2 * p].snp_flit;
+    snp_flit_cycle[p] = cycle;
     for (int c = 2 * p; c < 2 * p + 2; c++) begin
       if ($isunknown({co[c].rsp_valid, co[c].snp_valid})) begin
         fail("core", $sformatf("core %0d valid output unknown", c));
@@ -1069,6 +1097,8 @@
   // AHB-Lite port
   // ------------------------------------------------------------
 
+  // A transfer whose address phase ended at the edge at which the reset
+  // acts, in the last modelled cycle, completes here with no effect
   function void ahb_in_reset(ahb_in_t ai, ahb_out_t ao);
     if (dphase.valid && ao.hreadyout === 1'b1) begin
       if (ao.hresp !== 1'b0)
@@ -1215,6 +1245,17 @@
     fenced[p] = 0;
     unfence_cycle[p] = cycle;
     restart_unsure[p] = 0;
+
+    // Taken in RUN, RESTART holds the pair's snoops and waits for RESUME
+    // as a switch does. During a switch the switch goes on, and in
+    // WAIT_RESUME the pair stays there.
+    if (phase[p] == RUN) begin
+      phase[p] = WAITING;
+      new_lockstep[p] = lockstep[p];
+      new_lag[p] = lag[p];
+      wait_cycle[p] = cycle + STATUS_SETTLE;
+      compare_on[p] = 0;
+    end
     note($sformatf("pair %0d restarted", p));
   endfunction
 
@@ -1348,7 +1389,7 @@
         srst_low_edges = 0;
       srst_low = 1;
       srst_low_edges++;
-      srst_reset();
+      si_reset();
     end else begin
       srst_low = 0;
     end
@@ -1362,13 +1403,13 @@
       return;
     end
     if ($isunknown({si_fault, status})) begin
-      if (srst_low && srst_low_edges >= 2)
+      if (srst_low && srst_low_edges >= SI_RESET_EDGES)
         fail("si", "si outputs unknown during srst_n reset");
       return;
     end
     if (srst_low) begin
-      if (srst_low_edges >= 2 && (si_fault || status != 4'h0))
-        fail("si", "si outputs not 0 from the second sclk edge of srst_n reset");
+      if (srst_low_edges >= SI_RESET_EDGES && (si_fault || status != 4'h0))
+        fail("si", $sformatf("si outputs not 0 from sclk edge %0d of srst_n reset", SI_RESET_EDGES));
       si_previous = status;
       return;
     end
diff -ruN a/tb/zingel_cds_eco_b_tests.svh b/tb/zingel_cds_eco_b_tests.svh
--- a/tb/zingel_cds_eco_b_tests.svh
+++ b/tb/zingel_cds_eco_b_tests.svh
@@ -77,7 +77,7 @@
   // The held response lets the fenced pair go idle: RESTART, then RESUME
   task automatic finish_drain(int p, bit lockstep, int lag_value);
     env.meshes[p].hold_responses = 0;
-    restart_pair(p);
+    restart_pair(p, 3000, 0, 0);
     resume_pair(p, lockstep, lag_value);
     env.pairs[p].set_idle();
   endtask
@@ -294,8 +294,10 @@
   // ============================================================
 
   // Checker bundle in cycle t of a drain, frst_n falling in t + fall. The
-  // bundle is compared only if frst_n is still high at the edges that end
-  // t and t + 1, and then MISMATCH and the flag are latched together.
+  // reset acts at the third edge with frst_n low, and the bundle is
+  // compared only if that edge ends neither t nor t + 1, so only if frst_n
+  // is still high at the edge that ends t - 1. MISMATCH and the flag are
+  // then latched together.
   task automatic mismatch_against_frst(int p, int fall);
     cds_pair_agent pair;
     int tag;
@@ -304,7 +306,7 @@
     string step;
     pair = env.pairs[p];
     step = $sformatf("pair %0d, frst_n falling %0d cycles after the checker bundle", p, fall);
-    expected = fall >= 2;
+    expected = fall >= 0;
     env.meshes[p].hold_responses = 1;
     pair.lead.issue(4'd1, 2'd0, pair.lead.addr_base + 48'h4140);
     tick(20);
@@ -332,19 +334,22 @@
     end
   endtask
 
-  // Register write with frst_n falling in its address phase, which it
-  // then ends, or in its data phase
+  // Register write with the reset acting at the edge that ends its
+  // address phase or its data phase. The reset acts at the third edge
+  // with frst_n low, so frst_n falls two cycles ahead of that phase.
   task automatic write_against_frst(bit [7:0] offset, bit [31:0] data, bit data_phase);
     int tag;
     longint address;
+    longint fall;
     wait_ahb_idle();
     address = cycle + 4;
-    tick(int'(address - 1 - cycle));
-    tag = env.ahb.post({24'h0, offset}, 1, data);
-    tick(data_phase ? 2 : 1);
+    fall = data_phase ? address - 1 : address - 2;
+    tick(int'(fall - cycle));
     #0.1;
     frst_n = 0;
-    tick(6);
+    tick(int'(address - 1 - cycle));
+    tag = env.ahb.post({24'h0, offset}, 1, data);
+    tick(int'(fall + 6 - cycle));
     release_frst();
     while (!env.ahb.done(tag))
       @(stepped);
@@ -359,15 +364,15 @@
   endtask
 
   // With FLAG and MISMATCH of the pair set, FAULT_CLEAR and DRAIN_FLAG
-  // take effect when frst_n falls in their data phase, and not when it
-  // falls in their address phase
+  // take effect when the reset acts at the end of their data phase, and
+  // not when it acts at the end of their address phase
   task automatic writes_against_frst(int p, bit data_phase);
     cds_pair_agent pair;
     int lag_value;
     string step;
     pair = env.pairs[p];
     lag_value = pair.lag;
-    step = $sformatf("pair %0d, frst_n falling in the %s phase", p, data_phase ? "data" : "address");
+    step = $sformatf("pair %0d, frst_n acting at the end of the %s phase", p, data_phase ? "data" : "address");
     drain_mismatch(p, 1, lag_value);
     finish_drain(p, 1, lag_value);
     wait_si(step, p, 1, 13);
@@ -532,7 +537,7 @@
     expect_drain_flag("after the mismatch during srst_n", 4'h0);
 
     // frst_n against a drain mismatch and against the two clears
-    for (int fall = 1; fall <= 2; fall++) begin
+    for (int fall = -1; fall <= 0; fall++) begin
       switch_pairs(4'b0010, 1, 2);
       mismatch_against_frst(1, fall);
     end
diff -ruN a/tb/zingel_cds_model_tests.svh b/tb/zingel_cds_model_tests.svh
--- a/tb/zingel_cds_model_tests.svh
+++ b/tb/zingel_cds_model_tests.svh
@@ -288,7 +288,10 @@
         void'(env.meshes[p].send_snoop_id(id, 2'b01, 48'h0400_F800 + 48'(delay * 64)));
         wait_status(p, ST_FENCED, 0, 100);
         pair.set_mode(1, pair.lag);
+        pair.lead.reset_state();
+        pair.other.reset_state();
         env.hold_pair(p, 0);
+        resume_pair(p, 1, pair.lag);
       end
     join
     if (answers != 2)
diff -ruN a/tb/zingel_cds_repair_tests.svh b/tb/zingel_cds_repair_tests.svh
--- a/tb/zingel_cds_repair_tests.svh
+++ b/tb/zingel_cds_repair_tests.svh
@@ -0,0 +1,647 @@
+// ==============================================================
+// zingel_cds_repair_tests.svh   Runs of the f1125_r repairs
+// ==============================================================
+
+  // ============================================================
+  // Snoops held from RESTART to RESUME
+  // ============================================================
+
+  // Offsets from r, the RESTART data phase. Each bound lies one cycle
+  // inside the specified r + 4 and r + 5, so that the run does not rest on
+  // the exact cycle in which the fence clears.
+  localparam int POISON_LAST = 3;
+  localparam int HELD_FIRST  = 6;
+  localparam int SNOOP_SET   = 6;
+
+  // Extra request from the checker
+  task automatic fence_by_extra_flit(int p, string step);
+    cds_pair_agent pair;
+    pair = env.pairs[p];
+    if (!pair.lockstep)
+      fail("bench", $sformatf("%s: pair %0d must be in lockstep for a fence", step, p));
+    pair.stop_requests();
+    env.directory.forget_port(p);
+    tick(40);
+    pair.flip_at = cycle + 2;
+    wait_until_fenced(p, 40);
+  endtask
+
+  // Restart of a fenced pair with snoops around r
+  task automatic restart_held_snoops(int p, int release_after, string step);
+    cds_pair_agent pair;
+    int offsets [SNOOP_SET] = '{2, 4, 5, 6, 7, 10};
+    bit [1:0] masks [SNOOP_SET] = '{2'b01, 2'b11, 2'b01, 2'b01, 2'b11, 2'b01};
+    int ids [SNOOP_SET];
+    bit sent [SNOOP_SET];
+    longint entered [SNOOP_SET];
+    longint answered [SNOOP_SET];
+    int answers [SNOOP_SET];
+    int poisoned [SNOOP_SET];
+    int early [2];
+    longint first_early;
+    int delivered;
+    int held;
+    int answered_all;
+    int id;
+    bit done;
+    bit error;
+    bit [31:0] status;
+    longint restart;
+    longint resume;
+    longint start;
+    string poisoned_at;
+    pair = env.pairs[p];
+    env.meshes[p].snoop_percent = 0;
+    env.hold_pair(p, 1);
+    wait_status(p, ST_FENCE_IDLE, 1, 3000);
+    wait_snoops_answered(p, 200, {step, ", before RESTART"});
+
+    // IDs unused before and distinct, so that an answer names its snoop
+    id = env.meshes[p].rng.below(MESH_IDS);
+    foreach (ids[i]) begin
+      while (env.meshes[p].snoop_live[id])
+        id = (id + 1) % MESH_IDS;
+      ids[i] = id;
+      id = (id + 1) % MESH_IDS;
+      sent[i] = 0;
+      entered[i] = -1;
+      answered[i] = -1;
+      answers[i] = 0;
+      poisoned[i] = 0;
+    end
+    early = '{0, 0};
+    first_early = -1;
+    delivered = 0;
+    resume = -1;
+    done = 0;
+    write_at(REG_PAIR_CTRL, 32'(1 << p), cycle + 4, restart);
+
+    fork
+      // Snoops, answers and core ports, cycle by cycle
+      begin
+        start = cycle;
+        answered_all = 0;
+        while (!done || (answered_all < SNOOP_SET && cycle - start < 2000)) begin
+          foreach (ids[i]) begin
+            if (!sent[i] && cycle == restart + offsets[i] - 1)
+              sent[i] = env.meshes[p].send_snoop_id(ids[i], masks[i], 48'h0400_E400 + 48'(i * 64)) >= 0;
+          end
+          tick(1);
+          foreach (ids[i]) begin
+            if (!sent[i])
+              continue;
+            if (entered[i] < 0 && env.mi[p].snp_valid && env.mi[p].snp_flit[5:0] == 6'(ids[i]))
+              entered[i] = cycle;
+            if (entered[i] >= 0 && env.mo[p].srsp_valid === 1'b1 && env.mo[p].srsp_flit[5:0] === 6'(ids[i])) begin
+              answers[i]++;
+              poisoned[i] += int'(env.mo[p].srsp_flit[9] === 1'b1);
+              if (answered[i] < 0)
+                answered[i] = cycle;
+            end
+          end
+          answered_all = 0;
+          foreach (answers[i])
+            answered_all += int'(answers[i] > 0);
+          for (int a = 0; a < 2; a++) begin
+            if (env.co[2 * p + a].snp_valid === 1'b1) begin
+              if (resume < 0 || cycle <= resume) begin
+                early[a]++;
+                if (first_early < 0)
+                  first_early = cycle;
+              end else if (a == 0) begin
+                delivered++;
+              end
+            end
+          end
+        end
+      end
+
+      // Release, status and RESUME
+      begin
+        tick(int'(restart + release_after - 1 - cycle));
+        pair.set_mode(pair.lockstep, pair.lag);
+        pair.stop_requests();
+        pair.lead.reset_state();
+        pair.other.reset_state();
+        env.hold_pair(p, 0);
+        reg_read(REG_PAIR_STATUS, status);
+        expect_status({step, ", cores released after RESTART"}, p, status, 0, 1, 0);
+        reg_write(REG_PAIR_MODE0 + 8'(4 * p), {29'h0, 2'(pair.lag - 1), pair.lockstep}, error);
+        if (!error)
+          fail("restart", $sformatf("%s: PAIR_MODE%0d write between RESTART and RESUME was not refused", step, p));
+        write_at(REG_PAIR_CTRL, 32'(1 << (4 + p)), cycle + 4, resume);
+        tick(12);
+        pair.lead.stop_requests = 0;
+        pair.other.stop_requests = 0;
+        done = 1;
+      end
+    join
+
+    // Verdict
+    for (int a = 0; a < 2; a++) begin
+      if (early[a] != 0)
+        fail("restart", $sformatf("%s: %0d snoops presented to core %0d between RESTART (r = %0d) and the RESUME data phase %0d, first in r + %0d",
+                                  step, early[a], 2 * p + a, restart, resume, first_early - restart));
+    end
+    held = 0;
+    poisoned_at = "";
+    foreach (ids[i]) begin
+      if (entered[i] != restart + offsets[i]) begin
+        fail("bench", $sformatf("%s: snoop meant for r + %0d entered in r + %0d", step, offsets[i], entered[i] - restart));
+        continue;
+      end
+      if (answers[i] != 1) begin
+        fail("restart", $sformatf("%s: snoop %0d of r + %0d got %0d answers on mesh port %0d", step, ids[i], offsets[i],
+                                  answers[i], p));
+        continue;
+      end
+      if (answered[i] <= resume) begin
+        poisoned_at = {poisoned_at, $sformatf(" r + %0d", offsets[i])};
+        if (poisoned[i] != 1)
+          fail("restart", $sformatf("%s: snoop of r + %0d answered in r + %0d, before RESUME, without poison", step,
+                                    offsets[i], answered[i] - restart));
+        if (offsets[i] >= HELD_FIRST)
+          fail("restart", $sformatf("%s: snoop of r + %0d answered in r + %0d, before RESUME in r + %0d", step,
+                                    offsets[i], answered[i] - restart, resume - restart));
+      end else begin
+        held++;
+        if (poisoned[i] != 0)
+          fail("restart", $sformatf("%s: held snoop of r + %0d answered poisoned after RESUME", step, offsets[i]));
+        if (offsets[i] <= POISON_LAST)
+          fail("restart", $sformatf("%s: snoop of r + %0d, while the fence stands, answered only after RESUME", step,
+                                    offsets[i]));
+      end
+    end
+    if (delivered != held)
+      fail("restart", $sformatf("%s: %0d snoops reached core %0d after RESUME, %0d held", step, delivered, 2 * p, held));
+    note($sformatf("%s: RESUME in r + %0d, answered poisoned:%s, %0d held until RESUME", step, resume - restart,
+                   poisoned_at == "" ? " none" : poisoned_at, held));
+    reg_read(REG_PAIR_STATUS, status);
+    expect_status({step, ", after RESUME"}, p, status, 0, 0, 0);
+  endtask
+
+  // Request before RESUME. The discarded request has spent a credit, so
+  // frst_n then gives both sides their full counts back.
+  task automatic flit_before_resume(int p, string step);
+    cds_pair_agent pair;
+    bit error;
+    int issued;
+    pair = env.pairs[p];
+    fence_by_extra_flit(p, step);
+    env.hold_pair(p, 1);
+    wait_status(p, ST_FENCE_IDLE, 1, 3000);
+    reg_write(REG_PAIR_CTRL, 32'(1 << p), error);
+    wait_status(p, ST_FENCED, 0, 200);
+    pair.set_mode(pair.lockstep, pair.lag);
+    pair.lead.reset_state();
+    pair.other.reset_state();
+    env.hold_pair(p, 0);
+    tick(4);
+    clear_faults(4'(1 << p));
+    tick(20);
+    pair.lead.inject = 1;
+    issued = 0;
+    repeat (30) begin
+      tick(1);
+      if (env.mo[p].req_valid === 1'b1)
+        issued++;
+    end
+    if (issued != 0)
+      fail("restart", $sformatf("%s: %0d requests on mesh port %0d from a core between RESTART and RESUME", step, issued, p));
+    check_latched(p, 0, 1);
+    resume_pair(p, pair.lockstep, pair.lag);
+    frst_pulse(4);
+    for (int q = 0; q < PAIRS; q++)
+      env.pairs[q].set_mode(0, 1);
+    wait_active();
+    clear_faults(4'(1 << p));
+    tick(20);
+    check_latched(p, 0, 0);
+  endtask
+
+  // Restart in RUN at each pair and lag
+  task automatic test_restart_snoop();
+    int cases [6][3] = '{'{0, 1, 13}, '{1, 4, 200}, '{2, 2, 13}, '{3, 3, 200}, '{1, 2, 13}, '{0, 4, 200}};
+    int p;
+    string step;
+    power_on();
+    env.all_random(25, 3);
+    tick(300);
+    foreach (cases[i]) begin
+      p = cases[i][0];
+      step = $sformatf("pair %0d at L = %0d, cores released in r + %0d", p, cases[i][1], cases[i][2]);
+      switch_pairs(4'(1 << p), 1, cases[i][1]);
+      env.pairs[p].set_random(30);
+      tick(200);
+      fence_by_extra_flit(p, step);
+      restart_held_snoops(p, cases[i][2], step);
+      check_latched(p, 1, 0);
+      clear_faults(4'(1 << p));
+      env.pairs[p].set_random(30);
+      env.meshes[p].snoop_percent = 3;
+      tick(200);
+      switch_pairs(4'(1 << p), 0, 1);
+      env.pairs[p].set_random(30);
+      tick(200);
+    end
+    quiesce();
+    switch_pairs(4'b0100, 1, 2);
+    flit_before_resume(2, "pair 2, request before RESUME");
+    env.all_random(25, 3);
+    tick(300);
+  endtask
+
+  // ============================================================
+  // RESUME ahead of RESTART after a fence at the end of a switch
+  // ============================================================
+
+  // Fence in w - back, then RESTART and RESUME. With resume_first the
+  // RESTART follows a first RESUME and must wait for a second one.
+  task automatic restart_after_late_fence(int p, int back, bit resume_first, int release_after);
+    cds_pair_agent pair;
+    ahb_result_t reads [$];
+    bit [31:0] status;
+    bit error;
+    int length;
+    int again;
+    int lag_value;
+    longint address;
+    string step;
+    pair = env.pairs[p];
+    lag_value = pair.lag;
+    env.meshes[p].snoop_percent = 0;
+    step = $sformatf("pair %0d, checker bundle in w - %0d, %s first, cores released in r + %0d", p, back,
+                     resume_first ? "RESUME" : "RESTART", release_after);
+    quiet_switch_length(p, 1, lag_value, length);
+    address = cycle + 12;
+    pair.flip_at = address + length - back;
+    mode_write_then_reads(p, 1, lag_value, address, REG_PAIR_STATUS, 0, reads);
+    wait_until_fenced(p, length + 10);
+    tick(40);
+    reg_read(REG_PAIR_STATUS, status);
+    expect_status(step, p, status, 0, 1, 1);
+
+    if (resume_first) begin
+      pair.lead.reset_state();
+      pair.other.reset_state();
+      pair.set_mode(1, lag_value);
+      reg_write(REG_PAIR_CTRL, 32'(1 << (4 + p)), error);
+      tick(4);
+      reg_read(REG_PAIR_STATUS, status);
+      expect_status({step, ", after the first RESUME"}, p, status, 0, 0, 1);
+    end
+    restart_held_snoops(p, release_after, step);
+    reg_read(REG_PAIR_STATUS, status);
+    if (status[8 * p + ST_FENCE_IDLE] || status[8 * p + ST_LOCKSTEP] != 1)
+      fail("restart", $sformatf("%s: PAIR_STATUS byte %0h after RESTART and RESUME", step, status[8 * p +: 8]));
+    check_latched(p, 1, 0);
+    clear_faults(4'(1 << p));
+
+    // Traffic, then a further switch as long as the first
+    pair.set_random(40);
+    tick(300);
+    quiesce();
+    quiet_switch_length(p, 1, lag_value, again);
+    if (again != length)
+      fail("restart", $sformatf("%s: the next quiet switch took %0d cycles to WAIT_RESUME, %0d before", step, again,
+                                length));
+    check_latched(p, 0, 0);
+  endtask
+
+  task automatic test_restart_switch_end();
+    power_on();
+    switch_pairs(4'b0011, 1, 2);
+    switch_pairs(4'b1100, 1, 4);
+    env.all_random(25, 2);
+    tick(300);
+    quiesce();
+    restart_after_late_fence(0, 2, 1, 13);
+    restart_after_late_fence(1, 1, 1, 200);
+    restart_after_late_fence(2, 2, 1, 200);
+    restart_after_late_fence(3, 1, 1, 13);
+    restart_after_late_fence(0, 1, 0, 13);
+    restart_after_late_fence(3, 2, 0, 200);
+    env.all_random(25, 3);
+    tick(300);
+  endtask
+
+  // ============================================================
+  // Split-mode responses of one core past the other's
+  // ============================================================
+
+  // Uncontended response latency
+  localparam int RSP_LATENCY     = 6;
+  localparam int RSP_CREDIT_HOLD = 100;
+  // Loose bound on the waiting core's responses after its credits, which
+  // the interface does not specify
+  localparam int RSP_RESUME      = 20;
+
+  // Responses of one core past the other's. The mesh answers the waiting
+  // core's 8 beats first, and that core returns no rsp credit until
+  // RSP_CREDIT_HOLD cycles after its fourth beat.
+  task automatic responses_apart(int p, int waiting);
+    cds_core_agent cores [2];
+    cds_mesh_agent mesh;
+    longint entered [2][$];
+    longint delivered [2][$];
+    longint returned [$];
+    longint start;
+    longint held_from;
+    int id;
+    int a;
+    string step;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    mesh = env.meshes[p];
+    step = $sformatf("pair %0d, core %0d waiting for rsp credits", p, cores[waiting].core);
+    if (env.pairs[p].lockstep)
+      fail("bench", $sformatf("%s: pair %0d must be in split mode", step, p));
+    mesh.set_quiet();
+    mesh.round_trip = MESH_ROUND_TRIP;
+    foreach (cores[k]) begin
+      cores[k].set_idle();
+      cores[k].credit_percent = 100;
+    end
+    env.directory.forget_port(p);
+    mesh.hold_responses = 1;
+    cores[waiting].hold_rsp_credit = 1;
+
+    // Waiting core's reads first
+    for (int i = 0; i < 2; i++)
+      cores[waiting].issue(4'd1, 2'd3, cores[waiting].addr_base + 48'h6000 + 48'(i * 64));
+    start = cycle;
+    while (mesh.live_txns() < 2 && cycle - start < 60)
+      tick(1);
+    for (int i = 0; i < 4; i++)
+      cores[1 - waiting].issue(4'd1, 2'd0, cores[1 - waiting].addr_base + 48'h6100 + 48'(i * 64));
+    while (mesh.live_txns() < 6 && cycle - start < 120)
+      tick(1);
+    if (mesh.live_txns() != 6) begin
+      fail("bench", $sformatf("%s: %0d reads at the mesh, 6 expected", step, mesh.live_txns()));
+      return;
+    end
+    tick(4);
+
+    // Answers in request order
+    mesh.hold_responses = 0;
+    held_from = -1;
+    start = cycle;
+    while ((delivered[waiting].size() < 8 || delivered[1 - waiting].size() < 4) && cycle - start < 600) begin
+      tick(1);
+      if (env.mi[p].rsp_valid) begin
+        id = int'(env.mi[p].rsp_flit[5:0]);
+        a = int'(mesh.txn[id].agent);
+        entered[a].push_back(cycle);
+      end
+      foreach (cores[k]) begin
+        if (env.co[2 * p + k].rsp_valid === 1'b1)
+          delivered[k].push_back(cycle);
+      end
+      if (env.ci[2 * p + waiting].rsp_credit)
+        returned.push_back(cycle);
+      if (held_from < 0 && delivered[waiting].size() >= 4)
+        held_from = cycle;
+      if (held_from >= 0 && cycle == held_from + RSP_CREDIT_HOLD)
+        cores[waiting].hold_rsp_credit = 0;
+    end
+    cores[waiting].hold_rsp_credit = 0;
+
+    // Verdict
+    if (entered[waiting].size() != 8 || entered[1 - waiting].size() != 4 || delivered[waiting].size() != 8
+        || delivered[1 - waiting].size() != 4) begin
+      fail("rsp", $sformatf("%s: responses entered %0d/%0d and delivered %0d/%0d (waiting/other), 8/4 expected", step,
+                            entered[waiting].size(), entered[1 - waiting].size(), delivered[waiting].size(),
+                            delivered[1 - waiting].size()));
+      return;
+    end
+    if (entered[1 - waiting][0] < entered[waiting][7])
+      fail("bench", $sformatf("%s: the mesh answered the other core ahead of the waiting core's last beat", step));
+    for (int k = 0; k < 4; k++) begin
+      if (delivered[1 - waiting][k] != entered[1 - waiting][k] + RSP_LATENCY)
+        fail("rsp", $sformatf("%s: response %0d of core %0d entered in cycle %0d and reached it in cycle %0d, %0d cycles later expected",
+                              step, k, cores[1 - waiting].core, entered[1 - waiting][k], delivered[1 - waiting][k],
+                              RSP_LATENCY));
+      if (delivered[waiting][k] != entered[waiting][k] + RSP_LATENCY)
+        fail("rsp", $sformatf("%s: beat %0d of core %0d, within its credits, entered in cycle %0d and reached it in cycle %0d",
+                              step, k, cores[waiting].core, entered[waiting][k], delivered[waiting][k]));
+    end
+    if (returned.size() < 4 || returned[0] < held_from + RSP_CREDIT_HOLD) begin
+      fail("bench", $sformatf("%s: %0d rsp credits returned, the first in cycle %0d, not from cycle %0d", step,
+                              returned.size(), returned.size() > 0 ? returned[0] : -1, held_from + RSP_CREDIT_HOLD));
+      return;
+    end
+    if (delivered[waiting][4] <= returned[0] || delivered[waiting][4] > returned[0] + RSP_RESUME
+        || delivered[waiting][7] > returned[3] + RSP_RESUME)
+      fail("rsp", $sformatf("%s: waiting beats reached core %0d in cycles %0d to %0d, its credits returned in cycles %0d to %0d",
+                            step, cores[waiting].core, delivered[waiting][4], delivered[waiting][7], returned[0],
+                            returned[3]));
+    $display("FIGURE rsp_independent_p%0d_w%0d_other_latest_cycles %0d", p, waiting,
+             delivered[1 - waiting][3] - entered[1 - waiting][3]);
+    $display("FIGURE rsp_independent_p%0d_w%0d_resume_cycles %0d", p, waiting, delivered[waiting][4] - returned[0]);
+    quiesce();
+  endtask
+
+  task automatic test_rsp_independent();
+    power_on();
+    env.all_random(25, 3);
+    tick(300);
+    quiesce();
+    for (int p = 0; p < PAIRS; p++) begin
+      responses_apart(p, 0);
+      responses_apart(p, 1);
+    end
+    env.all_random(25, 3);
+    tick(300);
+  endtask
+
+  // ============================================================
+  // Edge at which each reset acts
+  // ============================================================
+
+  // Both resets act at the third rising edge with the reset low. With
+  // frst_n falling in cycle f, that edge ends cycle f + 2, and the block
+  // runs normally up to it.
+  localparam int RESET_DELAY = 2;
+
+  // PAIR_MODE1 reads across frst_n
+  task automatic reads_across_frst();
+    int tags [$];
+    longint fall;
+    longint address;
+    ahb_result_t result;
+    int read_before;
+    wait_ahb_idle();
+    env.ahb.pipelined = 1;
+    for (int i = 0; i < 10; i++)
+      tags.push_back(env.ahb.post({24'h0, REG_PAIR_MODE0 + 8'd4}, 0, 32'h0));
+    tick(5);
+    fall = cycle;
+    #0.1;
+    frst_n = 0;
+    tick(6);
+    release_frst();
+    while (!env.ahb.done(tags[$]))
+      @(stepped);
+    env.ahb.pipelined = 0;
+    read_before = 0;
+    foreach (tags[i]) begin
+      result = env.ahb.results[tags[i]];
+      address = result.done - 1;
+      if (result.error)
+        fail("reset", $sformatf("PAIR_MODE1 read with its address phase %0d cycles after frst_n fell got ERROR",
+                                address - fall));
+      if (address < fall + RESET_DELAY) begin
+        read_before++;
+        if (result.rdata != 32'h5)
+          fail("reset", $sformatf("PAIR_MODE1 read %0h with its address phase %0d cycles after frst_n fell, before the reset acts",
+                                  result.rdata, address - fall));
+      end
+      env.ahb.results.delete(tags[i]);
+    end
+    if (read_before < RESET_DELAY + 2)
+      fail("bench", $sformatf("%0d PAIR_MODE1 reads ahead of the reset edge", read_before));
+    wait_active();
+    for (int p = 0; p < PAIRS; p++)
+      env.pairs[p].set_mode(0, 1);
+    tick(8);
+  endtask
+
+  // Response in the last running cycle
+  task automatic response_across_frst(int p);
+    cds_core_agent core;
+    longint entered;
+    longint start;
+    bit seen;
+    core = env.pairs[p].lead;
+    env.meshes[p].set_quiet();
+    core.set_idle();
+    core.credit_percent = 100;
+    core.issue(4'd1, 2'd0, core.addr_base + 48'h7000);
+    entered = -1;
+    start = cycle;
+    while (entered < 0 && cycle - start < 100) begin
+      tick(1);
+      if (env.mi[p].rsp_valid)
+        entered = cycle;
+    end
+    if (entered < 0) begin
+      fail("bench", $sformatf("pair %0d: the mesh never answered the read", p));
+      return;
+    end
+    tick(RSP_LATENCY - RESET_DELAY);
+    #0.1;
+    frst_n = 0;
+    seen = 0;
+    repeat (RESET_DELAY + 1) begin
+      tick(1);
+      if (env.co[2 * p].rsp_valid === 1'b1 && cycle == entered + RSP_LATENCY)
+        seen = 1;
+    end
+    tick(3);
+    release_frst();
+    if (!seen)
+      fail("reset", $sformatf("core %0d: response that entered in cycle %0d not delivered in cycle %0d, before the reset acts",
+                              2 * p, entered, entered + RSP_LATENCY));
+    wait_active();
+    for (int q = 0; q < PAIRS; q++)
+      env.pairs[q].set_mode(0, 1);
+    tick(8);
+  endtask
+
+  // Compare against the reset edge. The checker bundle of cycle t is
+  // compared when frst_n is still high at the edge that ends t - 1.
+  task automatic mismatch_against_reset_edge(int p, int fall);
+    cds_pair_agent pair;
+    longint t;
+    bit expected;
+    pair = env.pairs[p];
+    expected = fall >= 0;
+    switch_pairs(4'(1 << p), 1, 2);
+    pair.set_random(30);
+    tick(100);
+    pair.stop_requests();
+    tick(40);
+    t = cycle + 4;
+    pair.flip_at = t;
+    tick(int'(t + fall - cycle));
+    #0.1;
+    frst_n = 0;
+    tick(6);
+    release_frst();
+    wait_active();
+    for (int q = 0; q < PAIRS; q++)
+      env.pairs[q].set_mode(0, 1);
+    tick(8);
+    check_latched(p, expected, 0);
+    note($sformatf("pair %0d: checker bundle with frst_n falling %0d cycles after it %s", p, fall,
+                   expected ? "latched" : "dropped"));
+    clear_faults(4'(1 << p));
+    tick(20);
+  endtask
+
+  // si_ outputs across srst_n
+  task automatic si_across_srst(int p);
+    real rise;
+    cause_error(p);
+    tick(40);
+    wait_si($sformatf("pair %0d, fault before srst_n", p), p, 1, 13);
+    tick(8);
+
+    // Fall clear of the edges of both clocks
+    @(posedge sclk);
+    rise = $realtime;
+    do
+      @(stepped);
+    while ($realtime + 0.15 < rise + 0.5);
+    #0.15;
+    srst_n = 0;
+
+    // Read 1 ns after each sclk edge, away from the edges of both clocks
+    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
+      @(posedge sclk);
+      #1.0;
+      if (edge_count <= RESET_DELAY && (si_fault_status[p] !== 1'b1 || si_fault !== 1'b1))
+        fail("reset", $sformatf("si_fault_status %b and si_fault %b after sclk edge %0d with srst_n low, before the reset acts",
+                                si_fault_status, si_fault, edge_count));
+      if (edge_count > RESET_DELAY + 1 && (si_fault_status !== 4'h0 || si_fault !== 1'b0))
+        fail("reset", $sformatf("si_fault_status %b and si_fault %b after sclk edge %0d with srst_n low", si_fault_status,
+                                si_fault, edge_count));
+    end
+    @(stepped);
+    #0.2;
+    srst_n = 1;
+    wait_active();
+    tick(70);
+    check_latched(p, 0, 0);
+  endtask
+
+  task automatic test_reset_edge();
+    bit error;
+    power_on();
+    env.all_random(25, 3);
+    tick(300);
+    quiesce();
+
+    // frst_n: register reads, a response, compares and FAULT_CLEAR
+    switch_pairs(4'b0010, 1, 3);
+    reads_across_frst();
+    response_across_frst(0);
+    response_across_frst(3);
+    for (int fall = -1; fall <= 1; fall++)
+      mismatch_against_reset_edge(2, fall);
+    cause_error(3);
+    tick(40);
+    write_against_frst(REG_FAULT_CLEAR, 32'h8, 1);
+    check_latched(3, 0, 0);
+    cause_error(3);
+    tick(40);
+    write_against_frst(REG_FAULT_CLEAR, 32'h8, 0);
+    check_latched(3, 0, 1);
+    clear_faults(4'h8);
+    tick(20);
+
+    // srst_n on both clocks
+    read_across_srst(1);
+    si_across_srst(2);
+    env.all_random(25, 3);
+    tick(300);
+  endtask
diff -ruN a/tb/zingel_cds_tb.sv b/tb/zingel_cds_tb.sv
--- a/tb/zingel_cds_tb.sv
+++ b/tb/zingel_cds_tb.sv
@@ -303,6 +303,7 @@
 
   `include "zingel_cds_eco_c_tests.svh"
   `include "zingel_cds_eco_d_tests.svh"
+  `include "zingel_cds_repair_tests.svh"
 
   initial begin
     fclk_period = 0.941;
@@ -327,6 +328,9 @@
       "switch":    test_switch();
       "snoop":     test_snoop();
       "isolation": test_isolation();
+      "restart_snoop":      test_restart_snoop();
+      "restart_switch_end": test_restart_switch_end();
+      "rsp_independent":    test_rsp_independent();
       "tracker_share": test_tracker_share();
       "tracker_share_rate": test_tracker_share_rate();
       "tracker_turn_order":  test_tracker_turn_order();
@@ -342,6 +346,7 @@
       "workload":  test_workload();
       "latency":   test_latency();
       "reset":     test_reset();
+      "reset_edge": test_reset_edge();
       "fault":     test_fault();
       "drain_flag":       test_drain_flag();
       "drain_flag_fault": test_drain_flag_fault();
diff -ruN a/tb/zingel_cds_tests.svh b/tb/zingel_cds_tests.svh
--- a/tb/zingel_cds_tests.svh
+++ b/tb/zingel_cds_tests.svh
@@ -130,10 +130,15 @@
     reg_read(REG_PAIR_STATUS, status);
   endtask
 
-  // Restart as a joint procedure: cores held, FENCE_IDLE, RESTART, release.
-  // With snoops set, the mesh sends one snoop in each cycle after RESTART.
-  task automatic restart_pair(int p, int timeout = 3000, int snoops = 0);
+  // Restart as a joint procedure: cores held, FENCE_IDLE, RESTART, release,
+  // RESUME. With snoops set, the mesh sends one snoop in each cycle after
+  // RESTART. A pair fenced during a switch is left waiting for the RESUME
+  // of its new mode when resume is 0.
+  task automatic restart_pair(int p, int timeout = 3000, int snoops = 0, bit resume = 1);
     bit error;
+    bit stopped [2];
+    cds_pair_agent pair;
+    pair = env.pairs[p];
     env.hold_pair(p, 1);
     wait_status(p, ST_FENCE_IDLE, 1, timeout);
     reg_write(REG_PAIR_CTRL, 32'(1 << p), error);
@@ -142,8 +147,22 @@
       tick(1);
     end
     wait_status(p, ST_FENCED, 0, 200);
-    env.pairs[p].set_mode(env.pairs[p].lockstep, env.pairs[p].lag);
+    pair.set_mode(pair.lockstep, pair.lag);
+
+    // A flit from a released core before RESUME is a protocol error, so
+    // the cores send nothing until then. A snoop that reached a core in
+    // the last cycles before the fence has been answered poisoned, and the
+    // core leaves reset without its answer.
+    stopped = '{pair.lead.stop_requests, pair.other.stop_requests};
+    pair.stop_requests();
+    pair.lead.reset_state();
+    pair.other.reset_state();
     env.hold_pair(p, 0);
+    if (resume) begin
+      resume_pair(p, pair.lockstep, pair.lag);
+      pair.lead.stop_requests = stopped[0];
+      pair.other.stop_requests = stopped[1];
+    end
   endtask
 
   task automatic quiesce(int timeout = 5000);
@@ -599,7 +618,7 @@
       fail("switch", $sformatf("pair %0d fenced in a drain shows %0h, SWITCHING and FENCED expected", p,
                                status[8 * p +: 8]));
     env.meshes[p].hold_responses = 0;
-    restart_pair(p);
+    restart_pair(p, 3000, 0, 0);
     resume_pair(p, lockstep, lag_value);
     check_latched(p, 1, 0);
     clear_faults(4'(1 << p));
@@ -638,7 +657,7 @@
     wait_until_fenced(p, 40);
     wait_snoops_answered(p, 200, "fence in HOLD");
     expect_at_least("poisoned answers of a pair fenced in HOLD", env.model.poisoned - poisoned_before, 2);
-    restart_pair(p);
+    restart_pair(p, 3000, 0, 0);
     resume_pair(p, lockstep, lag_value);
     check_latched(p, 1, 0);
     clear_faults(4'(1 << p));
@@ -760,8 +779,9 @@
   endfunction
 
   // A checker bundle in w - 2 or w - 1 fences the pair too late to stop
-  // the switch. RESUME and RESTART are then taken in either order, and
-  // the pair comes back with full credits and switches again.
+  // the switch. RESUME and RESTART are then taken in either order, and a
+  // RESUME ahead of RESTART leaves the restarted pair waiting for another.
+  // The pair comes back with full credits and switches again.
   task automatic fence_at_switch_end(int p, int back, bit resume_first);
     cds_pair_agent pair;
     ahb_result_t reads [$];
@@ -799,7 +819,7 @@
       expect_status({step, ", after RESUME"}, p, status, 0, 0, 1);
       restart_pair(p);
     end else begin
-      restart_pair(p);
+      restart_pair(p, 3000, 0, 0);
       reg_read(REG_PAIR_STATUS, status);
       expect_status({step, ", after RESTART"}, p, status, 0, 1, 0);
       resume_pair(p, 1, lag_value);
@@ -1626,7 +1646,7 @@
     fault_sweep_with_reset(1, 1);
 
     // frst_n at successive offsets into heavy snoop traffic, so that
-    // credit pulses of every channel meet the first edge of reset
+    // credit pulses of every channel meet the edge at which the reset acts
     for (int step = 0; step < 12; step++) begin
       env.all_random(40, 40);
       tick(50 + step);
@@ -1753,7 +1773,9 @@
   endtask
 
   // srst_n falls between this cycle's falling edge and the next rising
-  // one, so a read whose address phase is this cycle must read 0
+  // one, and the aggregator is in reset from the third rising edge with
+  // srst_n low. A read whose address phase is this cycle or the next one
+  // still shows the fault, and every later one must read 0.
   task automatic read_across_srst(int p);
     int tags [$];
     longint fall;
@@ -1787,7 +1809,10 @@
       address = result.done - 1;
       if (address < fall && result.rdata[8 + p])
         seen_before++;
-      if (address >= fall && result.rdata[11:0] != 12'h0)
+      if (address >= fall && address < fall + 2 && !result.rdata[8 + p])
+        fail("fault", $sformatf("FAULT_STATUS read %0h with its address phase %0d cycles after srst_n fell, before the reset acts",
+                                result.rdata, address - fall));
+      if (address >= fall + 2 && result.rdata[11:0] != 12'h0)
         fail("fault", $sformatf("FAULT_STATUS read %0h with its address phase %0d cycles after srst_n fell",
                                 result.rdata, address - fall));
       env.ahb.results.delete(tags[i]);
