diff --git a/tb/cds_ref_model.svh b/tb/cds_ref_model.svh
index 8030621..2489ee3 100644
--- a/tb/cds_ref_model.svh
+++ b/tb/cds_ref_model.svh
@@ -298,6 +298,7 @@ class cds_ref_model;
       if (fence_cycle[p] >= cycle - 2 && cause_event[p][0] == fence_cycle[p]) begin
         cause_unsure[p][0] = 1;
         si_wait[p] = 0;
+        drain_flag_unsure[p] |= drain_flag[p];
         trace($sformatf("pair %0d mismatch of cycle %0d meets frst_n", p, fence_cycle[p]));
       end
     end
@@ -387,6 +388,7 @@ class cds_ref_model;
     cause_unsure[p][kind] = 0;
     cause_event[p][kind] = cycle;
     fall_wait[p] = 0;
+    drain_flag_fault(p, kind);
     if (!si_wait[p] && !si_up[p]) begin
       si_wait[p] = 1;
       si_wait_from[p] = sclk_count;
@@ -411,7 +413,7 @@ class cds_ref_model;
       end
     end
     clear_cycle[p] = cycle;
-    if (!kept) begin
+    if (!kept && !drain_flag_defers(p)) begin
       fall_wait[p] = 1;
       fall_from[p] = sclk_count;
     end
@@ -427,6 +429,7 @@ class cds_ref_model;
       si_up[p] = 0;
       fall_wait[p] = 0;
     end
+    drain_flag_reset();
   endfunction
 
   function bit latched(int p);
@@ -471,6 +474,7 @@ class cds_ref_model;
 
     // Register writes take effect at the edge that ends this cycle
     ahb_step(ai, ao);
+    drain_flag_step();
   endfunction
 
   function void check_reset_outputs(input core_out_t co [CORES], input mesh_out_t mo [PAIRS]);
@@ -1114,6 +1118,7 @@ class cds_ref_model;
       dphase.offset = ai.haddr[7:0];
       dphase.write = ai.hwrite;
       dphase.error = refused(ai.haddr[7:0], ai.hwrite, ai.hsize, ai.haddr[1:0]);
+      drain_flag_address(ai);
     end
   endfunction
 
@@ -1145,6 +1150,7 @@ class cds_ref_model;
               fault_clear(q);
           end
         end
+        REG_DRAIN_FLAG: drain_flag_write(ai.hwdata);
         default: ;
       endcase
       return;
@@ -1165,6 +1171,10 @@ class cds_ref_model;
         check_fault_status(ao.hrdata);
         return;
       end
+      REG_DRAIN_FLAG: begin
+        check_drain_flag(ao.hrdata);
+        return;
+      end
       default: expected = 32'h0;
     endcase
     if (ao.hrdata !== expected)
@@ -1368,12 +1378,15 @@ class cds_ref_model;
           si_rises++;
         si_wait[p] = 0;
         if (!si_up[p] && !latched(p) && !fall_wait[p] && !cause_unsure[p][0] && !cause_unsure[p][1]
+            && !drain_flag[p] && !drain_flag_unsure[p]
             && cycle - cause_event[p][0] > FAULT_SETTLE && cycle - cause_event[p][1] > FAULT_SETTLE)
           fail("si", $sformatf("si_fault_status[%0d] set without a fault", p));
         si_up[p] = 1;
       end else begin
         if (si_up[p] && latched(p) && !cause_unsure[p][0] && !cause_unsure[p][1])
           fail("si", $sformatf("si_fault_status[%0d] fell while the fault is latched", p));
+        else if (si_up[p] && drain_flag_holds(p))
+          fail("si", $sformatf("si_fault_status[%0d] fell while DRAIN_FLAG holds it", p));
         si_up[p] = 0;
         fall_wait[p] = 0;
       end
@@ -1442,4 +1455,6 @@ class cds_ref_model;
       end
     end
   endfunction
+
+  `include "cds_ref_model_drain_flag.svh"
 endclass
diff --git a/tb/cds_ref_model_drain_flag.svh b/tb/cds_ref_model_drain_flag.svh
new file mode 100644
index 0000000..d7022c0
--- /dev/null
+++ b/tb/cds_ref_model_drain_flag.svh
@@ -0,0 +1,143 @@
+// ==============================================================
+// cds_ref_model_drain_flag.svh   Drain-mismatch flags of ECO B in the model
+// ==============================================================
+
+  // ------------------------------------------------------------
+  // State
+  // ------------------------------------------------------------
+
+  bit          drain_flag [PAIRS];
+  bit          drain_flag_unsure [PAIRS];
+  longint      drain_flag_from [PAIRS];
+  longint      drain_flag_latest [PAIRS];
+  bit          drain_clear_waits [PAIRS];
+  longint      mode_address [PAIRS];
+  longint      drain_mismatch_at [PAIRS];
+  int          drain_flags_set;
+
+  function void drain_flag_reset();
+    foreach (drain_flag[p]) begin
+      drain_flag[p] = 0;
+      drain_flag_unsure[p] = 0;
+      drain_clear_waits[p] = 0;
+      drain_mismatch_at[p] = -1;
+    end
+  endfunction
+
+  // ------------------------------------------------------------
+  // Set
+  // ------------------------------------------------------------
+
+  function void drain_flag_fault(int p, int kind);
+    drain_clear_waits[p] = 0;
+    if (kind == 0)
+      drain_mismatch_at[p] = cycle;
+  endfunction
+
+  function void drain_flag_address(ahb_in_t ai);
+    if (ai.hwrite && ai.haddr[7:0] <= 8'h0C && !dphase.error)
+      mode_address[ai.haddr[3:2]] = cycle;
+  endfunction
+
+  // The drain cannot end within three cycles while a transaction or a
+  // delivered snoop of the pair is still open
+  function bit drain_busy(int p);
+    if (!pair_idle(p))
+      return 1;
+    for (int a = 0; a < 2; a++) begin
+      if (exp_req[p][a].size() != 0 || exp_wdat[p][a].size() != 0)
+        return 1;
+    end
+    for (int s = 0; s < 64; s++) begin
+      if (snoops[p][s].live && snoops[p][s].reached != 2'b00)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // Called after the AHB-Lite step, so that a PAIR_MODE address phase in
+  // the cycle of the mismatch is known. A mismatch late in a drain with
+  // nothing left open may fall after the window, and is left to the next
+  // DRAIN_FLAG read.
+  function void drain_flag_step();
+    bit opened;
+    for (int p = 0; p < PAIRS; p++) begin
+      if (drain_mismatch_at[p] != cycle)
+        continue;
+      opened = phase[p] == SWITCHING || mode_address[p] == cycle;
+      if (!opened)
+        continue;
+      if (!drain_flag[p] || drain_flag_unsure[p])
+        drain_flag_from[p] = cycle + 2;
+      drain_flag_latest[p] = cycle + 2;
+      if (cycle - mode_address[p] <= 1 || drain_busy(p)) begin
+        drain_flag[p] = 1;
+        drain_flag_unsure[p] = 0;
+        drain_flags_set++;
+      end else if (!drain_flag[p]) begin
+        drain_flag_unsure[p] = 1;
+      end
+      trace($sformatf("pair %0d drain mismatch, flag %s", p, drain_flag_unsure[p] ? "unsure" : "set"));
+    end
+  endfunction
+
+  // ------------------------------------------------------------
+  // Clear and the hold on si_fault_status
+  // ------------------------------------------------------------
+
+  // A FAULT_CLEAR while the flag is set waits for the DRAIN_FLAG write
+  function bit drain_flag_defers(int p);
+    if (!drain_flag[p] && !drain_flag_unsure[p])
+      return 0;
+    drain_clear_waits[p] = 1;
+    return 1;
+  endfunction
+
+  function bit drain_flag_holds(int p);
+    return drain_flag[p] && !drain_flag_unsure[p] && cycle > drain_flag_from[p] + FAULT_SETTLE;
+  endfunction
+
+  // A set in the data phase's own cycle wins over the clear
+  function void drain_flag_write(bit [31:0] data);
+    if (!fault_side_active())
+      return;
+    for (int p = 0; p < PAIRS; p++) begin
+      if (!data[p] || !(drain_flag[p] || drain_flag_unsure[p]))
+        continue;
+      if (drain_flag_latest[p] >= cycle) begin
+        drain_flag_from[p] = drain_flag_latest[p];
+        continue;
+      end
+      if (drain_flag[p] && !drain_flag_unsure[p] && drain_clear_waits[p] && !latched(p)) begin
+        fall_wait[p] = 1;
+        fall_from[p] = sclk_count;
+      end
+      drain_flag[p] = 0;
+      drain_flag_unsure[p] = 0;
+      drain_clear_waits[p] = 0;
+      trace($sformatf("pair %0d DRAIN_FLAG cleared", p));
+    end
+  endfunction
+
+  // The read's address phase is the cycle before this data phase
+  function void check_drain_flag(logic [31:0] value);
+    bit expected;
+    if (value[31:4] != 28'h0)
+      fail("drain flag", $sformatf("DRAIN_FLAG reserved bits read %0h", value));
+    for (int p = 0; p < PAIRS; p++) begin
+      if (!fault_side_active()) begin
+        if (value[p])
+          fail("drain flag", $sformatf("pair %0d DRAIN_FLAG reads 1 during srst_n reset", p));
+        continue;
+      end
+      expected = drain_flag[p] && cycle - 1 >= drain_flag_from[p];
+      if (drain_flag_unsure[p] && cycle - 1 >= drain_flag_from[p]) begin
+        drain_flag[p] = value[p];
+        drain_flag_unsure[p] = 0;
+        if (value[p])
+          drain_flags_set++;
+      end else if (value[p] != expected) begin
+        fail("drain flag", $sformatf("pair %0d DRAIN_FLAG reads %0d, expected %0d", p, value[p], expected));
+      end
+    end
+  endfunction
diff --git a/tb/zingel_cds_eco_b_tests.svh b/tb/zingel_cds_eco_b_tests.svh
new file mode 100644
index 0000000..83f06d7
--- /dev/null
+++ b/tb/zingel_cds_eco_b_tests.svh
@@ -0,0 +1,545 @@
+// ==============================================================
+// zingel_cds_eco_b_tests.svh   Drain-mismatch flag runs of ECO B
+// ==============================================================
+
+  // ============================================================
+  // Helpers
+  // ============================================================
+
+  task automatic expect_drain_flag(string step, bit [3:0] expected);
+    bit [31:0] value;
+    reg_read(REG_DRAIN_FLAG, value);
+    if (value != {28'h0, expected})
+      fail("drain flag", $sformatf("%s: DRAIN_FLAG reads %0h, %0h expected", step, value, expected));
+  endtask
+
+  task automatic expect_mismatch(string step, int p, bit expected);
+    bit [31:0] value;
+    reg_read(REG_FAULT_STATUS, value);
+    if (value[4 + p] != expected || value[p] != expected)
+      fail("drain flag", $sformatf("%s: FAULT_STATUS %0h, MISMATCH of pair %0d %0d expected", step, value, p, expected));
+  endtask
+
+  // si_fault_status must hold exactly these bits, and si_fault their OR
+  // from one sclk cycle on
+  task automatic expect_si_held(string step, bit [3:0] bits, int sclk_cycles);
+    longint start;
+    start = sclk_edges;
+    while (sclk_edges - start < sclk_cycles) begin
+      tick(1);
+      if (si_fault_status !== bits || (sclk_edges - start > 1 && si_fault !== (|bits))) begin
+        fail("drain flag", $sformatf("%s: si_fault_status %b and si_fault %b, %b expected", step, si_fault_status,
+                                     si_fault, bits));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_si(string step, int p, bit value, int sclk_cycles);
+    longint start;
+    start = sclk_edges;
+    while (si_fault_status[p] !== value && sclk_edges - start <= sclk_cycles)
+      tick(1);
+    if (si_fault_status[p] !== value)
+      fail("drain flag", $sformatf("%s: si_fault_status[%0d] not %0d within %0d sclk cycles", step, p, value,
+                                   sclk_cycles));
+  endtask
+
+  // After a drain mismatch software writes FAULT_CLEAR, then DRAIN_FLAG,
+  // and only the second write lets si_fault_status fall
+  task automatic clear_drain_flag(int p);
+    bit error;
+    bit [31:0] value;
+    reg_read(REG_DRAIN_FLAG, value);
+    if (!value[p])
+      fail("drain flag", $sformatf("pair %0d: DRAIN_FLAG reads %0h after a mismatch in its drain", p, value));
+    reg_write(REG_DRAIN_FLAG, 32'(1 << p), error);
+    wait_si($sformatf("pair %0d DRAIN_FLAG written after FAULT_CLEAR", p), p, 0, 13);
+  endtask
+
+  // A lockstep pair starts a switch while the mesh holds the response to
+  // one read, which keeps the drain open until the checker differs
+  task automatic drain_mismatch(int p, bit lockstep, int lag_value);
+    cds_pair_agent pair;
+    int tag;
+    pair = env.pairs[p];
+    env.meshes[p].hold_responses = 1;
+    pair.lead.issue(4'd1, 2'd0, pair.lead.addr_base + 48'h4000);
+    tick(20);
+    pair.stop_requests();
+    env.directory.forget_port(p);
+    post_mode(p, lockstep, lag_value, tag);
+    wait_status(p, ST_SWITCHING, 1, 100);
+    pair.flip_at = cycle + 3;
+    wait_until_fenced(p, 40);
+  endtask
+
+  // The held response lets the fenced pair go idle: RESTART, then RESUME
+  task automatic finish_drain(int p, bit lockstep, int lag_value);
+    env.meshes[p].hold_responses = 0;
+    restart_pair(p);
+    resume_pair(p, lockstep, lag_value);
+    env.pairs[p].set_idle();
+  endtask
+
+  // ============================================================
+  // Start of the window: PAIR_MODE address phase
+  // ============================================================
+
+  // The checker bundle is presented offset cycles after the address
+  // phase. A read whose address phase is two cycles after it or later
+  // shows the flag, and an earlier one does not.
+  task automatic window_start(int p, int offset);
+    cds_pair_agent pair;
+    ahb_result_t reads [$];
+    longint address;
+    longint flip;
+    bit expected;
+    string step;
+    pair = env.pairs[p];
+    step = $sformatf("pair %0d, checker bundle %0d cycles after the PAIR_MODE address phase", p, offset);
+    address = cycle + 12;
+    flip = address + offset;
+    pair.flip_at = flip;
+    mode_write_then_reads(p, 1, pair.lag, address, REG_DRAIN_FLAG, 8, reads);
+    foreach (reads[i]) begin
+      expected = offset >= 0 && reads[i].done - 1 >= flip + 2;
+      if (reads[i].rdata != 32'(expected) << p)
+        fail("drain flag", $sformatf("%s: DRAIN_FLAG read in cycle %0d reads %0h", step, reads[i].done - 1,
+                                     reads[i].rdata));
+    end
+    if (!env.model.fenced[p])
+      fail("bench", $sformatf("%s: the checker's bundle did not fence the pair", step));
+    finish_drain(p, 1, pair.lag);
+    expect_mismatch(step, p, 1);
+    expect_drain_flag({step, ", after RESTART and RESUME"}, offset >= 0 ? 4'(1 << p) : 4'h0);
+    clear_faults(4'(1 << p));
+    if (offset >= 0) begin
+      expect_drain_flag({step, ", after FAULT_CLEAR"}, 4'(1 << p));
+      expect_si_held({step, ", after FAULT_CLEAR"}, 4'(1 << p), 30);
+      clear_drain_flag(p);
+    end else begin
+      wait_si(step, p, 0, 13);
+    end
+  endtask
+
+  // ============================================================
+  // End of the window: first read that shows WAIT_RESUME
+  // ============================================================
+
+  // Cycles from the PAIR_MODE address phase of a quiet pair to the first
+  // PAIR_STATUS address phase that shows WAIT_RESUME
+  task automatic quiet_drain_length(int p, output int length);
+    ahb_result_t reads [$];
+    longint address;
+    address = cycle + 12;
+    mode_write_then_reads(p, 1, env.pairs[p].lag, address, REG_PAIR_STATUS, 30, reads);
+    length = -1;
+    foreach (reads[i]) begin
+      if (length < 0 && reads[i].rdata[8 * p + ST_WAIT_RESUME])
+        length = int'(reads[i].done - 1 - address);
+    end
+    if (length < 0)
+      fail("drain flag", $sformatf("pair %0d: quiet drain showed no WAIT_RESUME within 30 reads", p));
+    resume_pair(p, 1, env.pairs[p].lag);
+  endtask
+
+  // The window ends three cycles before that read: a mismatch there keeps
+  // the pair in its drain and sets the flag, one later meets SWITCH or
+  // WAIT_RESUME, is latched alone, and lets the switch complete
+  task automatic window_end(int p);
+    cds_pair_agent pair;
+    ahb_result_t reads [$];
+    bit [31:0] status;
+    int length;
+    int again;
+    longint address;
+    string step;
+    pair = env.pairs[p];
+    quiet_drain_length(p, length);
+    quiet_drain_length(p, again);
+    note($sformatf("pair %0d: a quiet drain shows WAIT_RESUME %0d cycles after the PAIR_MODE address phase", p, length));
+    if (again != length || length < 4)
+      fail("drain flag", $sformatf("pair %0d: quiet drains took %0d and %0d cycles", p, length, again));
+    for (int back = 3; back >= 1; back--) begin
+      step = $sformatf("pair %0d, checker bundle %0d cycles before WAIT_RESUME shows", p, back);
+      address = cycle + 12;
+      pair.flip_at = address + length - back;
+      mode_write_then_reads(p, 1, pair.lag, address, REG_DRAIN_FLAG, 0, reads);
+      wait_until_fenced(p, length + 10);
+      tick(40);
+      reg_read(REG_PAIR_STATUS, status);
+      if (!status[8 * p + ST_FENCED] || status[8 * p + ST_WAIT_RESUME] != (back < 3)
+          || status[8 * p + ST_SWITCHING] != (back == 3))
+        fail("drain flag", $sformatf("%s: PAIR_STATUS byte %0h", step, status[8 * p +: 8]));
+      expect_drain_flag(step, back == 3 ? 4'(1 << p) : 4'h0);
+      finish_drain(p, 1, pair.lag);
+      expect_mismatch(step, p, 1);
+      clear_faults(4'(1 << p));
+      if (back == 3)
+        clear_drain_flag(p);
+      else
+        wait_si(step, p, 0, 13);
+    end
+    quiet_drain_length(p, again);
+    if (again != length)
+      fail("drain flag", $sformatf("pair %0d: quiet drain took %0d cycles after the cases, %0d before", p, again, length));
+  endtask
+
+  // ============================================================
+  // Set and clear near one another
+  // ============================================================
+
+  // DRAIN_FLAG write with its address phase shift cycles after the
+  // checker bundle: the set, two cycles after the bundle, wins over a
+  // clear in the same cycle and follows an earlier one. With keep, the
+  // flag is left set for the next drain, whose set then meets the clear.
+  task automatic set_against_clear(int p, int shift, bit keep);
+    cds_pair_agent pair;
+    int tag;
+    longint flip;
+    longint address;
+    string step;
+    pair = env.pairs[p];
+    step = $sformatf("pair %0d, DRAIN_FLAG write %0d cycles after the checker bundle%s", p, shift,
+                     env.model.drain_flag[p] ? ", flag set before" : "");
+    env.meshes[p].hold_responses = 1;
+    pair.lead.issue(4'd1, 2'd0, pair.lead.addr_base + 48'h4040);
+    tick(20);
+    env.directory.forget_port(p);
+    post_mode(p, 1, pair.lag, tag);
+    wait_status(p, ST_SWITCHING, 1, 100);
+    wait_ahb_idle();
+    flip = cycle + 10;
+    address = flip + shift;
+    pair.flip_at = flip;
+    tick(int'(address - 1 - cycle));
+    tag = env.ahb.post({24'h0, REG_DRAIN_FLAG}, 1, 32'(1 << p));
+    while (!env.ahb.done(tag))
+      @(stepped);
+    if (env.ahb.results[tag].done - 1 != address)
+      fail("bench", $sformatf("%s: write in cycle %0d, not %0d", step, env.ahb.results[tag].done - 1, address));
+    env.ahb.results.delete(tag);
+    tick(4);
+    expect_drain_flag(step, shift <= 1 ? 4'(1 << p) : 4'h0);
+    finish_drain(p, 1, pair.lag);
+    clear_faults(4'(1 << p));
+    if (keep)
+      expect_si_held({step, ", flag kept"}, 4'(1 << p), 20);
+    else if (shift <= 1)
+      clear_drain_flag(p);
+    else
+      wait_si(step, p, 0, 13);
+  endtask
+
+  // ============================================================
+  // Only a compare mismatch of a drain sets the flag
+  // ============================================================
+
+  // A protocol error in a drain is latched as ERROR alone
+  task automatic error_in_drain(int p);
+    cds_pair_agent pair;
+    int tag;
+    pair = env.pairs[p];
+    env.meshes[p].hold_responses = 1;
+    pair.lead.issue(4'd1, 2'd0, pair.lead.addr_base + 48'h40C0);
+    tick(20);
+    env.directory.forget_port(p);
+    post_mode(p, pair.lockstep, pair.lag, tag);
+    wait_status(p, ST_SWITCHING, 1, 100);
+    cause_error(p);
+    tick(40);
+    expect_drain_flag($sformatf("pair %0d, protocol error in a drain", p), 4'h0);
+    check_latched(p, 0, 1);
+    env.meshes[p].hold_responses = 0;
+    resume_pair(p, pair.lockstep, pair.lag);
+    clear_faults(4'(1 << p));
+    wait_si($sformatf("pair %0d, protocol error in a drain", p), p, 0, 13);
+  endtask
+
+  task automatic test_drain_flag();
+    power_on();
+    expect_drain_flag("after reset", 4'h0);
+    switch_pairs(4'b0011, 1, 2);
+    switch_pairs(4'b1100, 1, 4);
+    expect_drain_flag("after switches from split mode", 4'h0);
+
+    for (int offset = -1; offset <= 1; offset++)
+      window_start(0, offset);
+    window_end(1);
+    window_end(2);
+    fence_at_switch_end(1, 2, 1);
+    fence_at_switch_end(1, 1, 1);
+    for (int shift = -1; shift <= 2; shift++)
+      set_against_clear(3, shift, 0);
+    set_against_clear(2, 0, 1);
+    set_against_clear(2, 1, 0);
+    error_in_drain(1);
+    error_in_drain(0);
+
+    // Lockstep to split: the compare runs until the switch
+    drain_mismatch(3, 0, 1);
+    finish_drain(3, 0, 1);
+    expect_drain_flag("pair 3, mismatch in a drain to split mode", 4'b1000);
+    clear_faults(4'b1000);
+    clear_drain_flag(3);
+
+    // A split pair has no compare, and its drain takes a protocol error only
+    error_in_drain(3);
+    expect_drain_flag("at the end", 4'h0);
+  endtask
+
+  // ============================================================
+  // frst_n against a drain mismatch and against register writes
+  // ============================================================
+
+  // Checker bundle in cycle t of a drain, frst_n falling in t + fall. The
+  // bundle is compared only if frst_n is still high at the edges that end
+  // t and t + 1, and then MISMATCH and the flag are latched together.
+  task automatic mismatch_against_frst(int p, int fall);
+    cds_pair_agent pair;
+    int tag;
+    longint t;
+    bit expected;
+    string step;
+    pair = env.pairs[p];
+    step = $sformatf("pair %0d, frst_n falling %0d cycles after the checker bundle", p, fall);
+    expected = fall >= 2;
+    env.meshes[p].hold_responses = 1;
+    pair.lead.issue(4'd1, 2'd0, pair.lead.addr_base + 48'h4140);
+    tick(20);
+    pair.stop_requests();
+    env.directory.forget_port(p);
+    post_mode(p, 1, pair.lag, tag);
+    wait_status(p, ST_SWITCHING, 1, 100);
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
+    env.meshes[p].hold_responses = 0;
+    tick(8);
+    expect_mismatch(step, p, expected);
+    expect_drain_flag(step, expected ? 4'(1 << p) : 4'h0);
+    if (expected) begin
+      clear_faults(4'(1 << p));
+      clear_drain_flag(p);
+    end
+  endtask
+
+  // Register write with frst_n falling in its address phase, which it
+  // then ends, or in its data phase
+  task automatic write_against_frst(bit [7:0] offset, bit [31:0] data, bit data_phase);
+    int tag;
+    longint address;
+    wait_ahb_idle();
+    address = cycle + 4;
+    tick(int'(address - 1 - cycle));
+    tag = env.ahb.post({24'h0, offset}, 1, data);
+    tick(data_phase ? 2 : 1);
+    #0.1;
+    frst_n = 0;
+    tick(6);
+    release_frst();
+    while (!env.ahb.done(tag))
+      @(stepped);
+    if (env.ahb.results[tag].done - 1 != address)
+      fail("bench", $sformatf("write of offset %0h in cycle %0d, not %0d", offset, env.ahb.results[tag].done - 1,
+                              address));
+    env.ahb.results.delete(tag);
+    wait_active();
+    for (int q = 0; q < PAIRS; q++)
+      env.pairs[q].set_mode(0, 1);
+    tick(8);
+  endtask
+
+  // With FLAG and MISMATCH of the pair set, FAULT_CLEAR and DRAIN_FLAG
+  // take effect when frst_n falls in their data phase, and not when it
+  // falls in their address phase
+  task automatic writes_against_frst(int p, bit data_phase);
+    cds_pair_agent pair;
+    int lag_value;
+    string step;
+    pair = env.pairs[p];
+    lag_value = pair.lag;
+    step = $sformatf("pair %0d, frst_n falling in the %s phase", p, data_phase ? "data" : "address");
+    drain_mismatch(p, 1, lag_value);
+    finish_drain(p, 1, lag_value);
+    wait_si(step, p, 1, 13);
+    expect_drain_flag(step, 4'(1 << p));
+    expect_mismatch(step, p, 1);
+
+    write_against_frst(REG_FAULT_CLEAR, 32'(1 << p), data_phase);
+    expect_mismatch({step, " of FAULT_CLEAR"}, p, !data_phase);
+    expect_drain_flag({step, " of FAULT_CLEAR"}, 4'(1 << p));
+    expect_si_held({step, " of FAULT_CLEAR"}, 4'(1 << p), 20);
+
+    write_against_frst(REG_DRAIN_FLAG, 32'(1 << p), data_phase);
+    expect_drain_flag({step, " of DRAIN_FLAG"}, data_phase ? 4'h0 : 4'(1 << p));
+    if (data_phase) begin
+      wait_si({step, " of both writes"}, p, 0, 13);
+    end else begin
+      expect_mismatch({step, " of DRAIN_FLAG"}, p, 1);
+      expect_si_held({step, " of DRAIN_FLAG"}, 4'(1 << p), 20);
+      clear_faults(4'(1 << p));
+      clear_drain_flag(p);
+    end
+  endtask
+
+  // ============================================================
+  // Hold on si_fault_status, clears and resets
+  // ============================================================
+
+  task automatic test_drain_flag_fault();
+    bit error;
+    bit [31:0] value;
+    int tags [$];
+    int tag;
+    power_on();
+    switch_pairs(4'b0101, 1, 1);
+    switch_pairs(4'b1010, 1, 3);
+
+    // The flag raises its pair's si_fault_status only
+    drain_mismatch(1, 1, 3);
+    wait_si("pair 1, drain mismatch", 1, 1, 13);
+    finish_drain(1, 1, 3);
+    expect_si_held("pair 1 flagged", 4'b0010, 20);
+
+    // FAULT_CLEAR alone clears FAULT_STATUS and leaves the flag and si_fault
+    clear_faults(4'b0010);
+    check_latched(1, 0, 0);
+    expect_drain_flag("pair 1 after FAULT_CLEAR", 4'b0010);
+    expect_si_held("pair 1 after FAULT_CLEAR", 4'b0010, 40);
+
+    // Writes without bit 1 and to reserved bits change nothing
+    reg_write(REG_DRAIN_FLAG, 32'hFFFF_FFFD, error);
+    reg_write(REG_FAULT_CLEAR, 32'h0000_000D, error);
+    expect_drain_flag("pair 1 after writes of other bits", 4'b0010);
+    expect_si_held("pair 1 after writes of other bits", 4'b0010, 20);
+
+    // The write of bit 1: a read right behind it reads 0, and si_fault falls
+    wait_ahb_idle();
+    env.ahb.pipelined = 1;
+    tags.push_back(env.ahb.post({24'h0, REG_DRAIN_FLAG}, 1, 32'h2));
+    tags.push_back(env.ahb.post({24'h0, REG_DRAIN_FLAG}, 0, 32'h0));
+    while (!env.ahb.done(tags[$]))
+      @(stepped);
+    env.ahb.pipelined = 0;
+    if (env.ahb.results[tags[1]].rdata != 32'h0 || env.ahb.results[tags[1]].done != env.ahb.results[tags[0]].done + 1)
+      fail("drain flag", $sformatf("read right behind the DRAIN_FLAG write reads %0h", env.ahb.results[tags[1]].rdata));
+    foreach (tags[i])
+      env.ahb.results.delete(tags[i]);
+    tags.delete();
+    wait_si("pair 1, DRAIN_FLAG written after FAULT_CLEAR", 1, 0, 13);
+    expect_si_held("pair 1 cleared", 4'b0000, 20);
+
+    // DRAIN_FLAG first: the latched mismatch still holds si_fault
+    drain_mismatch(2, 1, 1);
+    finish_drain(2, 1, 1);
+    wait_si("pair 2, drain mismatch", 2, 1, 13);
+    reg_write(REG_DRAIN_FLAG, 32'h4, error);
+    expect_drain_flag("pair 2 after DRAIN_FLAG alone", 4'h0);
+    expect_mismatch("pair 2 after DRAIN_FLAG alone", 2, 1);
+    expect_si_held("pair 2 after DRAIN_FLAG alone", 4'b0100, 40);
+    clear_faults(4'b0100);
+    wait_si("pair 2, FAULT_CLEAR after DRAIN_FLAG", 2, 0, 13);
+
+    // A new fault while the clear waits for DRAIN_FLAG cancels the clear
+    drain_mismatch(3, 1, 3);
+    finish_drain(3, 1, 3);
+    wait_si("pair 3, drain mismatch", 3, 1, 13);
+    clear_faults(4'b1000);
+    cause_error(3);
+    tick(40);
+    reg_write(REG_DRAIN_FLAG, 32'h8, error);
+    check_latched(3, 0, 1);
+    expect_si_held("pair 3 with a new fault", 4'b1000, 40);
+    clear_faults(4'b1000);
+    wait_si("pair 3, FAULT_CLEAR of the new fault", 3, 0, 13);
+
+    // Two pairs flagged, one cleared
+    drain_mismatch(0, 1, 1);
+    finish_drain(0, 1, 1);
+    drain_mismatch(2, 1, 1);
+    finish_drain(2, 1, 1);
+    expect_drain_flag("pairs 0 and 2 flagged", 4'b0101);
+    clear_faults(4'b0001);
+    clear_drain_flag(0);
+    expect_drain_flag("pair 0 cleared", 4'b0100);
+    expect_si_held("pair 2 still flagged", 4'b0100, 30);
+
+    // frst_n alone keeps the flag, and writes during the reset do nothing
+    @(stepped);
+    #0.1;
+    frst_n = 0;
+    tick(2);
+    void'(env.ahb.post({24'h0, REG_DRAIN_FLAG}, 1, 32'hF));
+    tags.push_back(env.ahb.post({24'h0, REG_FAULT_CLEAR}, 1, 32'hF));
+    tick(6);
+    release_frst();
+    while (!env.ahb.done(tags[$]))
+      @(stepped);
+    env.ahb.results.delete(tags[$]);
+    tags.delete();
+    wait_active();
+    for (int p = 0; p < PAIRS; p++)
+      env.pairs[p].set_mode(0, 1);
+    expect_drain_flag("pair 2 after frst_n", 4'b0100);
+    expect_mismatch("pair 2 after frst_n", 2, 1);
+    expect_si_held("pair 2 after frst_n", 4'b0100, 30);
+
+    // srst_n alone clears it
+    srst_pulse(4, 4);
+    wait_active();
+    tick(8);
+    expect_drain_flag("after srst_n", 4'h0);
+    check_latched(2, 0, 0);
+    expect_si_held("after srst_n", 4'b0000, 20);
+
+    // A drain mismatch while the aggregator is in reset is not flagged,
+    // and DRAIN_FLAG reads 0 through the reset
+    switch_pairs(4'b0001, 1, 2);
+    env.meshes[0].hold_responses = 1;
+    env.pairs[0].lead.issue(4'd1, 2'd0, env.pairs[0].lead.addr_base + 48'h4100);
+    tick(20);
+    env.directory.forget_port(0);
+    post_mode(0, 1, 2, tag);
+    wait_status(0, ST_SWITCHING, 1, 100);
+    fork
+      srst_pulse(12, 40);
+      begin
+        tick(12);
+        env.pairs[0].flip_at = cycle + 2;
+        for (int i = 0; i < 6; i++) begin
+          reg_read(REG_DRAIN_FLAG, value);
+          if (value != 32'h0)
+            fail("drain flag", $sformatf("DRAIN_FLAG reads %0h while srst_n is low", value));
+        end
+      end
+    join
+    wait_active();
+    tick(8);
+    if (!env.model.fenced[0])
+      fail("bench", "the checker's bundle during srst_n did not fence pair 0");
+    expect_drain_flag("mismatch during srst_n", 4'h0);
+    check_latched(0, 0, 0);
+    finish_drain(0, 1, 2);
+    expect_drain_flag("after the mismatch during srst_n", 4'h0);
+
+    // frst_n against a drain mismatch and against the two clears
+    for (int fall = 1; fall <= 2; fall++) begin
+      switch_pairs(4'b0010, 1, 2);
+      mismatch_against_frst(1, fall);
+    end
+    for (int phase = 1; phase >= 0; phase--) begin
+      switch_pairs(4'b0010, 1, 2);
+      writes_against_frst(1, phase);
+    end
+    expect_drain_flag("at the end", 4'h0);
+    expect_si_held("at the end", 4'b0000, 20);
+  endtask
diff --git a/tb/zingel_cds_tb.sv b/tb/zingel_cds_tb.sv
index 1b5ee49..47fa512 100644
--- a/tb/zingel_cds_tb.sv
+++ b/tb/zingel_cds_tb.sv
@@ -325,10 +325,14 @@ module zingel_cds_tb;
       "latency":   test_latency();
       "reset":     test_reset();
       "fault":     test_fault();
+      "drain_flag":       test_drain_flag();
+      "drain_flag_fault": test_drain_flag_fault();
       "ahb":       test_ahb();
       "model":     test_model();
       default:     fail("bench", {"unknown test ", test_name});
     endcase
     finish_run();
   end
+
+  `include "zingel_cds_eco_b_tests.svh"
 endmodule
diff --git a/tb/zingel_cds_tests.svh b/tb/zingel_cds_tests.svh
index 4b70275..831705b 100644
--- a/tb/zingel_cds_tests.svh
+++ b/tb/zingel_cds_tests.svh
@@ -603,6 +603,7 @@
     resume_pair(p, lockstep, lag_value);
     check_latched(p, 1, 0);
     clear_faults(4'(1 << p));
+    clear_drain_flag(p);
     env.pairs[p].set_idle();
   endtask
 
@@ -641,6 +642,7 @@
     resume_pair(p, lockstep, lag_value);
     check_latched(p, 1, 0);
     clear_faults(4'(1 << p));
+    clear_drain_flag(p);
     pair.set_idle();
   endtask
 
@@ -949,6 +951,7 @@
                                pair.lead.got_snp - snoops_before));
     check_latched(p, 1, 0);
     clear_faults(4'(1 << p));
+    clear_drain_flag(p);
     pair.set_idle();
   endtask
 
