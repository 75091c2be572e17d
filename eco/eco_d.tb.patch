diff --git a/tb/cds_types.svh b/tb/cds_types.svh
index e0db776..7834561 100644
--- a/tb/cds_types.svh
+++ b/tb/cds_types.svh
@@ -122,6 +122,31 @@ function automatic void trace(string what);
     $display("TRACE cycle %0d %s", cycle, what);
 endfunction
 
+// --------------------------------------------------------------
+// Slice state that ECO D's runs leave to their probe
+// --------------------------------------------------------------
+
+// The probe reads registers inside the slices, so it is compiled only with
+// the project's own runs and never with the sign-off bench. The runs switch
+// it on, state here what it must find and step a count when a check is
+// due. The counts are not events: with no probe waiting on them, Verilator
+// 5.046 made each event a local of the part of the run that triggers it,
+// freed that part before the event was cleared, and the run crashed.
+localparam int EVENT_RESTART = 0;
+localparam int EVENT_SWITCH  = 1;
+localparam int EVENT_RESET   = 2;
+
+bit          probe_registers_on;
+int          probe_clears_least [3];
+int          probe_clears_due;
+
+int          probe_skid_pair = -1;
+longint      probe_skid_from;
+longint      probe_skid_freed;
+int          probe_skid_least;
+string       probe_skid_step;
+int          probe_skid_due;
+
 // --------------------------------------------------------------
 // Random source
 // --------------------------------------------------------------
diff --git a/tb/zingel_cds_eco_c_tests.svh b/tb/zingel_cds_eco_c_tests.svh
index a8ea3f6..091fe94 100644
--- a/tb/zingel_cds_eco_c_tests.svh
+++ b/tb/zingel_cds_eco_c_tests.svh
@@ -413,7 +413,6 @@
   // ============================================================
 
   localparam int KEEP_CYCLES = 300;
-  localparam int READY_WAIT  = 400;
 
   // Tracker entries that the pair's requests and held credits reserve
   function automatic int entries_held(int p);
@@ -421,16 +420,6 @@
            + env.pairs[p].other.txn_count + env.pairs[p].other.req_credits;
   endfunction
 
-  function automatic int pulses_since(longint mark, int a);
-    int count;
-    count = 0;
-    foreach (pulses_at[t]) begin
-      if (t > mark && pulses_at[t][a])
-        count++;
-    end
-    return count;
-  endfunction
-
   // Until the core has presented no request or write data for 40 cycles
   task automatic wait_core_quiet(cds_core_agent core, string step);
     int quiet;
@@ -489,73 +478,6 @@
                               step, entries_held(p), core.core));
   endtask
 
-  // One core held at its threshold, the other reading at full rate. The
-  // last free entry is kept for the held core while it has the turn, and
-  // goes to it once its queue moves again.
-  task automatic threshold_turn(int p, int stalled, string step);
-    cds_core_agent cores [2];
-    cds_core_agent held;
-    cds_core_agent other;
-    int expected;
-    longint mark;
-    cores = '{env.pairs[p].lead, env.pairs[p].other};
-    held = cores[stalled];
-    other = cores[1 - stalled];
-
-    stall_queue(p, stalled, step);
-    other.set_random(100);
-    other.write_percent = 0;
-    other.max_len = 0;
-    other.credit_percent = 100;
-    wait_core_quiet(other, step);
-    if (other.req_credits != 0 || held.req_credits != 0)
-      fail("bench", $sformatf("%s: request credits held with the tracker full, core %0d %0d, core %0d %0d", step,
-                              held.core, held.req_credits, other.core, other.req_credits));
-
-    // With the turn at the reading core it takes the last entry, and the
-    // turn passes to the held core. One answer then frees an entry.
-    expected = turn_expected == stalled ? TRACKER_DEPTH - 1 : TRACKER_DEPTH;
-    if (entries_held(p) != expected)
-      fail("tracker_turn", $sformatf("%s: %0d tracker entries reserved after core %0d filled it, %0d expected (turn %s)",
-                                     step, entries_held(p), other.core, expected, core_name(turn_expected)));
-    if (turn_expected != stalled) begin
-      turn_expected = stalled;
-      answer_one(p, step, mark);
-    end
-
-    // The free entry stays unused while the held core cannot take it
-    mark = cycle;
-    tick(KEEP_CYCLES);
-    if (pulses_since(mark, 0) + pulses_since(mark, 1) != 0)
-      fail("tracker_turn", $sformatf("%s: %0d request credits to core %0d and %0d to core %0d while the free entry is kept for core %0d",
-                                     step, pulses_since(mark, stalled), held.core, pulses_since(mark, 1 - stalled),
-                                     other.core, held.core));
-    if (entries_held(p) != TRACKER_DEPTH - 1)
-      fail("tracker_turn", $sformatf("%s: %0d tracker entries reserved while one is kept for core %0d", step,
-                                     entries_held(p), held.core));
-
-    // Write-data credits back: the queue issues and the held core takes
-    // the entry as soon as its threshold allows
-    mark = cycle;
-    env.meshes[p].hold_wdat_credits = 0;
-    while (pulses_since(mark, 0) + pulses_since(mark, 1) == 0 && cycle - mark < READY_WAIT)
-      tick(1);
-    $display("FIGURE %s_cycles_to_credit %0d", step, cycle - mark);
-    tick(TURN_SETTLE);
-    if (pulses_since(mark, stalled) != 1 || pulses_since(mark, 1 - stalled) != 0)
-      fail("tracker_turn", $sformatf("%s: %0d request credits to core %0d and %0d to core %0d once its queue moved, 1 and 0 expected",
-                                     step, pulses_since(mark, stalled), held.core, pulses_since(mark, 1 - stalled),
-                                     other.core));
-    if (entries_held(p) != TRACKER_DEPTH)
-      fail("tracker_turn", $sformatf("%s: %0d tracker entries reserved after the kept entry was taken", step,
-                                     entries_held(p)));
-
-    // The turn has passed to the reading core
-    turn_expected = 1 - stalled;
-    release_one(p, {step, ", next entry"});
-    release_all(p);
-  endtask
-
   // ============================================================
   // Runs
   // ============================================================
@@ -663,14 +585,18 @@
 
   // Queue threshold of the core that holds the turn, core 0 and core 1
   task automatic test_tracker_turn_threshold();
+    start_register_watch();
     power_on();
-    start_watch(1);
+    start_hold_watch(1);
+    measure_request_loop(1, 1, "pair1_core1_loop");
     threshold_turn(1, 0, "pair1_core0_held");
 
     // A fresh pair, whose turn is still core 0's from reset
     watch_pair = 2;
     turn_expected = 0;
+    measure_request_loop(2, 0, "pair2_core0_loop");
     threshold_turn(2, 1, "pair2_core1_held");
+    expect_clear_events(0, 0, PAIRS);
   endtask
 
   // A PAIR_MODE write that changes only the lag keeps the turn
diff --git a/tb/zingel_cds_eco_d_probe.sv b/tb/zingel_cds_eco_d_probe.sv
new file mode 100644
index 0000000..2c23f20
--- /dev/null
+++ b/tb/zingel_cds_eco_d_probe.sv
@@ -0,0 +1,185 @@
+// ==============================================================
+// zingel_cds_eco_d_probe.sv   Slice registers of ECO D's runs
+// ==============================================================
+
+`timescale 1ns/1ps
+
+// Bound into the testbench by the project's own runs of revision f1125_d.
+// The sign-off bench must not reach inside the design, so it leaves this
+// file out, and its runs check ECO D at the ports only.
+module zingel_cds_eco_d_probe;
+  import cds_tb_pkg::*;
+
+  // ============================================================
+  // Count registers at the events that clear them
+  // ============================================================
+
+  // frst_n, a taken RESTART and a switch between split mode and lockstep
+  // clear the count. The drain before a switch and the fence before
+  // RESTART have already zeroed it, and after frst_n the tracker is
+  // empty, so none of these clears shows at the ports. At RESTART and at
+  // a switch the registers, and the held cycle that would load
+  // turn_held_q, must be 0 in the cycle of the clear. frst_n can come
+  // with the count part-way, so there they must be 0 in the first cycle
+  // out of reset.
+  int clear_events [3];
+  int counts_at_frst;
+
+  typedef struct {
+    logic       held;
+    logic       held_q;
+    logic [4:0] count;
+    logic       due;
+    logic       reset_n;
+    logic       restart;
+    logic       mode_change;
+  } hold_state_t;
+
+`define HOLD_STATE(S) '{S.turn_held, S.turn_held_q, S.turn_wait, S.turn_hold_due, S.frst_sync_n, S.restart, S.mode_change}
+
+  function automatic hold_state_t hold_state(int p);
+    case (p)
+      0:       return `HOLD_STATE(zingel_cds_tb.dut.u_slice0);
+      1:       return `HOLD_STATE(zingel_cds_tb.dut.u_slice1);
+      2:       return `HOLD_STATE(zingel_cds_tb.dut.u_slice2);
+      default: return `HOLD_STATE(zingel_cds_tb.dut.u_slice3);
+    endcase
+  endfunction
+
+  function automatic string hold_text(hold_state_t state);
+    return $sformatf("turn_held_q %b, turn_wait %b, turn_hold_due %b, held cycle %b", state.held_q, state.count,
+                     state.due, state.held);
+  endfunction
+
+  // From the run's call ahead of power_on, so that the first reset is seen.
+  // A run that starts with the clocks running and no reset, as the reset
+  // run does, would otherwise show its first X-to-1 of frst_sync_n as a
+  // reset with the registers still X.
+  initial begin
+    hold_state_t now [PAIRS];
+    hold_state_t last [PAIRS];
+    bit seen [PAIRS];
+    int kind;
+    wait (probe_registers_on);
+    forever begin
+      @(zingel_cds_tb.stepped);
+      foreach (now[p]) begin
+        now[p] = hold_state(p);
+
+        // RESTART or a switch: nothing left for the clear to do
+        if (now[p].reset_n === 1'b1 && (now[p].restart === 1'b1 || now[p].mode_change === 1'b1)) begin
+          kind = now[p].restart === 1'b1 ? EVENT_RESTART : EVENT_SWITCH;
+          clear_events[kind]++;
+          if ({now[p].held, now[p].held_q, now[p].count, now[p].due} !== 8'h00)
+            fail("tracker_hold", $sformatf("slice %0d: %s in cycle %0d with %s", p,
+                                           kind == EVENT_RESTART ? "RESTART" : "switch of mode", cycle,
+                                           hold_text(now[p])));
+        end
+
+        // frst_n: the state before the reset edge, and the first cycle out
+        if (seen[p] && last[p].reset_n === 1'b1 && now[p].reset_n !== 1'b1
+            && {last[p].held_q, last[p].count, last[p].due} !== 7'h00)
+          counts_at_frst++;
+        if (seen[p] && last[p].reset_n !== 1'b1 && now[p].reset_n === 1'b1) begin
+          clear_events[EVENT_RESET]++;
+          if ({now[p].held_q, now[p].count, now[p].due} !== 7'h00)
+            fail("tracker_hold", $sformatf("slice %0d: %s in cycle %0d, the first out of frst_n", p,
+                                           hold_text(now[p]), cycle));
+        end
+        last[p] = now[p];
+        seen[p] = 1;
+      end
+    end
+  end
+
+  // Each kind of event that the run states it makes must have been checked
+  initial begin
+    forever begin
+      @(probe_clears_due);
+      $display("FIGURE clear_events_restart %0d", clear_events[EVENT_RESTART]);
+      $display("FIGURE clear_events_switch %0d", clear_events[EVENT_SWITCH]);
+      $display("FIGURE clear_events_frst %0d", clear_events[EVENT_RESET]);
+      $display("FIGURE counts_part_way_at_frst %0d", counts_at_frst);
+      if (clear_events[EVENT_RESTART] < probe_clears_least[EVENT_RESTART]
+          || clear_events[EVENT_SWITCH] < probe_clears_least[EVENT_SWITCH]
+          || clear_events[EVENT_RESET] < probe_clears_least[EVENT_RESET])
+        fail("bench", $sformatf("count registers read at %0d RESTARTs, %0d switches and %0d resets of a slice, at least %0d, %0d and %0d expected",
+                                clear_events[EVENT_RESTART], clear_events[EVENT_SWITCH], clear_events[EVENT_RESET],
+                                probe_clears_least[EVENT_RESTART], probe_clears_least[EVENT_SWITCH],
+                                probe_clears_least[EVENT_RESET]));
+    end
+  end
+
+  // ============================================================
+  // Turn's core held back by the skid
+  // ============================================================
+
+  // Longest run of cycles with one free entry, the turn at core 0, core 0
+  // claiming with a flit in the skid and core 1 ready
+`define SKID_HOLD(S) (S.ott_available == 7'd1 && S.req_turn1 === 1'b0 && S.req_claim0 === 1'b1 \
+                      && S.skid_empty === 1'b0 && S.want1[0] === 1'b1 && S.u_grant1.req_room === 1'b1 \
+                      && S.drain_ok === 1'b1)
+
+  int      skid_hold_longest;
+  longint  skid_filled;
+
+  function automatic bit skid_hold_now(int p);
+    case (p)
+      0:       return `SKID_HOLD(zingel_cds_tb.dut.u_slice0);
+      1:       return `SKID_HOLD(zingel_cds_tb.dut.u_slice1);
+      2:       return `SKID_HOLD(zingel_cds_tb.dut.u_slice2);
+      default: return `SKID_HOLD(zingel_cds_tb.dut.u_slice3);
+    endcase
+  endfunction
+
+  function automatic bit skid_empty_now(int p);
+    case (p)
+      0:       return zingel_cds_tb.dut.u_slice0.skid_empty === 1'b1;
+      1:       return zingel_cds_tb.dut.u_slice1.skid_empty === 1'b1;
+      2:       return zingel_cds_tb.dut.u_slice2.skid_empty === 1'b1;
+      default: return zingel_cds_tb.dut.u_slice3.skid_empty === 1'b1;
+    endcase
+  endfunction
+
+  // From the cycle after the one that the run names, in the pair it names
+  initial begin
+    int run;
+    longint from;
+    from = -1;
+    forever begin
+      @(zingel_cds_tb.stepped);
+      if (probe_skid_pair >= 0 && cycle > probe_skid_from) begin
+        if (from != probe_skid_from) begin
+          from = probe_skid_from;
+          run = 0;
+          skid_hold_longest = 0;
+          skid_filled = -1;
+        end
+        if (skid_filled < 0 && !skid_empty_now(probe_skid_pair))
+          skid_filled = cycle;
+        run = skid_hold_now(probe_skid_pair) ? run + 1 : 0;
+        if (run > skid_hold_longest)
+          skid_hold_longest = run;
+      end
+    end
+  end
+
+  // The skid must fill as the entry is freed and hold core 0 long enough
+  initial begin
+    forever begin
+      @(probe_skid_due);
+      $display("FIGURE %s_hold_cycles %0d", probe_skid_step, skid_hold_longest);
+      if (skid_filled != probe_skid_freed)
+        fail("bench", $sformatf("%s: skid filled in cycle %0d, the entry freed in cycle %0d", probe_skid_step,
+                                skid_filled, probe_skid_freed));
+      if (skid_hold_longest < probe_skid_least)
+        fail("bench", $sformatf("%s: the skid held core 0 for %0d cycles with core 1 ready, at least %0d needed",
+                                probe_skid_step, skid_hold_longest, probe_skid_least));
+    end
+  end
+
+`undef HOLD_STATE
+`undef SKID_HOLD
+endmodule
+
+bind zingel_cds_tb zingel_cds_eco_d_probe u_eco_d_probe ();
diff --git a/tb/zingel_cds_eco_d_tests.svh b/tb/zingel_cds_eco_d_tests.svh
new file mode 100644
index 0000000..4a5de10
--- /dev/null
+++ b/tb/zingel_cds_eco_d_tests.svh
@@ -0,0 +1,739 @@
+// ==============================================================
+// zingel_cds_eco_d_tests.svh   Bounded turn hold runs of ECO D
+// ==============================================================
+
+  localparam int TURN_HOLD = 24;
+
+  // Held cycles count from the decision of the cycle in which the freed
+  // entry's last response reaches the core. Each held cycle is registered
+  // before it is counted, so the hand-over decision comes HOLD_DELAY
+  // cycles after the first held one, the second cycle after the
+  // TURN_HOLD-th. The credit flop puts each decision on the core port
+  // TURN_LATENCY cycles later, which release_one checks on every
+  // uncontended entry, so a handed-over credit is on the port HAND_OVER
+  // cycles after the freed entry.
+  localparam int HOLD_DELAY = TURN_HOLD + 1;
+  localparam int HAND_OVER  = HOLD_DELAY + TURN_LATENCY;
+
+  // A request on the core port in cycle c has its credit back on the same
+  // port in cycle c + REQUEST_LOOP while the tracker has entries to spare,
+  // so the core is first ready in the decision one cycle before. The value
+  // is measured by measure_request_loop at the start of each run.
+  localparam int REQUEST_LOOP = 3;
+
+  // ============================================================
+  // Flits and the other credits of the watched pair
+  // ============================================================
+
+  bit [1:0] requests_at [longint];
+  bit [1:0] flits_at [longint];
+  bit [1:0] side_credits_at [longint];
+
+  task automatic watch_ports();
+    int lead;
+    bit [1:0] requests;
+    bit [1:0] flits;
+    bit [1:0] side;
+    forever begin
+      @(stepped);
+      if (watch_pair >= 0) begin
+        lead = 2 * watch_pair;
+        requests = {env.ci[lead + 1].req_valid, env.ci[lead].req_valid};
+        flits = {env.ci[lead + 1].req_valid || env.ci[lead + 1].wdat_valid || env.ci[lead + 1].srsp_valid,
+                 env.ci[lead].req_valid || env.ci[lead].wdat_valid || env.ci[lead].srsp_valid};
+        side = {env.co[lead + 1].wdat_credit === 1'b1 || env.co[lead + 1].srsp_credit === 1'b1,
+                env.co[lead].wdat_credit === 1'b1 || env.co[lead].srsp_credit === 1'b1};
+        if (requests != 2'b00)
+          requests_at[cycle] = requests;
+        if (flits != 2'b00)
+          flits_at[cycle] = flits;
+        if (side != 2'b00)
+          side_credits_at[cycle] = side;
+      end
+    end
+  endtask
+
+  task automatic start_hold_watch(int p);
+    start_watch(p);
+    fork
+      watch_ports();
+    join_none
+  endtask
+
+  // next() of the watch records from any cycle. Verilator 5.046 finds
+  // nothing from a cycle that holds no record, so the records are read
+  // in order instead.
+  function automatic bit next_mark(ref bit [1:0] marks [longint], inout longint t);
+    foreach (marks[k]) begin
+      if (k > t) begin
+        t = k;
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic bit next_release(inout longint t);
+    foreach (releases_at[k]) begin
+      if (k > t) begin
+        t = k;
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // First cycle after mark with a bit of core a set, or -1
+  function automatic longint first_after(ref bit [1:0] marks [longint], input longint mark, input int a);
+    longint t;
+    t = mark;
+    while (next_mark(marks, t)) begin
+      if (marks[t][a])
+        return t;
+    end
+    return -1;
+  endfunction
+
+  function automatic string pulses_between(longint from, longint to);
+    string text;
+    longint t;
+    text = "";
+    t = from;
+    while (next_mark(pulses_at, t) && t <= to)
+      text = {text, $sformatf(" %0d:%b", t, pulses_at[t])};
+    return text == "" ? " none" : text;
+  endfunction
+
+  // Exactly one request credit pulse in (from, to]: to core a in cycle at
+  task automatic expect_one_pulse(string step, longint from, longint to, longint at, int a);
+    int count;
+    longint t;
+    count = 0;
+    t = from;
+    while (next_mark(pulses_at, t) && t <= to)
+      count++;
+    if (count != 1 || pulses_in(at) != 2'(1 << a))
+      fail("tracker_hold", $sformatf("%s: request credits (cycle:core 1,core 0)%s between cycles %0d and %0d, one to core %0d in cycle %0d expected",
+                                     step, pulses_between(from, to), from + 1, to, env.pairs[watch_pair].lead.core + a,
+                                     at));
+  endtask
+
+  task automatic expect_no_pulse(string step, longint from, longint to);
+    longint t;
+    t = from;
+    if (next_mark(pulses_at, t) && t <= to)
+      fail("tracker_hold", $sformatf("%s: request credits (cycle:core 1,core 0)%s between cycles %0d and %0d, none expected",
+                                     step, pulses_between(from, to), from + 1, to));
+  endtask
+
+  // ============================================================
+  // One entry freed, and the held stretch that follows
+  // ============================================================
+
+  // Cycles from the mesh's answer to the core's last response
+  int answer_latency;
+
+  // The mesh answers one read, and the cycle in which the core sees the
+  // entry freed is returned
+  task automatic free_one(int p, string step, output longint freed);
+    longint mark;
+    longint t;
+    answer_one(p, step, mark);
+    freed = -1;
+    while (freed < 0 && cycle - mark < 40) begin
+      tick(1);
+      t = mark;
+      if (next_release(t))
+        freed = t;
+    end
+    if (freed < 0)
+      fail("bench", $sformatf("%s: no transaction of pair %0d completed at the core ports", step, p));
+    else
+      answer_latency = int'(freed - mark);
+  endtask
+
+  // One core held at its threshold, the other reading at full rate until
+  // the tracker is full. The reader ends with the last entry, by its own
+  // turn or by a hand-over, and the turn is then the held core's.
+  task automatic hold_setup(int p, int stalled, string step);
+    cds_core_agent cores [2];
+    cds_core_agent other;
+    longint mark;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    other = cores[1 - stalled];
+    stall_queue(p, stalled, step);
+    other.set_random(100);
+    other.write_percent = 0;
+    other.max_len = 0;
+    other.credit_percent = 100;
+    wait_core_quiet(other, step);
+    if (other.req_credits != 0 || cores[stalled].req_credits != 0)
+      fail("bench", $sformatf("%s: request credits held with the tracker full, core %0d %0d, core %0d %0d", step,
+                              cores[stalled].core, cores[stalled].req_credits, other.core, other.req_credits));
+    mark = cycle;
+    while (entries_held(p) != TRACKER_DEPTH && cycle - mark < KEEP_CYCLES)
+      tick(1);
+    if (entries_held(p) != TRACKER_DEPTH)
+      fail("tracker_hold", $sformatf("%s: %0d tracker entries reserved %0d cycles after core %0d filled it, %0d expected (turn %s)",
+                                     step, entries_held(p), cycle - mark, other.core, TRACKER_DEPTH,
+                                     core_name(turn_expected)));
+    turn_expected = stalled;
+  endtask
+
+  // An entry freed while the held core has the turn goes to the reader
+  // in the hand-over cycle, and the turn stays
+  task automatic hand_over(int p, int stalled, string step, output longint freed);
+    longint first;
+    free_one(p, step, freed);
+    while (cycle < freed + HAND_OVER + TURN_SETTLE
+           || (first_after(pulses_at, freed, 1 - stalled) < 0 && cycle - freed < KEEP_CYCLES))
+      tick(1);
+    first = first_after(pulses_at, freed, 1 - stalled);
+    $display("FIGURE %s_reader_wait %0d", step, first < 0 ? -1 : first - freed);
+    expect_one_pulse(step, freed, cycle, freed + HAND_OVER, 1 - stalled);
+    if (entries_held(p) != TRACKER_DEPTH)
+      fail("tracker_hold", $sformatf("%s: %0d tracker entries reserved after the hand-over", step, entries_held(p)));
+  endtask
+
+  // A request from an idle core with entries to spare, so that the loop
+  // that REQUEST_LOOP names is seen on this revision
+  task automatic measure_request_loop(int p, int a, string step);
+    cds_core_agent core;
+    longint sent;
+    longint back;
+    core = a == 0 ? env.pairs[p].lead : env.pairs[p].other;
+    core.issue(4'd0, 2'd0, core.addr_base + 48'h3000);
+    tick(TURN_SETTLE);
+    sent = first_after(requests_at, cycle - TURN_SETTLE - 1, a);
+    back = sent < 0 ? -1 : first_after(pulses_at, sent, a);
+    if (sent < 0 || back - sent != REQUEST_LOOP)
+      fail("bench", $sformatf("%s: request of core %0d in cycle %0d, its credit in cycle %0d, %0d cycles expected", step,
+                              core.core, sent, back, REQUEST_LOOP));
+    quiesce();
+  endtask
+
+  // ============================================================
+  // Threshold hold, each phase of one pair
+  // ============================================================
+
+  // Two entries freed apart: each goes to the reader in its hand-over
+  // cycle. A turn that moved with the first would give the second at once.
+  task automatic hand_overs_in_turn(int p, int stalled, string step);
+    longint freed;
+    for (int i = 1; i <= 2; i++)
+      hand_over(p, stalled, $sformatf("%s_hand_over_%0d", step, i), freed);
+  endtask
+
+  // A second entry counted free at the edge that takes the handed-over
+  // one, so one entry is still free. The hand-over cycle is not a held
+  // cycle, so the count starts again in the cycle after it, and the second
+  // entry goes over HAND_OVER cycles after it is freed.
+  task automatic entry_at_hand_over(int p, int stalled, string step);
+    longint first;
+    longint second;
+    longint mark;
+    free_one(p, step, first);
+    tick(int'(first + HAND_OVER - answer_latency - cycle));
+    answer_one(p, step, mark);
+    tick(int'(first + 2 * HAND_OVER + TURN_SETTLE - cycle));
+    second = first;
+    void'(next_release(second));
+    $display("FIGURE %s_entries_apart %0d", step, second - first);
+    if (second - first != HAND_OVER)
+      fail("bench", $sformatf("%s: entries freed %0d cycles apart, %0d expected", step, second - first, HAND_OVER));
+    expect_one_pulse({step, ", first entry"}, first, second, first + HAND_OVER, 1 - stalled);
+    expect_one_pulse({step, ", second entry"}, second, cycle, second + HAND_OVER, 1 - stalled);
+  endtask
+
+  // A second entry freed part-way: the reader takes it at once, since two
+  // entries are free, and the count starts again from the next cycle
+  localparam int HOLD_PART = 10;
+
+  task automatic interrupted_hold(int p, int stalled, string step);
+    longint first;
+    longint second;
+    free_one(p, step, first);
+    tick(int'(first + HOLD_PART - answer_latency - cycle));
+    free_one(p, step, second);
+    tick(int'(second + TURN_LATENCY + HAND_OVER + TURN_SETTLE - cycle));
+    $display("FIGURE %s_entries_apart %0d", step, second - first);
+    if (second - first != HOLD_PART)
+      fail("bench", $sformatf("%s: entries freed %0d cycles apart", step, second - first));
+    expect_one_pulse({step, ", second entry"}, first, second + TURN_LATENCY, second + TURN_LATENCY, 1 - stalled);
+    expect_one_pulse({step, ", count started again"}, second + TURN_LATENCY, cycle,
+                     second + TURN_LATENCY + HAND_OVER, 1 - stalled);
+  endtask
+
+  // The reader idle until it holds all its credits, so that it no longer
+  // claims. The entry freed then is kept, and counts no held cycle, until
+  // the reader sends one read, which it gets HOLD_DELAY cycles after the
+  // credit that the read would have had with entries to spare. IDLE_WAIT
+  // is no multiple of TURN_HOLD + 2, the spacing of the hand-overs of a
+  // count that never stops, so a count that ran while the reader was idle
+  // would hand the entry over in another cycle.
+  localparam int IDLE_WAIT = 37;
+
+  task automatic idle_reader_hold(int p, int stalled, string step);
+    cds_core_agent cores [2];
+    cds_core_agent other;
+    longint freed;
+    longint sent;
+    int round;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    other = cores[1 - stalled];
+    other.set_idle();
+    other.credit_percent = 100;
+    round = 0;
+    while (other.req_credits < CORE_CREDITS && round < CORE_CREDITS) begin
+      round++;
+      hand_over(p, stalled, $sformatf("%s_idle_%0d", step, round), freed);
+    end
+    if (other.req_credits != CORE_CREDITS)
+      fail("tracker_hold", $sformatf("%s: core %0d holds %0d request credits after %0d hand-overs", step, other.core,
+                                     other.req_credits, round));
+
+    free_one(p, step, freed);
+    tick(IDLE_WAIT);
+    expect_no_pulse({step, ", reader idle"}, freed, cycle);
+    other.issue(4'd0, 2'd0, other.addr_base + 48'h4000);
+    tick(REQUEST_LOOP + HOLD_DELAY + TURN_SETTLE);
+    sent = first_after(requests_at, freed + IDLE_WAIT, 1 - stalled);
+    if (sent < 0) begin
+      fail("bench", $sformatf("%s: core %0d sent no read", step, other.core));
+      return;
+    end
+    $display("FIGURE %s_idle_reader_wait %0d", step, first_after(pulses_at, sent, 1 - stalled) - sent);
+    expect_one_pulse({step, ", read from the idle reader"}, freed, cycle, sent + REQUEST_LOOP + HOLD_DELAY,
+                     1 - stalled);
+  endtask
+
+  // Write-data credits back, so the held core is ready once its queue
+  // has moved. It still has the turn and takes the next entry at once.
+  task automatic held_core_ready(int p, int stalled, string step);
+    cds_core_agent cores [2];
+    cds_core_agent held;
+    cds_core_agent other;
+    longint mark;
+    longint freed;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    held = cores[stalled];
+    other = cores[1 - stalled];
+    mark = cycle;
+    env.meshes[p].hold_wdat_credits = 0;
+    other.set_random(100);
+    other.write_percent = 0;
+    other.max_len = 0;
+    other.credit_percent = 100;
+    wait_core_quiet(other, step);
+    while (env.meshes[p].wdat_owed != 0 && cycle - mark < 2000)
+      tick(1);
+    tick(TURN_SETTLE);
+    expect_no_pulse({step, ", tracker full while the held queue moves"}, mark, cycle);
+    if (entries_held(p) != TRACKER_DEPTH || held.req_credits != 0 || other.req_credits != 0)
+      fail("bench", $sformatf("%s: %0d tracker entries reserved, credits held: core %0d %0d, core %0d %0d", step,
+                              entries_held(p), held.core, held.req_credits, other.core, other.req_credits));
+
+    free_one(p, step, freed);
+    tick(TURN_LATENCY + TURN_SETTLE);
+    expect_one_pulse({step, ", held core ready"}, freed, cycle, freed + TURN_LATENCY, stalled);
+    turn_expected = 1 - stalled;
+    release_one(p, {step, ", next entry"});
+    release_all(p);
+  endtask
+
+  // One core held at its threshold, the other reading at full rate
+  task automatic threshold_turn(int p, int stalled, string step);
+    hold_setup(p, stalled, step);
+    hand_overs_in_turn(p, stalled, step);
+    entry_at_hand_over(p, stalled, {step, "_at_hand_over"});
+    interrupted_hold(p, stalled, step);
+    idle_reader_hold(p, stalled, step);
+    held_core_ready(p, stalled, step);
+  endtask
+
+  // The design's split run ends with one pair through the idle reader's
+  // hold: core 1 held at its threshold, core 0 handed freed entries until
+  // it holds all its credits, then one entry free while core 0 stays idle.
+  // No cycle may count while core 0 is not ready, so its next read gets
+  // the entry HOLD_DELAY cycles after the credit it would have had with
+  // entries to spare.
+  task automatic split_turn_hold(int p);
+    quiesce();
+    start_hold_watch(p);
+    measure_request_loop(p, 0, $sformatf("split_pair%0d_core0_loop", p));
+    hold_setup(p, 1, "split_core1_held");
+    idle_reader_hold(p, 1, "split_core1_held");
+    held_core_ready(p, 1, "split_core1_held");
+  endtask
+
+  // ============================================================
+  // Count part-way, then a switch, RESTART or frst_n
+  // ============================================================
+
+  // An entry freed with the held core's turn, and part of its held
+  // cycles counted, with no credit yet
+  task automatic part_way(int p, int held_cycles, string step, output longint freed);
+    free_one(p, step, freed);
+    tick(int'(freed + held_cycles - cycle));
+    expect_no_pulse({step, ", count part-way"}, freed, cycle);
+  endtask
+
+  // PAIR_MODE written while the count is part-way. The drain withholds
+  // both cores' request credits from the third cycle after the write, so
+  // no credit may come before it, and the mesh then takes everything.
+  task automatic switch_part_way(int p, bit lockstep, int lag_value, string step, longint freed);
+    bit error;
+    env.pairs[p].stop_requests();
+    env.directory.forget_port(p);
+    reg_write(REG_PAIR_MODE0 + 8'(4 * p), {29'h0, 2'(lag_value - 1), lockstep}, error);
+    if (error)
+      fail("switch", $sformatf("%s: PAIR_MODE%0d write refused", step, p));
+    tick(3);
+    $display("FIGURE %s_held_before_drain %0d", step, cycle - freed);
+    if (cycle - freed >= TURN_HOLD)
+      fail("bench", $sformatf("%s: the drain began %0d cycles after the freed entry", step, cycle - freed));
+    expect_no_pulse({step, ", up to the drain"}, freed, cycle);
+    env.meshes[p].hold_wdat_credits = 0;
+    env.meshes[p].hold_responses = 0;
+    resume_pair(p, lockstep, lag_value);
+    env.pairs[p].set_idle();
+    if (lockstep)
+      turn_expected = 0;
+  endtask
+
+  // Lag only, then into lockstep and back, each with the count part-way.
+  // The first hand-over after each switch comes HAND_OVER cycles after its
+  // entry is freed.
+  task automatic test_tracker_turn_hold_switch();
+    longint freed;
+    start_register_watch();
+    power_on();
+    start_hold_watch(0);
+    measure_request_loop(0, 0, "pair0_core0_loop");
+
+    hold_setup(0, 1, "lag_write");
+    hand_over(0, 1, "lag_write_hand_over", freed);
+    part_way(0, HOLD_PART, "lag_write", freed);
+    switch_part_way(0, 0, 2, "lag_write", freed);
+
+    // The turn is still core 1's, so core 1 takes the last entry as it
+    // fills the tracker and no cycle is held before the next entry
+    hold_setup(0, 0, "after_lag_write");
+    hand_over(0, 0, "after_lag_write_hand_over", freed);
+    part_way(0, HOLD_PART, "lockstep_switch", freed);
+    switch_part_way(0, 1, 2, "lockstep_switch", freed);
+
+    // Lockstep decides as before: the lead takes every freed entry
+    fill_held(0, 2'b01, "lockstep, tracker held full");
+    for (int i = 0; i < 4; i++)
+      release_one(0, $sformatf("lockstep, entry %0d", i + 1));
+    release_all(0);
+
+    switch_pairs(4'b0001, 0, 1);
+    turn_expected = 0;
+    hold_setup(0, 1, "after_lockstep");
+    hand_over(0, 1, "after_lockstep_hand_over", freed);
+    held_core_ready(0, 1, "after_lockstep");
+    expect_clear_events(0, 2, PAIRS);
+  endtask
+
+  // frst_n at three points of the count. The turn is core 0's after each,
+  // so core 0 fills the tracker without a held cycle, and the first
+  // hand-over comes HAND_OVER cycles after its entry is freed.
+  task automatic test_tracker_turn_hold_reset();
+    int offsets [3] = '{2, HOLD_PART, 18};
+    longint freed;
+    start_register_watch();
+    power_on();
+    start_hold_watch(3);
+    measure_request_loop(3, 0, "pair3_core0_loop");
+
+    hold_setup(3, 1, "before_frst");
+    foreach (offsets[i]) begin
+      part_way(3, offsets[i], $sformatf("frst_%0d", i), freed);
+      frst_pulse(4);
+      expect_no_pulse($sformatf("frst_%0d, up to frst_n", i), freed, cycle);
+      for (int p = 0; p < PAIRS; p++)
+        env.pairs[p].set_mode(0, 1);
+      wait_active();
+      env.meshes[3].set_quiet();
+      env.pairs[3].set_idle();
+      turn_expected = 0;
+      tick(TURN_SETTLE);
+      hold_setup(3, 1, $sformatf("after_frst_%0d", i));
+      hand_over(3, 1, $sformatf("after_frst_%0d_hand_over", i), freed);
+    end
+    held_core_ready(3, 1, "after_frst");
+    expect_clear_events(0, 0, 4 * PAIRS);
+  endtask
+
+  // RESTART written while the pair is not fenced is ignored, so the count
+  // and the turn go on. A pair is fenced only by a lockstep compare, so a
+  // taken RESTART follows a switch into lockstep, and the turn and count
+  // are checked after the switch back.
+  task automatic test_tracker_turn_hold_restart();
+    bit error;
+    bit [31:0] status;
+    longint freed;
+    start_register_watch();
+    power_on();
+    start_hold_watch(2);
+    measure_request_loop(2, 0, "pair2_core0_loop");
+
+    hold_setup(2, 1, "ignored_restart");
+    free_one(2, "ignored_restart", freed);
+    tick(int'(freed + HOLD_PART - cycle));
+    reg_write(REG_PAIR_CTRL, 32'(1 << 2), error);
+    tick(int'(freed + HAND_OVER + TURN_SETTLE - cycle));
+    while (first_after(pulses_at, freed, 0) < 0 && cycle - freed < KEEP_CYCLES)
+      tick(1);
+    reg_read(REG_PAIR_STATUS, status);
+    if (status[16 + ST_FENCED] || status[16 + ST_SWITCHING])
+      fail("tracker_hold", $sformatf("ignored_restart: PAIR_STATUS byte %0h", status[23:16]));
+    $display("FIGURE ignored_restart_reader_wait %0d",
+             first_after(pulses_at, freed, 0) < 0 ? -1 : first_after(pulses_at, freed, 0) - freed);
+    expect_one_pulse("ignored_restart: RESTART of a pair that is not fenced", freed, cycle, freed + HAND_OVER, 0);
+    hand_over(2, 1, "ignored_restart_turn_kept", freed);
+    held_core_ready(2, 1, "ignored_restart");
+
+    // The held core took the last entry and core 0 the next, so the turn
+    // is core 1's. Then lockstep, a fence and RESTART, and split again.
+    if (turn_expected != 1)
+      fail("bench", "pair 2: turn not known to be core 1's before the switch to lockstep");
+    switch_pairs(4'b0100, 1, 1);
+    turn_expected = 0;
+    env.pairs[2].set_random(30);
+    tick(200);
+    checker_fault(2, "stop");
+    quiesce();
+    check_latched(2, 1, 0);
+    clear_faults(4'b0100);
+    switch_pairs(4'b0100, 0, 1);
+    turn_expected = 0;
+
+    turn_to_core1(2, "after RESTART");
+    release_all(2);
+    hold_setup(2, 0, "after_restart");
+    hand_over(2, 0, "after_restart_hand_over", freed);
+    held_core_ready(2, 0, "after_restart");
+    expect_clear_events(1, 2, PAIRS);
+  endtask
+
+  // ============================================================
+  // Count registers at the events that clear them
+  // ============================================================
+
+  // frst_n, a taken RESTART and a switch between split mode and lockstep
+  // clear the count, and none of these clears shows at the ports. The
+  // registers are therefore read in each slice by the probe that the
+  // project's own runs compile. A run switches it on, and at its end
+  // states the events that it must have made, which the probe counted.
+
+  // Called before power_on, so that the first reset is seen
+  task automatic start_register_watch();
+    probe_registers_on = 1;
+  endtask
+
+  task automatic expect_clear_events(int restarts, int switches, int resets);
+    probe_clears_least[EVENT_RESTART] = restarts;
+    probe_clears_least[EVENT_SWITCH]  = switches;
+    probe_clears_least[EVENT_RESET]   = resets;
+    probe_clears_due++;
+  endtask
+
+  // ============================================================
+  // Turn's core held back by the skid
+  // ============================================================
+
+  // Core 0 holds the turn and claims, core 1 claims and is ready, and one
+  // entry is free. Core 0 gets no credit back on any channel while the
+  // skid holds a flit, so it can send only the 11 flits whose credits it
+  // holds (3 requests, 4 write-data beats, 4 snoop answers), and it sends
+  // them one every SKID_PACE cycles. Each puts core 1's snoop answer of
+  // that cycle into the skid. Core 1 answers in the cycles between, three
+  // in four from its four snoop-response credits, and each answer takes
+  // the place of the skid's head, so the skid keeps one flit until core 0
+  // stops. The stay is about SKID_PACE cycles for each of core 0's flits.
+  localparam int SKID_PACE    = 4;
+  localparam int SKID_FLITS   = 10;
+  localparam int SKID_SNOOPS  = 48;
+  localparam string SKID_KINDS = "bbbaaaarrr";
+
+  // The mesh keeps its write-data credits, so core 0's first beat waits at
+  // the head of its queue and every later flit of core 0 is written into
+  // the buffer. One mesh credit lets that beat go in a cycle in which both
+  // cores send, so core 0 takes the issue register and core 1's answer
+  // cannot bypass the buffer and goes into the skid. A mesh credit reaches
+  // the issue decision SKID_CREDIT cycles after a core flit driven in the
+  // same cycle reaches the slice's port register.
+  localparam int SKID_CREDIT  = 2;
+  localparam int SKID_LEAD    = 6;
+
+  // A count of these cycles would hand the entry over after TURN_HOLD + 2
+  // of them, so the run must hold core 0 for longer. The probe measures
+  // the longest hold inside the slice.
+  localparam int SKID_LEAST   = TURN_HOLD + 3;
+
+  // Both cores hold every credit but one request credit, the tracker is
+  // full, and core 0 holds back two writes' beats and 4 snoop answers.
+  // Core 1 holds back the answers to SKID_SNOOPS snoops.
+  task automatic skid_setup(int p, string step);
+    cds_core_agent cores [2];
+    cds_mesh_agent mesh;
+    int reads;
+    longint freed;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    mesh = env.meshes[p];
+    mesh.round_trip = MESH_ROUND_TRIP;
+    mesh.jitter = 0;
+    mesh.error_percent = 0;
+    mesh.hold_responses = 1;
+    mesh.hold_wdat_credits = 1;
+    foreach (cores[a]) begin
+      cores[a].set_idle();
+      cores[a].credit_percent = 100;
+      cores[a].wdat_percent = 100;
+      cores[a].answer_delay = 0;
+      cores[a].hold_answers = 1;
+    end
+
+    // The slice's mesh write-data credits spent
+    for (int i = 0; i < MESH_OUT_CRED / 4; i++)
+      cores[0].issue(4'd8, 2'd3, cores[0].addr_base + 48'h5000 + 48'(i * 64));
+    wait_core_quiet(cores[0], step);
+    cores[0].hold_wdat = 1;
+    for (int i = 0; i < 2; i++)
+      cores[0].issue(4'd8, 2'd3, cores[0].addr_base + 48'h5100 + 48'(i * 64));
+    for (int i = 0; i < CORE_CREDITS; i++)
+      void'(mesh.send_snoop(2'b01, 48'h0400_6000 + 48'(i * 64)));
+    for (int i = 0; i < SKID_SNOOPS; i++)
+      void'(mesh.send_snoop(2'b10, 48'h0400_7000 + 48'(i * 64)));
+    tick(TURN_SETTLE + MESH_ROUND_TRIP);
+    free_one(p, step, freed);
+
+    // Core 1 fills the tracker and spends one more credit, then core 0
+    // spends one, so both claim with three request credits each
+    reads = TRACKER_DEPTH - entries_held(p) + 1;
+    for (int i = 0; i < reads; i++)
+      cores[1].issue(4'd0, 2'd0, cores[1].addr_base + 48'(i % 64) * 48'd64);
+    wait_core_quiet(cores[1], step);
+    cores[0].issue(4'd0, 2'd0, cores[0].addr_base + 48'h6000);
+    tick(TURN_SETTLE);
+    if (entries_held(p) != TRACKER_DEPTH || cores[0].req_credits != CORE_CREDITS - 1
+        || cores[1].req_credits != CORE_CREDITS - 1)
+      fail("bench", $sformatf("%s: %0d tracker entries reserved, request credits held: core %0d %0d, core %0d %0d",
+                              step, entries_held(p), cores[0].core, cores[0].req_credits, cores[1].core,
+                              cores[1].req_credits));
+    if (mesh.wdat_owed != MESH_OUT_CRED || cores[0].beats.size() != 2 * CORE_CREDITS
+        || cores[0].answers.size() != CORE_CREDITS || cores[1].answers.size() != SKID_SNOOPS)
+      fail("bench", $sformatf("%s: mesh %0d owes %0d write-data credits, core %0d holds %0d beats and %0d answers back, core %0d %0d answers",
+                              step, p, mesh.wdat_owed, cores[0].core, cores[0].beats.size(), cores[0].answers.size(),
+                              cores[1].core, cores[1].answers.size()));
+    turn_expected = 0;
+  endtask
+
+  // Core 0's flits and the mesh's one credit, cycle by cycle, each by the
+  // cycle in which the slice takes it. A setting made now is driven in the
+  // next cycle and reaches the slice's port register in the one after.
+  task automatic skid_burst(int p, longint collision);
+    cds_core_agent cores [2];
+    longint taken;
+    int slot;
+    bit beat;
+    bit answer;
+    cores = '{env.pairs[p].lead, env.pairs[p].other};
+    while (cycle < collision + SKID_FLITS * SKID_PACE) begin
+      taken = cycle + 2;
+      slot = int'(taken - collision) / SKID_PACE - 1;
+
+      // Core 0's first beat goes to the head of its queue three cycles
+      // ahead, and core 1 answers from the cycle before
+      beat = taken == collision - 3 || taken == collision;
+      if (taken == collision - 4)
+        cores[1].hold_answers = 0;
+
+      // Then one held flit of core 0 every SKID_PACE cycles
+      answer = 0;
+      if (taken > collision && (taken - collision) % SKID_PACE == 0 && slot < SKID_FLITS) begin
+        beat = SKID_KINDS[slot] == "b";
+        answer = SKID_KINDS[slot] == "a";
+        if (SKID_KINDS[slot] == "r")
+          cores[0].issue(4'd0, 2'd0, cores[0].addr_base + 48'h7000 + 48'(slot * 64));
+      end
+      cores[0].hold_wdat = !beat;
+      cores[0].hold_answers = !answer;
+      env.meshes[p].hold_wdat_credits = taken != collision - SKID_CREDIT;
+      tick(1);
+    end
+    cores[0].hold_wdat = 1;
+    cores[0].hold_answers = 1;
+    env.meshes[p].hold_wdat_credits = 1;
+  endtask
+
+  task automatic skid_hold(int p, string step);
+    longint start;
+    longint collision;
+    longint answered;
+    longint freed;
+    longint side;
+    skid_setup(p, step);
+
+    // The entry is freed in the cycle after the collision, the first
+    // decision in which the skid holds a flit
+    start = cycle;
+    collision = start + SKID_LEAD;
+    if (answer_latency > SKID_LEAD + 1)
+      fail("bench", $sformatf("%s: the mesh's answer takes %0d cycles to the core, more than the skid's lead of %0d",
+                              step, answer_latency, SKID_LEAD + 1));
+
+    // The probe measures the hold from here
+    probe_skid_pair = p;
+    probe_skid_from = start;
+    probe_skid_least = SKID_LEAST;
+    probe_skid_step = step;
+    fork
+      begin
+        tick(SKID_LEAD + 1 - answer_latency);
+        answer_one(p, step, answered);
+      end
+      skid_burst(p, collision);
+    join
+
+    // The skid lets core 0 go, and its request credit comes with the first
+    // of the others
+    freed = answered;
+    void'(next_release(freed));
+    side = -1;
+    while (side < 0 && cycle - freed < KEEP_CYCLES) begin
+      tick(1);
+      side = first_after(side_credits_at, freed, 0);
+    end
+    tick(TURN_SETTLE);
+    probe_skid_freed = freed;
+    probe_skid_due++;
+    $display("FIGURE %s_release_cycles %0d", step, side < 0 ? -1 : side - TURN_LATENCY - freed);
+    if (freed != collision + 1)
+      fail("bench", $sformatf("%s: entry freed in cycle %0d, %0d expected", step, freed, collision + 1));
+    if (side < 0)
+      fail("tracker_hold", $sformatf("%s: core %0d got no credit back in %0d cycles", step, env.pairs[p].lead.core,
+                                     KEEP_CYCLES));
+    expect_one_pulse({step, ", turn's core held by the skid"}, freed, cycle, side, 0);
+
+    // Core 0 took the last entry while core 1 claimed, so the turn passes
+    env.meshes[p].hold_wdat_credits = 0;
+    tick(4 * TURN_SETTLE);
+    turn_expected = 1;
+    release_one(p, {step, ", next entry"});
+    release_all(p);
+  endtask
+
+  // Core 0 holds the turn and waits for the skid longer than a hand-over
+  // takes, core 1 claims and is ready, and one entry is free. No hand-over
+  // comes.
+  task automatic test_tracker_turn_skid();
+    start_register_watch();
+    power_on();
+    start_hold_watch(1);
+    skid_hold(1, "skid");
+    expect_clear_events(0, 0, PAIRS);
+  endtask
diff --git a/tb/zingel_cds_tb.sv b/tb/zingel_cds_tb.sv
index fc9e7e1..f4366f8 100644
--- a/tb/zingel_cds_tb.sv
+++ b/tb/zingel_cds_tb.sv
@@ -302,6 +302,7 @@ module zingel_cds_tb;
   // ============================================================
 
   `include "zingel_cds_eco_c_tests.svh"
+  `include "zingel_cds_eco_d_tests.svh"
 
   initial begin
     fclk_period = 0.941;
@@ -334,6 +335,10 @@ module zingel_cds_tb;
       "tracker_turn_reset":  test_tracker_turn_reset();
       "tracker_turn_threshold": test_tracker_turn_threshold();
       "tracker_turn_lag":    test_tracker_turn_lag();
+      "tracker_turn_skid":   test_tracker_turn_skid();
+      "tracker_turn_hold_restart": test_tracker_turn_hold_restart();
+      "tracker_turn_hold_switch":  test_tracker_turn_hold_switch();
+      "tracker_turn_hold_reset":   test_tracker_turn_hold_reset();
       "workload":  test_workload();
       "latency":   test_latency();
       "reset":     test_reset();
diff --git a/tb/zingel_cds_tests.svh b/tb/zingel_cds_tests.svh
index 0e11cdf..fca7965 100644
--- a/tb/zingel_cds_tests.svh
+++ b/tb/zingel_cds_tests.svh
@@ -429,6 +429,9 @@
 
     env.all_random(35, 4);
     tick(800);
+
+    // Bounded hold of the last tracker entry, on pair 0
+    split_turn_hold(0);
   endtask
 
   // ============================================================
