diff --git a/tb/pending b/tb/pending
index 1ec1fd1..565851c 100644
--- a/tb/pending
+++ b/tb/pending
@@ -4,4 +4,3 @@
 
 # Runs that fail on the current RTL stay out of the design's run list.
 # make bench-probe runs them in the simulator.
-bench_tracker_share  +test=tracker_share +seed=1: with the tracker full, core 1 of a split pair sending reads at full rate gets no request credit for the whole 2,000-cycle window, and no request onto the mesh for 2,000 cycles with the mesh model's answers and 1,970 with single-beat reads, against a bound of 365 (run tracker_share_1). Core 1 takes a request credit in a cycle in which core 0 takes one only while 2 tracker entries are free (the Zingel-CDS specification, section 3.6), and a core at full rate is owed a request credit at every decision, so core 0 takes each entry in the cycle after its release and the free count never reaches 2. The ECO revision, with both ECOs, gives the same figures.
diff --git a/tb/zingel_cds_eco_c_tests.svh b/tb/zingel_cds_eco_c_tests.svh
new file mode 100644
index 0000000..a8ea3f6
--- /dev/null
+++ b/tb/zingel_cds_eco_c_tests.svh
@@ -0,0 +1,701 @@
+// ==============================================================
+// zingel_cds_eco_c_tests.svh   Tracker turn runs of ECO C
+// ==============================================================
+
+  // The last response of a transaction leaves the slice's output register
+  // in the cycle in which its tracker entry is counted free, and the
+  // request credit for that entry is at the core port one cycle later
+  localparam int TURN_LATENCY = 1;
+  localparam int TURN_SETTLE  = 30;
+
+  // ============================================================
+  // Request credits and released entries of one pair
+  // ============================================================
+
+  int        watch_pair = -1;
+  bit [1:0]  pulses_at [longint];
+  int        releases_at [longint];
+  longint    both_sent;
+
+  // Core whose turn it is as far as the bench knows, -1 for unknown
+  int        turn_expected;
+
+  task automatic watch_credits();
+    int lead;
+    int released;
+    forever begin
+      @(stepped);
+      if (watch_pair >= 0) begin
+        lead = 2 * watch_pair;
+        if (env.co[lead].req_credit === 1'b1 || env.co[lead + 1].req_credit === 1'b1)
+          pulses_at[cycle] = {env.co[lead + 1].req_credit === 1'b1, env.co[lead].req_credit === 1'b1};
+        released = int'(env.co[lead].rsp_valid === 1'b1 && env.co[lead].rsp_flit[8] === 1'b1);
+        if (!env.pairs[watch_pair].lockstep)
+          released += int'(env.co[lead + 1].rsp_valid === 1'b1 && env.co[lead + 1].rsp_flit[8] === 1'b1);
+        if (released > 0)
+          releases_at[cycle] = released;
+        if (env.ci[lead].req_valid && env.ci[lead + 1].req_valid)
+          both_sent = cycle;
+      end
+    end
+  endtask
+
+  task automatic start_watch(int p);
+    watch_pair = p;
+    both_sent = -1;
+    turn_expected = 0;
+    fork
+      watch_credits();
+    join_none
+  endtask
+
+  function automatic bit [1:0] pulses_in(longint t);
+    return pulses_at.exists(t) ? pulses_at[t] : 2'b00;
+  endfunction
+
+  function automatic int releases_in(longint t);
+    return releases_at.exists(t) ? releases_at[t] : 0;
+  endfunction
+
+  function automatic string core_name(int a);
+    return a < 0 ? "not known" : $sformatf("core %0d", a);
+  endfunction
+
+  // ============================================================
+  // Tracker held full, one entry released at a time
+  // ============================================================
+
+  // Reads of one beat at full rate from the cores in the mask, the other
+  // core idle, into a mesh that answers nothing. Every entry that no idle
+  // core's credit reserves ends up holding a read.
+  task automatic fill_held(int p, bit [1:0] active, string step);
+    cds_core_agent cores [2];
+    int expected;
+    int occupied;
+    int sent;
+    int quiet;
+    longint start;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    env.meshes[p].round_trip = MESH_ROUND_TRIP;
+    env.meshes[p].jitter = 0;
+    env.meshes[p].error_percent = 0;
+    env.meshes[p].hold_responses = 1;
+    expected = TRACKER_DEPTH;
+    foreach (cores[a]) begin
+      if (active[a] && !(env.pairs[p].lockstep && a == 1)) begin
+        cores[a].set_random(100);
+        cores[a].write_percent = 0;
+        cores[a].max_len = 0;
+        cores[a].credit_percent = 100;
+      end else begin
+        cores[a].set_idle();
+        cores[a].credit_percent = 100;
+        if (!env.pairs[p].lockstep)
+          expected -= CORE_CREDITS - cores[a].txn_count;
+      end
+    end
+
+    sent = -1;
+    quiet = 0;
+    start = cycle;
+    while (quiet < 40 && cycle - start < 2000) begin
+      tick(1);
+      quiet = cores[0].sent_req + cores[1].sent_req == sent ? quiet + 1 : 0;
+      sent = cores[0].sent_req + cores[1].sent_req;
+    end
+    occupied = cores[0].txn_count + (env.pairs[p].lockstep ? 0 : cores[1].txn_count);
+    if (occupied != expected)
+      fail("tracker_turn", $sformatf("%s: %0d reads outstanding with the tracker full, %0d expected",
+                                     step, occupied, expected));
+  endtask
+
+  function automatic bit mesh_answer_ready(cds_mesh_agent mesh);
+    foreach (mesh.ready_order[i]) begin
+      if (mesh.txn[mesh.ready_order[i]].ready <= cycle && mesh.txn[mesh.ready_order[i]].waits == 0)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // Exactly one single-beat answer
+  task automatic answer_one(int p, string step, output longint mark);
+    cds_mesh_agent mesh;
+    mesh = env.meshes[p];
+    mark = cycle;
+    while ((mesh.current >= 0 || !mesh_answer_ready(mesh)) && cycle - mark < 200)
+      tick(1);
+    mark = cycle;
+    mesh.hold_responses = 0;
+    tick(1);
+    mesh.hold_responses = 1;
+    if (!(env.mi[p].rsp_valid && env.mi[p].rsp_flit[8]))
+      fail("bench", $sformatf("%s: mesh %0d gave no single-beat answer", step, p));
+  endtask
+
+  // The mesh answers one read, which frees one entry. The core that gets
+  // the entry is the one that is owed a request credit, or with both
+  // owed, the one whose turn it is.
+  task automatic release_one(int p, string step);
+    cds_core_agent cores [2];
+    bit lockstep;
+    bit ready [2];
+    int winner;
+    int released;
+    longint mark;
+    longint freed;
+    bit [1:0] expected;
+    bit [1:0] seen;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    lockstep = env.pairs[p].lockstep;
+    foreach (ready[a])
+      ready[a] = cores[a].req_credits < CORE_CREDITS && !(lockstep && a == 1);
+    if (!ready[0] && !ready[1]) begin
+      fail("bench", $sformatf("%s: no core of pair %0d is owed a request credit", step, p));
+      return;
+    end
+    winner = ready[0] && ready[1] ? turn_expected : ready[0] ? 0 : 1;
+
+    answer_one(p, step, mark);
+    tick(TURN_SETTLE);
+
+    released = 0;
+    freed = -1;
+    foreach (releases_at[t]) begin
+      if (t > mark) begin
+        released += releases_at[t];
+        freed = t;
+      end
+    end
+    if (released != 1) begin
+      fail("tracker_turn", $sformatf("%s: %0d transactions completed at the core ports for one mesh answer",
+                                     step, released));
+      return;
+    end
+
+    // Every pulse of the settling time falls in the one cycle
+    foreach (pulses_at[t]) begin
+      if (t > mark && t != freed + TURN_LATENCY)
+        fail("tracker_turn", $sformatf("%s: request credit pulse %b in cycle %0d, entry freed in cycle %0d",
+                                       step, pulses_at[t], t, freed));
+    end
+    seen = pulses_in(freed + TURN_LATENCY);
+    if (lockstep)
+      expected = 2'b11;
+    else if (winner < 0)
+      expected = seen == 2'b01 || seen == 2'b10 ? seen : 2'b01;
+    else
+      expected = 2'(1 << winner);
+    if (seen != expected)
+      fail("tracker_turn", $sformatf("%s: request credits %b (core 1, core 0) %0d cycles after the freed entry, %b expected (owed: core 0 %0d, core 1 %0d; turn %s)",
+                                     step, seen, TURN_LATENCY, expected, ready[0], ready[1],
+                                     core_name(turn_expected)));
+    trace($sformatf("%s: entry freed in cycle %0d, credits %b", step, freed, seen));
+    if (ready[0] && ready[1] && (seen == 2'b01 || seen == 2'b10))
+      turn_expected = seen == 2'b01 ? 1 : 0;
+  endtask
+
+  // One core at full rate, the other sends one read. The waiting core
+  // gets its credit from the first or the second entry freed.
+  task automatic contest(int p, int waiting, string step);
+    cds_core_agent core;
+    int sent;
+    int releases;
+    core = waiting == 0 ? env.pairs[p].lead : env.pairs[p].other;
+    sent = core.sent_req;
+    core.issue(4'd0, 2'd0, core.addr_base + 48'h1000 + 48'(core.sent_req % 64) * 48'd64);
+    tick(TURN_SETTLE);
+    if (core.sent_req != sent + 1 || core.req_credits != CORE_CREDITS - 1) begin
+      fail("bench", $sformatf("%s: core %0d sent %0d reads and holds %0d request credits", step, core.core,
+                              core.sent_req - sent, core.req_credits));
+      return;
+    end
+    releases = 0;
+    while (core.req_credits < CORE_CREDITS && releases < 2) begin
+      releases++;
+      release_one(p, $sformatf("%s, entry %0d", step, releases));
+    end
+    if (core.req_credits != CORE_CREDITS)
+      fail("tracker_turn", $sformatf("%s: core %0d of pair %0d still owed a request credit after %0d freed entries",
+                                     step, waiting, p, releases));
+  endtask
+
+  // Answers flow again and the pair goes quiet
+  task automatic release_all(int p);
+    env.pairs[p].set_idle();
+    env.meshes[p].hold_responses = 0;
+    quiesce();
+  endtask
+
+  // ============================================================
+  // Tracker kept full by traffic
+  // ============================================================
+
+  // Every freed entry goes out in the cycle that counts it, so each
+  // request credit pulse follows a freed entry by TURN_LATENCY cycles, one
+  // pulse for each entry. With both cores at full rate each is owed a
+  // credit at every decision, so the turn decides every pulse to one core
+  // alone, and those pulses alternate.
+  //
+  // Requests of both cores in one cycle put core 1's into the skid, where
+  // it keeps its credit and holds core 0's credits back, for at most 15
+  // cycles. Neither check is made for SKID_CYCLES after such a cycle.
+  localparam int SKID_CYCLES = 20;
+
+  task automatic check_grants(int p, string name, int window, bit both);
+    int occupied;
+    int expected;
+    int alone;
+    int last;
+    int mismatches;
+    int alternations;
+    int repeats;
+    int skipped;
+    longint start;
+    bit [1:0] seen;
+
+    start = cycle;
+    occupied = 0;
+    while (occupied < SHARE_FULL && cycle - start < 2000) begin
+      tick(1);
+      occupied = env.pairs[p].lead.txn_count + env.pairs[p].other.txn_count;
+    end
+    if (occupied < SHARE_FULL)
+      return;
+    tick(16 + MESH_ROUND_TRIP + SHARE_JITTER);
+
+    last = -1;
+    mismatches = 0;
+    alternations = 0;
+    repeats = 0;
+    skipped = 0;
+    repeat (window) begin
+      tick(1);
+      seen = pulses_in(cycle - 1);
+      expected = releases_in(cycle - 1 - TURN_LATENCY);
+      if (both_sent >= 0 && cycle - 1 - both_sent <= SKID_CYCLES) begin
+        skipped++;
+        last = -1;
+      end else begin
+        if ($countones(seen) != expected) begin
+          mismatches++;
+          if (mismatches <= 4)
+            fail("tracker_turn", $sformatf("%s: %0d request credit pulses (%b) to pair %0d, %0d entries freed %0d cycles before",
+                                           name, $countones(seen), seen, p, expected, TURN_LATENCY));
+        end
+        if (seen == 2'b11) begin
+          last = -1;
+        end else if (seen != 2'b00 && both) begin
+          alone = seen == 2'b01 ? 0 : 1;
+          if (last == alone) begin
+            repeats++;
+            if (repeats <= 4)
+              fail("tracker_turn", $sformatf("%s: core %0d got a second request credit in a row while core %0d waited",
+                                             name, alone, 1 - alone));
+          end else if (last >= 0) begin
+            alternations++;
+          end
+          last = alone;
+        end
+      end
+    end
+    $display("FIGURE %s_skid_cycles_skipped %0d", name, skipped);
+    $display("FIGURE %s_pulse_mismatches %0d", name, mismatches);
+    if (both) begin
+      $display("FIGURE %s_alternations %0d", name, alternations);
+      $display("FIGURE %s_repeats %0d", name, repeats);
+      expect_at_least($sformatf("%s: alternations of the turn in the window", name), alternations, window / 10);
+    end
+  endtask
+
+  // The cores of the mask at full rate with the tracker full, the other
+  // idle. An idle core gives up nothing to the active one.
+  task automatic alone_phase(int p, int active, string name, bit single_beat, int window);
+    cds_core_agent cores [2];
+    int occupied;
+    int full;
+    longint start;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    foreach (cores[a]) begin
+      if (a == active) begin
+        cores[a].set_random(100);
+        cores[a].write_percent = 0;
+        cores[a].credit_percent = 100;
+        cores[a].max_len = single_beat ? 0 : 3;
+      end else begin
+        cores[a].set_idle();
+      end
+    end
+    env.meshes[p].round_trip = MESH_ROUND_TRIP;
+    env.meshes[p].jitter = single_beat ? 0 : SHARE_JITTER;
+    env.meshes[p].error_percent = single_beat ? 0 : 5;
+    env.meshes[p].hold_responses = 0;
+
+    full = TRACKER_DEPTH - 2 * CORE_CREDITS - 1;
+    start = cycle;
+    occupied = 0;
+    while (occupied < full && cycle - start < 2000) begin
+      tick(1);
+      occupied = cores[active].txn_count;
+    end
+    if (occupied < full) begin
+      fail("tracker_turn", $sformatf("%s: tracker never filled, %0d outstanding", name, occupied));
+      return;
+    end
+    check_grants(p, name, window, 0);
+    env.pairs[p].set_idle();
+    quiesce();
+  endtask
+
+  // Both cores at full rate, checked alongside the share run's bound
+  task automatic share_phase(int p, string name, bit single_beat, int window, string run);
+    fork
+      tracker_share_phase(p, name, single_beat, window, run);
+      check_grants(p, name, window, 1);
+    join
+  endtask
+
+  // ============================================================
+  // Turn at core 1, then a mode switch or frst_n
+  // ============================================================
+
+  // Core 1 sends one read while core 0 keeps the tracker full. Core 0 has
+  // the turn and takes the first freed entry, so the turn is core 1's and
+  // core 1 still waits.
+  task automatic turn_to_core1(int p, string step);
+    cds_core_agent core;
+    int sent;
+    fill_held(p, 2'b01, step);
+    core = env.pairs[p].other;
+    sent = core.sent_req;
+    core.issue(4'd0, 2'd0, core.addr_base + 48'h2000);
+    tick(TURN_SETTLE);
+    if (core.sent_req != sent + 1)
+      fail("bench", $sformatf("%s: core 1 of pair %0d sent no read", step, p));
+    if (turn_expected != 0)
+      fail("bench", $sformatf("%s: turn of pair %0d not known to be core 0's", step, p));
+    release_one(p, {step, ", first entry"});
+    if (core.req_credits == CORE_CREDITS)
+      fail("tracker_turn", $sformatf("%s: core 1 of pair %0d took the first entry", step, p));
+  endtask
+
+  task automatic switch_with_turn(int p, bit lockstep, int lag_value, string step);
+    bit error;
+    bit [31:0] status;
+    longint start;
+    env.pairs[p].stop_requests();
+    env.directory.forget_port(p);
+    reg_write(REG_PAIR_MODE0 + 8'(4 * p), {29'h0, 2'(lag_value - 1), lockstep}, error);
+    if (error)
+      fail("switch", $sformatf("%s: PAIR_MODE%0d write refused", step, p));
+    env.meshes[p].hold_responses = 0;
+    start = cycle;
+    forever begin
+      reg_read(REG_PAIR_STATUS, status);
+      if (status[8 * p + ST_WAIT_RESUME])
+        break;
+      if (cycle - start > 4000) begin
+        fail("switch", $sformatf("%s: drain of pair %0d did not complete%s", step, p, env.describe()));
+        return;
+      end
+      tick(4);
+    end
+    env.pairs[p].lead.reset_state();
+    env.pairs[p].other.reset_state();
+    env.pairs[p].set_mode(lockstep, lag_value);
+    env.pairs[p].set_idle();
+    reg_write(REG_PAIR_CTRL, 32'(1 << (p + 4)), error);
+    tick(12);
+    turn_expected = 0;
+  endtask
+
+  // ============================================================
+  // Turn held by a core that its queue threshold holds back
+  // ============================================================
+
+  localparam int KEEP_CYCLES = 300;
+  localparam int READY_WAIT  = 400;
+
+  // Tracker entries that the pair's requests and held credits reserve
+  function automatic int entries_held(int p);
+    return env.pairs[p].lead.txn_count + env.pairs[p].lead.req_credits
+           + env.pairs[p].other.txn_count + env.pairs[p].other.req_credits;
+  endfunction
+
+  function automatic int pulses_since(longint mark, int a);
+    int count;
+    count = 0;
+    foreach (pulses_at[t]) begin
+      if (t > mark && pulses_at[t][a])
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Until the core has presented no request or write data for 40 cycles
+  task automatic wait_core_quiet(cds_core_agent core, string step);
+    int quiet;
+    longint start;
+    quiet = 0;
+    start = cycle;
+    while (quiet < 40 && cycle - start < 3000) begin
+      tick(1);
+      quiet = env.ci[core.core].req_valid || env.ci[core.core].wdat_valid ? 0 : quiet + 1;
+    end
+    if (quiet < 40)
+      fail("bench", $sformatf("%s: core %0d still sending after 3000 cycles", step, core.core));
+  endtask
+
+  // Writes of 4 beats at full rate into a mesh that keeps its write-data
+  // credits and answers nothing. Once the slice's 16 write-data credits
+  // are spent the queue's head cannot issue, so the queue fills and the
+  // core stops at its threshold, owed request credits, with the tracker
+  // far from full.
+  task automatic stall_queue(int p, int stalled, string step);
+    cds_core_agent cores [2];
+    cds_core_agent core;
+    cds_mesh_agent mesh;
+    int issued;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    core = cores[stalled];
+    mesh = env.meshes[p];
+    mesh.round_trip = MESH_ROUND_TRIP;
+    mesh.jitter = 0;
+    mesh.error_percent = 0;
+    mesh.hold_responses = 1;
+    mesh.hold_wdat_credits = 1;
+    cores[1 - stalled].set_idle();
+    cores[1 - stalled].credit_percent = 100;
+    core.set_random(100);
+    core.write_percent = 100;
+    core.max_len = 3;
+    core.wdat_percent = 100;
+    core.credit_percent = 100;
+    wait_core_quiet(core, step);
+
+    issued = 0;
+    foreach (mesh.txn[i])
+      issued += int'(mesh.txn[i].live && mesh.txn[i].agent == stalled);
+    $display("FIGURE %s_writes_sent %0d", step, core.txn_count);
+    $display("FIGURE %s_writes_on_mesh %0d", step, issued);
+    $display("FIGURE %s_beats_on_mesh %0d", step, mesh.wdat_owed);
+    if (mesh.wdat_owed != MESH_OUT_CRED || issued >= core.txn_count)
+      fail("bench", $sformatf("%s: %0d beats and %0d of %0d writes on mesh %0d, the queue is not held", step,
+                              mesh.wdat_owed, issued, core.txn_count, p));
+    if (core.req_credits != 0)
+      fail("bench", $sformatf("%s: core %0d holds %0d request credits with its queue held", step, core.core,
+                              core.req_credits));
+    if (entries_held(p) > TRACKER_DEPTH - 2)
+      fail("bench", $sformatf("%s: %0d tracker entries reserved, the tracker and not the queue stopped core %0d",
+                              step, entries_held(p), core.core));
+  endtask
+
+  // One core held at its threshold, the other reading at full rate. The
+  // last free entry is kept for the held core while it has the turn, and
+  // goes to it once its queue moves again.
+  task automatic threshold_turn(int p, int stalled, string step);
+    cds_core_agent cores [2];
+    cds_core_agent held;
+    cds_core_agent other;
+    int expected;
+    longint mark;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    held = cores[stalled];
+    other = cores[1 - stalled];
+
+    stall_queue(p, stalled, step);
+    other.set_random(100);
+    other.write_percent = 0;
+    other.max_len = 0;
+    other.credit_percent = 100;
+    wait_core_quiet(other, step);
+    if (other.req_credits != 0 || held.req_credits != 0)
+      fail("bench", $sformatf("%s: request credits held with the tracker full, core %0d %0d, core %0d %0d", step,
+                              held.core, held.req_credits, other.core, other.req_credits));
+
+    // With the turn at the reading core it takes the last entry, and the
+    // turn passes to the held core. One answer then frees an entry.
+    expected = turn_expected == stalled ? TRACKER_DEPTH - 1 : TRACKER_DEPTH;
+    if (entries_held(p) != expected)
+      fail("tracker_turn", $sformatf("%s: %0d tracker entries reserved after core %0d filled it, %0d expected (turn %s)",
+                                     step, entries_held(p), other.core, expected, core_name(turn_expected)));
+    if (turn_expected != stalled) begin
+      turn_expected = stalled;
+      answer_one(p, step, mark);
+    end
+
+    // The free entry stays unused while the held core cannot take it
+    mark = cycle;
+    tick(KEEP_CYCLES);
+    if (pulses_since(mark, 0) + pulses_since(mark, 1) != 0)
+      fail("tracker_turn", $sformatf("%s: %0d request credits to core %0d and %0d to core %0d while the free entry is kept for core %0d",
+                                     step, pulses_since(mark, stalled), held.core, pulses_since(mark, 1 - stalled),
+                                     other.core, held.core));
+    if (entries_held(p) != TRACKER_DEPTH - 1)
+      fail("tracker_turn", $sformatf("%s: %0d tracker entries reserved while one is kept for core %0d", step,
+                                     entries_held(p), held.core));
+
+    // Write-data credits back: the queue issues and the held core takes
+    // the entry as soon as its threshold allows
+    mark = cycle;
+    env.meshes[p].hold_wdat_credits = 0;
+    while (pulses_since(mark, 0) + pulses_since(mark, 1) == 0 && cycle - mark < READY_WAIT)
+      tick(1);
+    $display("FIGURE %s_cycles_to_credit %0d", step, cycle - mark);
+    tick(TURN_SETTLE);
+    if (pulses_since(mark, stalled) != 1 || pulses_since(mark, 1 - stalled) != 0)
+      fail("tracker_turn", $sformatf("%s: %0d request credits to core %0d and %0d to core %0d once its queue moved, 1 and 0 expected",
+                                     step, pulses_since(mark, stalled), held.core, pulses_since(mark, 1 - stalled),
+                                     other.core));
+    if (entries_held(p) != TRACKER_DEPTH)
+      fail("tracker_turn", $sformatf("%s: %0d tracker entries reserved after the kept entry was taken", step,
+                                     entries_held(p)));
+
+    // The turn has passed to the reading core
+    turn_expected = 1 - stalled;
+    release_one(p, {step, ", next entry"});
+    release_all(p);
+  endtask
+
+  // ============================================================
+  // Runs
+  // ============================================================
+
+  // Both cores at full rate: one entry at a time, then free running
+  task automatic test_tracker_turn_order();
+    int window;
+    window = 2000;
+    void'($value$plusargs("share_window=%d", window));
+    power_on();
+    start_watch(1);
+
+    fill_held(1, 2'b11, "both cores, tracker held full");
+    turn_expected = -1;
+    for (int i = 0; i < 24; i++)
+      release_one(1, $sformatf("both cores, entry %0d", i + 1));
+    release_all(1);
+
+    share_phase(1, "mesh_model", 0, window, "tracker_turn_order");
+    share_phase(1, "back_to_back", 1, window, "tracker_turn_order");
+  endtask
+
+  // One core at full rate, the other idle or sending a single read
+  task automatic test_tracker_turn_alone();
+    int window;
+    window = 1500;
+    void'($value$plusargs("share_window=%d", window));
+    power_on();
+    start_watch(2);
+
+    for (int active = 0; active < 2; active++) begin
+      fill_held(2, active == 0 ? 2'b01 : 2'b10, $sformatf("core %0d alone", active));
+      for (int rounds = 1; rounds <= 3; rounds++) begin
+        for (int i = 0; i < rounds; i++)
+          release_one(2, $sformatf("core %0d alone, round %0d, entry %0d", active, rounds, i + 1));
+        contest(2, 1 - active, $sformatf("core %0d alone, round %0d, read from core %0d", active, rounds,
+                                         1 - active));
+      end
+      release_all(2);
+    end
+
+    for (int active = 0; active < 2; active++) begin
+      alone_phase(2, active, $sformatf("core%0d_alone_mesh_model", active), 0, window);
+      alone_phase(2, active, $sformatf("core%0d_alone_back_to_back", active), 1, window);
+    end
+  endtask
+
+  // Turn at core 1 across a switch to lockstep and back
+  task automatic test_tracker_turn_switch();
+    power_on();
+    start_watch(0);
+
+    turn_to_core1(0, "before the switch to lockstep");
+    switch_with_turn(0, 1, 2, "switch to lockstep");
+
+    // Lockstep: the lead takes every freed entry, as in the base revision
+    fill_held(0, 2'b01, "lockstep, tracker held full");
+    for (int i = 0; i < 8; i++)
+      release_one(0, $sformatf("lockstep, entry %0d", i + 1));
+    release_all(0);
+    env.pairs[0].set_random(60);
+    tick(1500);
+    quiesce();
+    check_latched(0, 0, 0);
+
+    switch_pairs(4'b0001, 0, 1);
+    turn_expected = 0;
+    fill_held(0, 2'b01, "split again, core 0 alone");
+    contest(0, 1, "split again, read from core 1");
+    contest(0, 1, "split again, second read from core 1");
+    release_all(0);
+    share_phase(0, "after_switch", 0, 1500, "tracker_turn_switch");
+  endtask
+
+  // frst_n with the turn at core 1, and in the middle of contention
+  task automatic test_tracker_turn_reset();
+    power_on();
+    start_watch(3);
+
+    turn_to_core1(3, "before frst_n");
+    frst_pulse(4);
+    for (int p = 0; p < PAIRS; p++)
+      env.pairs[p].set_mode(0, 1);
+    wait_active();
+    turn_expected = 0;
+    fill_held(3, 2'b01, "after frst_n, core 0 alone");
+    contest(3, 1, "after frst_n, read from core 1");
+    release_all(3);
+
+    for (int offset = 0; offset < 3; offset++) begin
+      env.pairs[3].lead.set_random(100);
+      env.pairs[3].other.set_random(100);
+      env.pairs[3].lead.write_percent = 0;
+      env.pairs[3].other.write_percent = 0;
+      env.meshes[3].jitter = SHARE_JITTER;
+      tick(400 + 7 * offset);
+      frst_pulse(4 + offset);
+      for (int p = 0; p < PAIRS; p++)
+        env.pairs[p].set_mode(0, 1);
+      wait_active();
+      turn_expected = 0;
+      share_phase(3, $sformatf("after_frst_%0d", offset), offset % 2, 1000, "tracker_turn_reset");
+    end
+  endtask
+
+  // Queue threshold of the core that holds the turn, core 0 and core 1
+  task automatic test_tracker_turn_threshold();
+    power_on();
+    start_watch(1);
+    threshold_turn(1, 0, "pair1_core0_held");
+
+    // A fresh pair, whose turn is still core 0's from reset
+    watch_pair = 2;
+    turn_expected = 0;
+    threshold_turn(2, 1, "pair2_core1_held");
+  endtask
+
+  // A PAIR_MODE write that changes only the lag keeps the turn
+  task automatic test_tracker_turn_lag();
+    bit [31:0] status;
+    power_on();
+    start_watch(0);
+
+    turn_to_core1(0, "before the lag change");
+    if (turn_expected != 1)
+      fail("bench", "turn of pair 0 not known to be core 1's before the lag change");
+    switch_with_turn(0, 0, 2, "lag 2 in split mode");
+    turn_expected = 1;
+    reg_read(REG_PAIR_STATUS, status);
+    if (status[ST_LOCKSTEP] || status[2:1] != 2'd1)
+      fail("switch", $sformatf("pair 0 status %0h after the write of split mode with lag 2", status[7:0]));
+    fill_held(0, 2'b01, "lag 2, core 0 alone");
+    contest(0, 1, "lag 2, read from core 1");
+    contest(0, 1, "lag 2, second read from core 1");
+    release_all(0);
+
+    // Turn back at core 0, lag 1 again
+    switch_with_turn(0, 0, 1, "lag 1 in split mode");
+    turn_expected = 0;
+    fill_held(0, 2'b10, "lag 1, core 1 alone");
+    contest(0, 0, "lag 1, read from core 0");
+    release_all(0);
+  endtask
diff --git a/tb/zingel_cds_tb.sv b/tb/zingel_cds_tb.sv
index cdb16e0..39c7753 100644
--- a/tb/zingel_cds_tb.sv
+++ b/tb/zingel_cds_tb.sv
@@ -300,6 +300,8 @@ module zingel_cds_tb;
   // Run selection
   // ============================================================
 
+  `include "zingel_cds_eco_c_tests.svh"
+
   initial begin
     fclk_period = 0.941;
     sclk_period = 4.0;
@@ -323,6 +325,12 @@ module zingel_cds_tb;
       "isolation": test_isolation();
       "tracker_share": test_tracker_share();
       "tracker_share_rate": test_tracker_share_rate();
+      "tracker_turn_order":  test_tracker_turn_order();
+      "tracker_turn_alone":  test_tracker_turn_alone();
+      "tracker_turn_switch": test_tracker_turn_switch();
+      "tracker_turn_reset":  test_tracker_turn_reset();
+      "tracker_turn_threshold": test_tracker_turn_threshold();
+      "tracker_turn_lag":    test_tracker_turn_lag();
       "workload":  test_workload();
       "latency":   test_latency();
       "reset":     test_reset();
