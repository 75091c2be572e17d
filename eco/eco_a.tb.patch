diff --git a/tb/zingel_cds_eco_a_tests.svh b/tb/zingel_cds_eco_a_tests.svh
new file mode 100644
index 0000000..8183dd6
--- /dev/null
+++ b/tb/zingel_cds_eco_a_tests.svh
@@ -0,0 +1,379 @@
+// ==============================================================
+// zingel_cds_eco_a_tests.svh   Request credit threshold runs of ECO A
+// ==============================================================
+
+  // Entries that a returned request credit leaves unreserved
+  localparam int CREDIT_FREE_MIN = 4;
+  localparam int OTT_ENTRIES     = 64;
+
+  // ============================================================
+  // Credits and mesh requests counted every cycle
+  // ============================================================
+
+  int      credits_seen [CORES][3];
+  longint  credit_cycle [CORES][3];
+  int      issued_seen [PAIRS][2];
+  longint  issued_cycle [PAIRS][2];
+
+  task automatic advance(int count);
+    logic pulse [3];
+    repeat (count) begin
+      tick(1);
+      for (int c = 0; c < CORES; c++) begin
+        pulse = '{env.co[c].req_credit, env.co[c].wdat_credit, env.co[c].srsp_credit};
+        for (int k = 0; k < 3; k++) begin
+          if (pulse[k] === 1'b1) begin
+            credits_seen[c][k]++;
+            credit_cycle[c][k] = cycle;
+          end
+        end
+      end
+      for (int p = 0; p < PAIRS; p++) begin
+        if (env.mo[p].req_valid === 1'b1) begin
+          issued_seen[p][env.mo[p].req_agent === 1'b1]++;
+          issued_cycle[p][env.mo[p].req_agent === 1'b1] = cycle;
+        end
+      end
+    end
+  endtask
+
+  task automatic expect_credits(string step, int c, int counted [3], int req, int wdat, int srsp);
+    int expected [3];
+    string names [3] = '{"request", "write-data", "snoop-response"};
+    expected = '{req, wdat, srsp};
+    for (int k = 0; k < 3; k++) begin
+      if (credits_seen[c][k] - counted[k] != expected[k])
+        fail("threshold", $sformatf("%s: core %0d got %0d %s credits, %0d expected", step, c,
+                                    credits_seen[c][k] - counted[k], names[k], expected[k]));
+    end
+  endtask
+
+  // The mesh returns exactly one request credit. No write data may be
+  // owed then, because the mesh model holds both channels together.
+  task automatic release_one_request_credit(int p);
+    if (env.meshes[p].req_owed == 0 || env.meshes[p].wdat_owed != 0)
+      fail("bench", $sformatf("mesh %0d owes %0d request and %0d write-data credits", p,
+                              env.meshes[p].req_owed, env.meshes[p].wdat_owed));
+    env.meshes[p].hold_link_credits = 0;
+    advance(1);
+    env.meshes[p].hold_link_credits = 1;
+  endtask
+
+  // Requests at full rate until the core has sent none for 40 cycles
+  task automatic fill_queue(cds_core_agent core, output int sent);
+    int counted;
+    int last;
+    int quiet;
+    longint start;
+    counted = core.sent_req;
+    last = counted;
+    quiet = 0;
+    start = cycle;
+    core.req_percent = 100;
+    while (quiet < 40 && cycle - start < 3000) begin
+      advance(1);
+      quiet = core.sent_req == last ? quiet + 1 : 0;
+      last = core.sent_req;
+    end
+    if (quiet < 40)
+      fail("threshold", $sformatf("core %0d still sending after 3000 cycles into a stalled mesh", core.core));
+    core.req_percent = 0;
+    sent = core.sent_req - counted;
+  endtask
+
+  // ============================================================
+  // One bundle and the credits that it gets back
+  // ============================================================
+
+  // The request credit, when it comes back, comes in the cycle of the
+  // bundle's write-data and snoop-response credits
+  task automatic bundle_credits(string step, int p, cds_core_agent core, bit beat, bit answer, bit request_back);
+    int c;
+    int counted [3];
+    longint start;
+    c = core.core;
+    if (answer) begin
+      core.hold_answers = 1;
+      void'(env.meshes[p].send_snoop(env.pairs[p].lockstep ? 2'b01 : 2'(1 << (c % 2)),
+                                     48'h0400_E800 + 48'(cycle % 64) * 48'd64));
+      start = cycle;
+      while (core.answers.size() == 0 && cycle - start < 100)
+        advance(1);
+      if (core.answers.size() == 0)
+        fail("bench", $sformatf("%s: snoop never reached core %0d", step, c));
+    end
+    counted = credits_seen[c];
+    core.issue(beat ? 4'd8 : 4'd1, 2'd0, core.addr_base + 48'h2000 + 48'(cycle % 64) * 48'd64);
+    core.hold_answers = 0;
+    advance(40);
+    expect_credits(step, c, counted, int'(request_back), int'(beat), int'(answer));
+    if (request_back && beat && credit_cycle[c][0] != credit_cycle[c][1])
+      fail("threshold", $sformatf("%s: request credit in cycle %0d, write-data credit in %0d", step,
+                                  credit_cycle[c][0], credit_cycle[c][1]));
+    if (request_back && answer && credit_cycle[c][0] != credit_cycle[c][2])
+      fail("threshold", $sformatf("%s: request credit in cycle %0d, snoop-response credit in %0d", step,
+                                  credit_cycle[c][0], credit_cycle[c][2]));
+  endtask
+
+  task automatic pop_returns_request_credit(string step, int p, int c);
+    int counted [3];
+    counted = credits_seen[c];
+    release_one_request_credit(p);
+    advance(40);
+    expect_credits(step, c, counted, 1, 0, 0);
+  endtask
+
+  // ============================================================
+  // Threshold of one queue
+  // ============================================================
+
+  // A queue of S entries starts with S - 12 unreserved. The mesh takes 16
+  // reads and no more, so the core stops with S - 8 - CREDIT_FREE_MIN
+  // queued and CREDIT_FREE_MIN entries unreserved. Each later pop frees
+  // one entry, and the steps below move the count one entry at a time.
+  task automatic threshold_case(int p, int agent);
+    cds_core_agent core;
+    cds_mesh_agent mesh;
+    bit lockstep;
+    int c;
+    int entries;
+    int sent;
+    int total;
+    int issued_before;
+    int counted [3];
+    string where;
+    lockstep = env.pairs[p].lockstep;
+    core = agent == 0 ? env.pairs[p].lead : env.pairs[p].other;
+    mesh = env.meshes[p];
+    c = core.core;
+    entries = lockstep ? 64 : 32;
+    where = $sformatf("%s pair %0d core %0d", lockstep ? "lockstep" : "split", p, c);
+    core.set_idle();
+    core.write_percent = 0;
+    core.max_len = 0;
+    core.wdat_percent = 100;
+    core.credit_percent = 100;
+    core.answer_delay = 0;
+
+    // Empty queue: the credits of one bundle come back together
+    bundle_credits({where, ", write, beat and answer on an empty queue"}, p, core, 1, 1, 1);
+    advance(80);
+
+    // Fill with the mesh holding its request credits
+    issued_before = issued_seen[p][agent];
+    mesh.hold_link_credits = 1;
+    total = 0;
+    if (lockstep) begin
+      mesh.hold_responses = 1;
+      fill_queue(core, sent);
+      total += sent;
+      if (total != OTT_ENTRIES)
+        fail("threshold", $sformatf("%s: %0d reads sent with the responses held, the %0d tracker entries expected",
+                                    where, total, OTT_ENTRIES));
+      mesh.hold_responses = 0;
+    end
+    fill_queue(core, sent);
+    total += sent;
+    note($sformatf("%s: %0d reads sent, %0d issued on the mesh", where, total, issued_seen[p][agent] - issued_before));
+    if (issued_seen[p][agent] - issued_before != MESH_OUT_CRED)
+      fail("threshold", $sformatf("%s: %0d reads issued on the mesh, %0d expected", where,
+                                  issued_seen[p][agent] - issued_before, MESH_OUT_CRED));
+    if (total != CORE_CREDITS + entries - 12 + MESH_OUT_CRED - CREDIT_FREE_MIN)
+      fail("threshold", $sformatf("%s: %0d reads sent into a stalled mesh, %0d expected (%0d queued)", where, total,
+                                  CORE_CREDITS + entries - 12 + MESH_OUT_CRED - CREDIT_FREE_MIN,
+                                  entries - 8 - CREDIT_FREE_MIN));
+    if (core.req_credits != 0)
+      fail("threshold", $sformatf("%s: core holds %0d request credits with the queue full", where, core.req_credits));
+
+    // Each pop lifts the count to CREDIT_FREE_MIN + 1, and one credit goes
+    // back, 3 cycles before the popped request is on the mesh port
+    for (int i = 0; i < CORE_CREDITS; i++) begin
+      counted = credits_seen[c];
+      issued_before = issued_seen[p][agent];
+      release_one_request_credit(p);
+      advance(40);
+      expect_credits($sformatf("%s, pop %0d", where, i + 1), c, counted, 1, 0, 0);
+      if (issued_seen[p][agent] - issued_before != 1)
+        fail("threshold", $sformatf("%s: %0d requests issued for one mesh credit", where,
+                                    issued_seen[p][agent] - issued_before));
+      else if (credit_cycle[c][0] != issued_cycle[p][agent] - 3)
+        fail("threshold", $sformatf("%s, pop %0d: request credit in cycle %0d, popped request on the mesh in %0d",
+                                    where, i + 1, credit_cycle[c][0], issued_cycle[p][agent]));
+    end
+
+    // At CREDIT_FREE_MIN unreserved a request gets no credit back,
+    // while a snoop response still does
+    counted = credits_seen[c];
+    core.issue(4'd1, 2'd0, core.addr_base + 48'h3000);
+    advance(40);
+    expect_credits({where, ", read at the threshold"}, c, counted, 0, 0, 0);
+    counted = credits_seen[c];
+    void'(mesh.send_snoop(lockstep ? 2'b01 : 2'(1 << agent), 48'h0400_E000));
+    advance(40);
+    expect_credits({where, ", snoop answer at the threshold"}, c, counted, 0, 0, 1);
+    counted = credits_seen[c];
+    release_one_request_credit(p);
+    advance(40);
+    expect_credits({where, ", pop back to the threshold"}, c, counted, 0, 0, 0);
+    counted = credits_seen[c];
+    release_one_request_credit(p);
+    advance(40);
+    expect_credits({where, ", pop one above the threshold"}, c, counted, 1, 0, 0);
+
+    // The entries left after a cycle count the bundle's own flits, and
+    // its write-data and snoop-response credits are served first. At the
+    // threshold the request then waits, one entry above it all come back.
+    bundle_credits({where, ", write and beat at the threshold"}, p, core, 1, 0, 0);
+    pop_returns_request_credit({where, ", pop after the write"}, p, c);
+    bundle_credits({where, ", read and answer at the threshold"}, p, core, 0, 1, 0);
+    pop_returns_request_credit({where, ", pop after the read"}, p, c);
+    bundle_credits({where, ", write, beat and answer at the threshold"}, p, core, 1, 1, 0);
+    pop_returns_request_credit({where, ", pop after the write and answer"}, p, c);
+
+    counted = credits_seen[c];
+    release_one_request_credit(p);
+    advance(40);
+    expect_credits({where, ", pop with no credit owed"}, c, counted, 0, 0, 0);
+    bundle_credits({where, ", write and beat one above the threshold"}, p, core, 1, 0, 1);
+    release_one_request_credit(p);
+    advance(40);
+    bundle_credits({where, ", write, beat and answer one above the threshold"}, p, core, 1, 1, 1);
+
+    // Mesh credits back, everything drains
+    mesh.hold_link_credits = 0;
+    core.set_idle();
+    advance(300);
+    if (core.req_credits != CORE_CREDITS || core.wdat_credits != CORE_CREDITS || core.srsp_credits != CORE_CREDITS)
+      fail("threshold", $sformatf("%s: core holds %0d/%0d/%0d credits after the drain", where, core.req_credits,
+                                  core.wdat_credits, core.srsp_credits));
+  endtask
+
+  task automatic test_credit_threshold();
+    power_on();
+    for (int p = 0; p < PAIRS; p++)
+      env.meshes[p].round_trip = MESH_ROUND_TRIP;
+    threshold_case(0, 0);
+    threshold_case(1, 1);
+    switch_pairs(4'b0100, 1, 1);
+    switch_pairs(4'b1000, 1, 4);
+    threshold_case(2, 0);
+    threshold_case(3, 0);
+    quiesce();
+  endtask
+
+  // ============================================================
+  // Mode switch drained behind queues filled at full rate
+  // ============================================================
+
+  task automatic drain_at_full_rate(int p, bit lockstep, int lag_value);
+    cds_pair_agent pair;
+    cds_mesh_agent mesh;
+    cds_core_agent core;
+    int active;
+    int entries;
+    int sent_before [2];
+    int issued [2];
+    int sent_last;
+    int quiet;
+    int tag;
+    int sent;
+    int beats_before;
+    int answers_before;
+    longint start;
+    pair = env.pairs[p];
+    mesh = env.meshes[p];
+    active = pair.lockstep ? 1 : 2;
+    entries = pair.lockstep ? 64 : 32;
+
+    // Every core at full request rate into a mesh that stops taking
+    // requests. Write data is held, so only requests fill the queues.
+    mesh.hold_link_credits = 1;
+    for (int a = 0; a < active; a++) begin
+      core = a == 0 ? pair.lead : pair.other;
+      core.set_random(100);
+      core.write_percent = pair.lockstep ? 0 : 60;
+      core.hold_wdat = 1;
+      core.wdat_percent = 100;
+      core.credit_percent = 100;
+      sent_before[a] = core.sent_req;
+      issued[a] = 0;
+    end
+    quiet = 0;
+    sent_last = -1;
+    start = cycle;
+    while (quiet < 40 && cycle - start < 3000) begin
+      tick(1);
+      if (env.mo[p].req_valid === 1'b1)
+        issued[env.mo[p].req_agent === 1'b1]++;
+      sent = pair.lead.sent_req + pair.other.sent_req;
+      quiet = sent == sent_last ? quiet + 1 : 0;
+      sent_last = sent;
+    end
+    for (int a = 0; a < active; a++) begin
+      core = a == 0 ? pair.lead : pair.other;
+      if (core.sent_req - sent_before[a] - issued[a] != entries - 8 - CREDIT_FREE_MIN)
+        fail("drain", $sformatf("pair %0d core %0d: %0d requests queued when PAIR_MODE is written, %0d expected", p,
+                                core.core, core.sent_req - sent_before[a] - issued[a], entries - 8 - CREDIT_FREE_MIN));
+    end
+
+    // Requests stop with the PAIR_MODE write. The drain still takes in
+    // write data and snoop answers before the mesh moves again
+    pair.stop_requests();
+    env.directory.forget_port(p);
+    post_mode(p, lockstep, lag_value, tag);
+    while (!env.ahb.done(tag))
+      tick(1);
+    start = env.ahb.results[tag].done;
+    env.ahb.results.delete(tag);
+    beats_before = env.model.checked[1];
+    answers_before = env.model.checked[2];
+    pair.lead.hold_wdat = 0;
+    pair.other.hold_wdat = 0;
+    mesh.snoop_percent = 25;
+    tick(60);
+    mesh.snoop_percent = 0;
+    mesh.hold_link_credits = 0;
+    wait_status(p, ST_WAIT_RESUME, 1, 4000);
+    note($sformatf("pair %0d drained in %0d cycles, taking in %0d write beats and %0d snoop answers", p,
+                   cycle - start, env.model.checked[1] - beats_before, env.model.checked[2] - answers_before));
+
+    // Every credit of both cores is home
+    for (int c = 2 * p; c < 2 * p + 2; c++) begin
+      for (int k = 0; k < 3; k++) begin
+        if (env.model.core_cred[c][k] != CORE_CREDITS)
+          fail("drain", $sformatf("pair %0d drained with core %0d holding %0d credits on channel %0d", p, c,
+                                  env.model.core_cred[c][k], k));
+      end
+    end
+    for (int a = 0; a < active; a++) begin
+      core = a == 0 ? pair.lead : pair.other;
+      if (core.req_credits != CORE_CREDITS || core.wdat_credits != CORE_CREDITS || core.srsp_credits != CORE_CREDITS
+          || core.rsp_owed != 0 || core.snp_owed != 0)
+        fail("drain", $sformatf("pair %0d core %0d at WAIT_RESUME: credits %0d/%0d/%0d, owes %0d rsp and %0d snp", p,
+                                core.core, core.req_credits, core.wdat_credits, core.srsp_credits, core.rsp_owed,
+                                core.snp_owed));
+    end
+    resume_pair(p, lockstep, lag_value);
+
+    // Full rate again in the new mode
+    pair.set_random(100);
+    pair.lead.credit_percent = 100;
+    pair.other.credit_percent = 100;
+    mesh.snoop_percent = 5;
+    tick(400);
+    pair.set_idle();
+    mesh.snoop_percent = 0;
+    quiesce();
+  endtask
+
+  task automatic test_drain_full_rate();
+    power_on();
+    for (int p = 0; p < PAIRS; p++)
+      env.meshes[p].round_trip = MESH_ROUND_TRIP;
+    drain_at_full_rate(0, 1, 2);
+    drain_at_full_rate(1, 1, 4);
+    drain_at_full_rate(0, 0, 1);
+    drain_at_full_rate(1, 0, 1);
+    drain_at_full_rate(2, 1, 1);
+    drain_at_full_rate(2, 1, 3);
+  endtask
diff --git a/tb/zingel_cds_tb.sv b/tb/zingel_cds_tb.sv
index 1b5ee49..641e8d3 100644
--- a/tb/zingel_cds_tb.sv
+++ b/tb/zingel_cds_tb.sv
@@ -295,6 +295,7 @@ module zingel_cds_tb;
 
   `include "zingel_cds_tests.svh"
   `include "zingel_cds_model_tests.svh"
+  `include "zingel_cds_eco_a_tests.svh"
 
   // ============================================================
   // Run selection
@@ -318,6 +319,8 @@ module zingel_cds_tb;
       "lockstep":  test_lockstep();
       "compare":   test_compare();
       "split":     test_split();
+      "credit_threshold": test_credit_threshold();
+      "drain_full_rate":  test_drain_full_rate();
       "switch":    test_switch();
       "snoop":     test_snoop();
       "isolation": test_isolation();
