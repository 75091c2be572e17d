// ==============================================================
// zingel_cds_tests.svh   Runs of the testbench, one task each
// ==============================================================

  // ============================================================
  // Helpers
  // ============================================================

  localparam int MESH_ROUND_TRIP = 14;
  localparam int MESH_REQ        = 0;
  localparam int MESH_WDAT       = 1;
  localparam int MESH_SRSP       = 2;

  task automatic tick(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_active();
    while (!env.model.active() || !env.model.fault_side_active())
      @(stepped);
  endtask

  // Both resets fall before the first clock edge, so that the reset
  // synchronizers see an edge in every simulator
  task automatic power_on();
    #0.1;
    frst_n = 0;
    srst_n = 0;
    tick(24);
    #0.2;
    srst_n = 1;
    frst_n = 1;
    wait_active();
    tick(4);
  endtask

  task automatic ahb_access(bit [31:0] addr, bit write, bit [31:0] wdata, output bit error,
                            output bit [31:0] rdata, input bit [2:0] size = 3'd2);
    int tag;
    tag = env.ahb.post(addr, write, wdata, size);
    while (!env.ahb.done(tag))
      @(stepped);
    error = env.ahb.results[tag].error;
    rdata = env.ahb.results[tag].rdata;
    env.ahb.results.delete(tag);
  endtask

  task automatic reg_write(bit [7:0] offset, bit [31:0] data, output bit error);
    bit [31:0] unused;
    ahb_access({24'h0, offset}, 1, data, error, unused);
  endtask

  task automatic reg_read(bit [7:0] offset, output bit [31:0] data);
    bit error;
    ahb_access({24'h0, offset}, 0, 32'h0, error, data);
    if (error)
      fail("ahb", $sformatf("read of offset %0h got ERROR", offset));
  endtask

  task automatic wait_status(int p, int field, bit value, int timeout);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_PAIR_STATUS, status);
      if (status[8 * p + field] == value)
        return;
      if (cycle - start > timeout) begin
        fail("status", $sformatf("pair %0d status bit %0d not %0d after %0d cycles (%0h)%s",
                                 p, field, value, timeout, status, env.describe()));
        return;
      end
      tick(4);
    end
  endtask

  task automatic clear_faults(bit [3:0] which);
    bit error;
    reg_write(REG_FAULT_CLEAR, {28'h0, which}, error);
  endtask

  task automatic check_latched(int p, bit mismatch, bit protocol);
    bit [31:0] value;
    reg_read(REG_FAULT_STATUS, value);
    if (value[4 + p] != mismatch || value[8 + p] != protocol)
      fail("fault", $sformatf("pair %0d FAULT_STATUS %0h, expected MISMATCH %0d ERROR %0d", p, value,
                              mismatch, protocol));
  endtask

  // Switch the pairs of a mask as software does: stop requests, write
  // PAIR_MODE, wait for WAIT_RESUME, set the cluster, write RESUME
  task automatic switch_pairs(bit [3:0] which, bit lockstep, int lag_value, int timeout = 4000);
    bit error;
    bit [31:0] status;
    bit [3:0] waiting;
    longint start;
    for (int p = 0; p < PAIRS; p++) begin
      if (which[p]) begin
        env.pairs[p].stop_requests();
        env.directory.forget_port(p);
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (which[p]) begin
        reg_write(REG_PAIR_MODE0 + 8'(4 * p), {29'h0, 2'(lag_value - 1), lockstep}, error);
        if (error)
          fail("switch", $sformatf("PAIR_MODE%0d write refused", p));
      end
    end
    waiting = which;
    start = cycle;
    while (waiting != 4'h0) begin
      reg_read(REG_PAIR_STATUS, status);
      for (int p = 0; p < PAIRS; p++) begin
        if (waiting[p] && status[8 * p + ST_WAIT_RESUME]) begin
          waiting[p] = 0;
          env.pairs[p].lead.reset_state();
          env.pairs[p].other.reset_state();
          env.pairs[p].set_mode(lockstep, lag_value);
        end
      end
      if (cycle - start > timeout) begin
        fail("switch", $sformatf("drain of pairs %b did not complete in %0d cycles%s", waiting, timeout,
                                 env.describe()));
        return;
      end
    end
    reg_write(REG_PAIR_CTRL, {24'h0, which, 4'h0}, error);
    tick(12);
    reg_read(REG_PAIR_STATUS, status);
  endtask

  // Restart as a joint procedure: cores held, FENCE_IDLE, RESTART, release.
  // With snoops set, the mesh sends one snoop in each cycle after RESTART.
  task automatic restart_pair(int p, int timeout = 3000, int snoops = 0);
    bit error;
    env.hold_pair(p, 1);
    wait_status(p, ST_FENCE_IDLE, 1, timeout);
    reg_write(REG_PAIR_CTRL, 32'(1 << p), error);
    for (int i = 0; i < snoops; i++) begin
      void'(env.meshes[p].send_snoop(2'b01, 48'h0400_A000 + 48'(i * 64)));
      tick(1);
    end
    wait_status(p, ST_FENCED, 0, 200);
    env.pairs[p].set_mode(env.pairs[p].lockstep, env.pairs[p].lag);
    env.hold_pair(p, 0);
  endtask

  task automatic quiesce(int timeout = 5000);
    longint start;
    start = cycle;
    env.all_quiet();
    while (!env.idle()) begin
      tick(1);
      if (cycle - start > timeout) begin
        fail("quiesce", {"traffic did not drain:", env.describe()});
        return;
      end
    end
    tick(40);
  endtask

  task automatic wait_until_fenced(int p, int timeout);
    longint start;
    start = cycle;
    while (!env.model.fenced[p] && cycle - start < timeout)
      tick(1);
    if (!env.model.fenced[p])
      fail("bench", $sformatf("pair %0d: injected checker fault never produced a mismatch", p));
  endtask

  task automatic finish_run();
    bit [31:0] value;
    int total;
    quiesce();
    reg_read(REG_FAULT_STATUS, value);
    reg_read(REG_PAIR_STATUS, value);
    env.model.final_checks();
    total = 0;
    foreach (env.model.checked[k])
      total += env.model.checked[k];
    $display("NOTE checked flits: req %0d wdat %0d srsp %0d rsp %0d snp %0d; compares %0d; merged %0d poisoned %0d untargeted %0d; completion beats %0d; AHB transfers %0d; order checks %0d",
             env.model.checked[0], env.model.checked[1], env.model.checked[2], env.model.checked[3],
             env.model.checked[4], env.model.compares, env.model.merged, env.model.poisoned,
             env.model.untargeted, env.model.completion_beats, env.model.ahb_checked,
             env.model.order_checks);
    $display("NOTE largest latencies: req %0d wdat %0d srsp %0d rsp %0d snp %0d cycles",
             env.model.latency_max[0], env.model.latency_max[1], env.model.latency_max[2],
             env.model.latency_max[3], env.model.latency_max[4]);
    if (total == 0 || env.model.ahb_checked == 0)
      fail("bench", "the run checked no traffic");
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic void expect_at_least(string what, int value, int least);
    if (value < least)
      fail("bench", $sformatf("%s: %0d, at least %0d expected", what, value, least));
  endfunction

  // ============================================================
  // Lockstep at L = 1 and 4, mismatch inside a write burst
  // ============================================================

  task automatic mismatch_in_burst(int p, int beat);
    bit error;
    cds_pair_agent pair;
    int snoops_before;
    int poisoned_before;
    int mismatches_before;
    longint start;
    pair = env.pairs[p];
    poisoned_before = env.model.poisoned;
    mismatches_before = env.model.mismatches[p];

    // A snoop that the lead holds unanswered
    pair.lead.hold_answers = 1;
    snoops_before = pair.lead.got_snp;
    void'(env.meshes[p].send_snoop(2'b01, 48'h0400_2000));
    start = cycle;
    while (pair.lead.got_snp == snoops_before && cycle - start < 200)
      tick(1);
    if (pair.lead.got_snp == snoops_before)
      fail("bench", $sformatf("pair %0d: snoop never reached the lead", p));

    pair.lead.write_percent = 80;
    pair.lead.max_len = 3;
    pair.corrupt_beat = beat;
    wait_until_fenced(p, 4000);
    note($sformatf("pair %0d mismatch on beat %0d of a write, %0d completion beats so far", p, beat,
                   env.model.completion_beats));

    // RESTART before FENCE_IDLE is ignored: responses are held so that the
    // pair still has transactions outstanding
    env.meshes[p].hold_responses = 1;
    tick(6);
    if (!env.model.pair_idle(p)) begin
      reg_write(REG_PAIR_CTRL, 32'(1 << p), error);
      tick(10);
      wait_status(p, ST_FENCED, 1, 20);
    end
    env.meshes[p].hold_responses = 0;

    // The cores carry on with the credits they hold, then software resets them
    env.hold_pair(p, 1);
    void'(env.meshes[p].send_snoop(2'b01, 48'h0400_2040));
    void'(env.meshes[p].send_snoop(2'b11, 48'h0400_2080));
    void'(env.meshes[p].send_snoop(2'b10, 48'h0400_20C0));
    tick(60);
    restart_pair(p, 3000, 10);
    if (env.model.mismatches[p] != mismatches_before + 1)
      fail("bench", $sformatf("pair %0d: %0d mismatches for one injected fault", p,
                              env.model.mismatches[p] - mismatches_before));
    expect_at_least($sformatf("pair %0d poisoned snoop answers", p), env.model.poisoned - poisoned_before, 3);
    pair.set_random(30);
  endtask

  task automatic test_lockstep();
    power_on();
    switch_pairs(4'b0011, 1, 1);
    switch_pairs(4'b1100, 1, 4);
    env.all_random(30, 3);
    tick(1500);

    mismatch_in_burst(0, 1);
    mismatch_in_burst(1, 2);
    mismatch_in_burst(2, 3);
    mismatch_in_burst(3, 0);
    expect_at_least("completion beats", env.model.completion_beats, 3);
    tick(800);

    quiesce();
    for (int p = 0; p < PAIRS; p++)
      check_latched(p, 1, 0);
    clear_faults(4'hF);
    tick(80);
    for (int p = 0; p < PAIRS; p++)
      check_latched(p, 0, 0);
    env.all_random(30, 3);
    tick(400);
  endtask

  // ============================================================
  // Compare cases: stop, drift, valid only, payload under low valid
  // ============================================================

  task automatic checker_fault(int p, string kind);
    cds_pair_agent pair;
    int count_before;
    pair = env.pairs[p];
    count_before = env.model.mismatches[p];
    case (kind)
      "stop":   pair.stop_from = cycle + 2;
      "drift":  pair.drift_from = cycle + 2;
      "valid":  pair.drop_valid = 1;
      "answer": begin
        pair.drop_answer = 1;
        void'(env.meshes[p].send_snoop(2'b01, 48'h0400_3000));
      end
      default: fail("bench", {"unknown checker fault ", kind});
    endcase
    wait_until_fenced(p, 3000);
    note($sformatf("pair %0d (L = %0d) fenced after checker fault '%s'", p, pair.lag, kind));
    tick(8);
    restart_pair(p);
    if (env.model.mismatches[p] != count_before + 1)
      fail("bench", $sformatf("pair %0d: %0d mismatches for one checker fault", p,
                              env.model.mismatches[p] - count_before));
    pair.set_random(30);
  endtask

  task automatic test_compare();
    bit [31:0] value;
    power_on();
    switch_pairs(4'b0101, 1, 1);
    switch_pairs(4'b1010, 1, 4);

    // Payloads under a low valid differ all the time: no fault may follow
    env.all_random(30, 3);
    tick(1200);
    reg_read(REG_FAULT_STATUS, value);
    reg_read(REG_PAIR_STATUS, value);

    checker_fault(0, "stop");
    checker_fault(1, "drift");
    checker_fault(2, "valid");
    checker_fault(3, "answer");
    tick(300);
    checker_fault(1, "stop");
    checker_fault(2, "drift");
    checker_fault(3, "valid");
    checker_fault(0, "answer");
    tick(400);
    quiesce();
    clear_faults(4'hF);
    tick(80);
  endtask

  // ============================================================
  // Split mode: random traffic, shared line, full tracker
  // ============================================================

  task automatic test_split();
    cds_core_agent first;
    cds_core_agent second;
    bit [47:0] line;
    int siblings;
    int snoops_before;
    int stalled;
    int sent_before;
    longint start;
    power_on();
    env.all_random(30, 3);
    for (int p = 0; p < PAIRS; p++) begin
      env.pairs[p].lead.shared_percent = 20;
      env.pairs[p].other.shared_percent = 20;
    end
    tick(2000);
    quiesce();
    expect_at_least("directory snoops between agents of one pair", env.directory.sibling_snoops, 1);

    // Two agents of pair 2 share one line through the directory
    first = env.pairs[2].lead;
    second = env.pairs[2].other;
    line = env.directory.line_addr(15);
    first.issue(4'd2, 2'd3, line);
    tick(80);
    siblings = env.directory.sibling_snoops;
    snoops_before = second.got_snp;
    second.issue(4'd2, 2'd3, line);
    tick(120);
    if (env.directory.sibling_snoops != siblings + 1)
      fail("split", "second agent's read of a shared line did not snoop the first agent");
    if (second.got_snp != snoops_before)
      fail("split", "snoop for agent 0 reached the core of agent 1");
    if (second.txn_count != 0)
      fail("split", "second agent's read never completed");

    // Tracker full of writes that wait for data, then snoops
    first = env.pairs[1].lead;
    second = env.pairs[1].other;
    first.write_percent = 100;
    second.write_percent = 100;
    first.req_percent = 100;
    second.req_percent = 100;
    first.hold_wdat = 1;
    second.hold_wdat = 1;
    stalled = 0;
    sent_before = 0;
    start = cycle;
    while (stalled < 60 && cycle - start < 3000) begin
      tick(1);
      if (first.sent_req + second.sent_req == sent_before)
        stalled++;
      else
        stalled = 0;
      sent_before = first.sent_req + second.sent_req;
    end
    note($sformatf("pair 1 tracker holds %0d writes that wait for data", env.meshes[1].live_txns()));
    expect_at_least("writes outstanding with the tracker full", env.meshes[1].live_txns(), 32);
    first.req_percent = 0;
    second.req_percent = 0;
    tick(4);
    if (first.req_credits == 0) begin
      first.inject = 2;
      tick(30);
    end else begin
      fail("split", "request credits returned while the tracker is full");
    end
    void'(env.meshes[1].send_snoop(2'b01, 48'h0400_4000));
    void'(env.meshes[1].send_snoop(2'b10, 48'h0400_4040));
    void'(env.meshes[1].send_snoop(2'b11, 48'h0400_4080));
    void'(env.meshes[1].send_snoop(2'b00, 48'h0400_40C0));
    start = cycle;
    while (env.meshes[1].live_snoops() != 0 && cycle - start < 400)
      tick(1);
    if (env.meshes[1].live_snoops() != 0)
      fail("split", "snoop answers held up while the tracker is full of writes");
    first.hold_wdat = 0;
    second.hold_wdat = 0;
    quiesce();
    check_latched(1, 0, 1);
    clear_faults(4'b0010);
    tick(80);

    env.all_random(35, 4);
    tick(800);
  endtask

  // ============================================================
  // Mode switches under traffic
  // ============================================================

  task automatic test_switch();
    bit error;
    bit [31:0] status;
    power_on();
    env.all_random(30, 3);
    tick(400);

    // Unequal credit use, then split to lockstep with snoops every few cycles
    env.pairs[0].lead.req_percent = 90;
    env.pairs[0].other.req_percent = 5;
    env.pairs[1].lead.req_percent = 5;
    env.pairs[1].other.req_percent = 90;
    tick(40);
    env.meshes[0].snoop_percent = 40;
    env.meshes[1].snoop_percent = 40;
    env.meshes[1].hold_responses = 1;
    fork
      begin
        tick(30);
        env.meshes[1].hold_responses = 0;
      end
    join_none
    switch_pairs(4'b0011, 1, 2);
    env.pairs[0].set_random(30);
    env.pairs[1].set_random(30);
    env.meshes[0].snoop_percent = 3;
    env.meshes[1].snoop_percent = 3;
    tick(600);

    // A second PAIR_MODE write while the switch is in progress is refused
    env.pairs[2].stop_requests();
    env.meshes[2].hold_responses = 1;
    reg_write(REG_PAIR_MODE0 + 8'd8, 32'h7, error);
    tick(3);
    reg_write(REG_PAIR_MODE0 + 8'd8, 32'h1, error);
    if (!error)
      fail("switch", "PAIR_MODE write during SWITCHING was not refused");
    reg_write(REG_PAIR_CTRL, 32'h40, error);
    env.meshes[2].hold_responses = 0;
    wait_status(2, ST_WAIT_RESUME, 1, 4000);
    reg_write(REG_PAIR_MODE0 + 8'd8, 32'h3, error);
    if (!error)
      fail("switch", "PAIR_MODE write during WAIT_RESUME was not refused");
    env.pairs[2].lead.reset_state();
    env.pairs[2].other.reset_state();
    env.pairs[2].set_mode(1, 4);
    reg_write(REG_PAIR_CTRL, 32'h40, error);
    tick(12);
    env.pairs[2].set_random(30);
    tick(400);

    // Lockstep to split on two pairs at once, snoops in every stage
    env.meshes[0].snoop_percent = 50;
    env.meshes[1].snoop_percent = 50;
    env.pairs[0].lead.req_percent = 80;
    tick(20);
    switch_pairs(4'b0011, 0, 1);
    env.pairs[0].set_random(30);
    env.pairs[1].set_random(30);
    env.meshes[0].snoop_percent = 3;
    env.meshes[1].snoop_percent = 3;
    tick(600);

    // A core flit count_before RESUME is a protocol error
    env.pairs[3].stop_requests();
    reg_write(REG_PAIR_MODE0 + 8'd12, 32'h4, error);
    wait_status(3, ST_WAIT_RESUME, 1, 4000);
    env.pairs[3].lead.reset_state();
    env.pairs[3].other.reset_state();
    env.pairs[3].other.inject = 1;
    tick(40);
    check_latched(3, 0, 1);
    env.pairs[3].set_mode(0, 3);
    reg_write(REG_PAIR_CTRL, 32'h80, error);
    tick(12);
    reg_read(REG_PAIR_STATUS, status);
    env.pairs[3].set_random(20);
    tick(600);
    quiesce();
    clear_faults(4'b1000);
    tick(80);

    drain_with_tracker_full(0, 1, 2);
    fence_in_drain(2, 0, 1);
    fence_in_hold(0, 1, 3);
    lag_change_before_resume(0, 4);
    restart_snoops_in_hold(0);
    for (int back = 2; back >= 1; back--) begin
      fence_at_switch_end(0, back, 1);
      fence_at_switch_end(0, back, 0);
    end
    for (int which = 0; which < 3; which++)
      flit_around_resume(0, which);
    mode_write_in_stream(1);
    env.all_random(25, 3);
    tick(400);
    quiesce();
    clear_faults(4'hF);
    tick(80);
  endtask

  // ============================================================
  // Switch cases: full tracker, fences, lag set before RESUME
  // ============================================================

  // Both cores fill the tracker with reads that the mesh holds, so a core
  // stands at 0 request credits when PAIR_MODE is written
  task automatic drain_with_tracker_full(int p, bit lockstep, int lag_value);
    cds_core_agent first;
    cds_core_agent second;
    int tag;
    int stalled;
    int sent_before;
    longint start;
    first = env.pairs[p].lead;
    second = env.pairs[p].other;
    env.meshes[p].hold_responses = 1;
    first.set_random(100);
    second.set_random(100);
    first.write_percent = 0;
    second.write_percent = 0;
    stalled = 0;
    sent_before = 0;
    start = cycle;
    while (stalled < 40 && cycle - start < 2000) begin
      tick(1);
      if (first.sent_req + second.sent_req == sent_before)
        stalled++;
      else
        stalled = 0;
      sent_before = first.sent_req + second.sent_req;
    end
    expect_at_least("reads outstanding before the drain", env.meshes[p].live_txns(), 64);
    if (first.req_credits != 0 && second.req_credits != 0)
      fail("switch", $sformatf("pair %0d: no core at 0 request credits with the tracker full (%0d, %0d)", p,
                               first.req_credits, second.req_credits));
    env.pairs[p].stop_requests();
    env.directory.forget_port(p);
    post_mode(p, lockstep, lag_value, tag);
    tick(40);
    env.meshes[p].hold_responses = 0;
    resume_pair(p, lockstep, lag_value);
    env.pairs[p].set_idle();
  endtask

  // A mismatch while the drain waits for responses; the switch completes after RESTART
  task automatic fence_in_drain(int p, bit lockstep, int lag_value);
    bit [31:0] status;
    int tag;
    env.pairs[p].set_random(60);
    env.meshes[p].hold_responses = 1;
    tick(60);
    env.pairs[p].stop_requests();
    env.directory.forget_port(p);
    post_mode(p, lockstep, lag_value, tag);
    wait_status(p, ST_SWITCHING, 1, 100);
    env.pairs[p].flip_at = cycle + 3;
    wait_until_fenced(p, 40);
    tick(20);
    reg_read(REG_PAIR_STATUS, status);
    if (!status[8 * p + ST_SWITCHING] || !status[8 * p + ST_FENCED])
      fail("switch", $sformatf("pair %0d fenced in a drain shows %0h, SWITCHING and FENCED expected", p,
                               status[8 * p +: 8]));
    env.meshes[p].hold_responses = 0;
    restart_pair(p);
    resume_pair(p, lockstep, lag_value);
    check_latched(p, 1, 0);
    clear_faults(4'(1 << p));
    env.pairs[p].set_idle();
  endtask

  // A snoop left unanswered keeps the pair in HOLD with new snoops held;
  // a mismatch then must answer both poisoned and let the switch finish
  task automatic fence_in_hold(int p, bit lockstep, int lag_value);
    cds_pair_agent pair;
    int tag;
    int snoops_before;
    int poisoned_before;
    longint start;
    pair = env.pairs[p];
    if (!pair.lockstep)
      fail("bench", $sformatf("pair %0d must be in lockstep for a fence in HOLD", p));
    poisoned_before = env.model.poisoned;
    pair.stop_requests();
    env.directory.forget_port(p);
    pair.lead.hold_answers = 1;
    snoops_before = pair.lead.got_snp;
    void'(env.meshes[p].send_snoop(2'b01, 48'h0400_A400));
    start = cycle;
    while (pair.lead.got_snp == snoops_before && cycle - start < 100)
      tick(1);
    post_mode(p, lockstep, lag_value, tag);
    tick(30);
    snoops_before = pair.lead.got_snp;
    void'(env.meshes[p].send_snoop(2'b01, 48'h0400_A440));
    tick(30);
    if (pair.lead.got_snp != snoops_before)
      fail("switch", $sformatf("pair %0d: snoop reached the lead during HOLD", p));
    pair.flip_at = cycle + 2;
    wait_until_fenced(p, 40);
    wait_snoops_answered(p, 200, "fence in HOLD");
    expect_at_least("poisoned answers of a pair fenced in HOLD", env.model.poisoned - poisoned_before, 2);
    restart_pair(p);
    resume_pair(p, lockstep, lag_value);
    check_latched(p, 1, 0);
    clear_faults(4'(1 << p));
    pair.set_idle();
  endtask

  // The cluster takes the new lag a while before RESUME, with snoops held
  // across it; the pair must not fence afterwards
  task automatic lag_change_before_resume(int p, int lag_value);
    cds_pair_agent pair;
    bit error;
    bit [31:0] value;
    int tag;
    int snoops_before;
    int mismatches_before;
    pair = env.pairs[p];
    mismatches_before = env.model.mismatches[p];
    pair.stop_requests();
    env.directory.forget_port(p);
    post_mode(p, 1, lag_value, tag);
    wait_status(p, ST_WAIT_RESUME, 1, 400);
    snoops_before = pair.lead.got_snp;
    for (int i = 0; i < 3; i++)
      void'(env.meshes[p].send_snoop(2'b01, 48'h0400_A480 + 48'(i * 64)));
    tick(30);
    pair.lead.reset_state();
    pair.other.reset_state();
    pair.set_mode(1, lag_value);
    tick(30);
    if (pair.lead.got_snp != snoops_before)
      fail("switch", $sformatf("pair %0d: held snoops reached the cores before RESUME", p));
    reg_write(REG_PAIR_CTRL, 32'(1 << (4 + p)), error);
    wait_snoops_answered(p, 200, "snoops held until RESUME");
    pair.set_random(40);
    tick(400);
    reg_read(REG_FAULT_STATUS, value);
    if (env.model.mismatches[p] != mismatches_before || value[4 + p])
      fail("switch", $sformatf("pair %0d fenced after the lag changed before RESUME", p));
    pair.set_idle();
  endtask

  // ============================================================
  // End of a switch: cycle w, late fences, flits before RESUME,
  // snoops after RESTART, request credits after PAIR_MODE
  // ============================================================

  // PAIR_MODE write whose address phase is in the given cycle, followed
  // back to back by reads of one register
  task automatic mode_write_then_reads(int p, bit lockstep, int lag_value, longint address, bit [7:0] offset,
                                       int count, output ahb_result_t reads [$]);
    int tags [$];
    wait_ahb_idle();
    if (cycle >= address - 1)
      fail("bench", $sformatf("PAIR_MODE%0d write due in cycle %0d, now %0d", p, address, cycle));
    tick(int'(address - 1 - cycle));
    env.ahb.pipelined = 1;
    tags.push_back(env.ahb.post({24'h0, REG_PAIR_MODE0 + 8'(4 * p)}, 1, {29'h0, 2'(lag_value - 1), lockstep}));
    for (int i = 0; i < count; i++)
      tags.push_back(env.ahb.post({24'h0, offset}, 0, 32'h0));
    while (!env.ahb.done(tags[$]))
      @(stepped);
    env.ahb.pipelined = 0;
    if (env.ahb.results[tags[0]].done - 1 != address || env.ahb.results[tags[0]].error)
      fail("bench", $sformatf("PAIR_MODE%0d write in cycle %0d, not %0d, or refused", p,
                              env.ahb.results[tags[0]].done - 1, address));
    reads.delete();
    foreach (tags[i]) begin
      if (i > 0)
        reads.push_back(env.ahb.results[tags[i]]);
      env.ahb.results.delete(tags[i]);
    end
  endtask

  // Register write whose address phase is in the given cycle; returns
  // its data phase
  task automatic write_at(bit [7:0] offset, bit [31:0] data, longint address, output longint data_phase);
    int tag;
    wait_ahb_idle();
    if (cycle >= address - 1)
      fail("bench", $sformatf("write of offset %0h due in cycle %0d, now %0d", offset, address, cycle));
    tick(int'(address - 1 - cycle));
    tag = env.ahb.post({24'h0, offset}, 1, data);
    while (!env.ahb.done(tag))
      @(stepped);
    data_phase = env.ahb.results[tag].done;
    if (data_phase - 1 != address || env.ahb.results[tag].error)
      fail("bench", $sformatf("write of offset %0h in cycle %0d, not %0d, or refused", offset, data_phase - 1,
                              address));
    env.ahb.results.delete(tag);
  endtask

  // Cycles from the PAIR_MODE address phase of a quiet pair to w, the
  // first PAIR_STATUS address phase that shows WAIT_RESUME. The pair is
  // resumed in the new mode.
  task automatic quiet_switch_length(int p, bit lockstep, int lag_value, output int length);
    ahb_result_t reads [$];
    longint address;
    env.pairs[p].stop_requests();
    env.directory.forget_port(p);
    address = cycle + 12;
    mode_write_then_reads(p, lockstep, lag_value, address, REG_PAIR_STATUS, 30, reads);
    length = -1;
    foreach (reads[i]) begin
      if (length < 0 && reads[i].rdata[8 * p + ST_WAIT_RESUME])
        length = int'(reads[i].done - 1 - address);
    end
    if (length < 0)
      fail("switch", $sformatf("pair %0d: quiet switch showed no WAIT_RESUME within 30 reads", p));
    resume_pair(p, lockstep, lag_value);
  endtask

  function automatic void expect_status(string step, int p, bit [31:0] status, bit switching, bit waiting,
                                        bit fenced);
    if (status[8 * p + ST_SWITCHING] != switching || status[8 * p + ST_WAIT_RESUME] != waiting
        || status[8 * p + ST_FENCED] != fenced)
      fail("switch", $sformatf("%s: PAIR_STATUS byte %0h, SWITCHING %0d WAIT_RESUME %0d FENCED %0d expected", step,
                               status[8 * p +: 8], switching, waiting, fenced));
  endfunction

  // A checker bundle in w - 2 or w - 1 fences the pair too late to stop
  // the switch. RESUME and RESTART are then taken in either order, and
  // the pair comes back with full credits and switches again.
  task automatic fence_at_switch_end(int p, int back, bit resume_first);
    cds_pair_agent pair;
    ahb_result_t reads [$];
    bit [31:0] status;
    bit [31:0] value;
    bit error;
    int length;
    int again;
    int lag_value;
    longint address;
    string step;
    pair = env.pairs[p];
    lag_value = pair.lag;
    env.meshes[p].snoop_percent = 0;
    step = $sformatf("pair %0d, checker bundle in w - %0d, %s first", p, back, resume_first ? "RESUME" : "RESTART");
    quiet_switch_length(p, 1, lag_value, length);
    address = cycle + 12;
    pair.flip_at = address + length - back;
    mode_write_then_reads(p, 1, lag_value, address, REG_PAIR_STATUS, 0, reads);
    wait_until_fenced(p, length + 10);
    tick(40);
    reg_read(REG_PAIR_STATUS, status);
    expect_status(step, p, status, 0, 1, 1);
    reg_read(REG_DRAIN_FLAG, value);
    if (value[p])
      fail("switch", $sformatf("%s: DRAIN_FLAG reads %0h after a mismatch outside the drain", step, value));

    if (resume_first) begin
      pair.lead.reset_state();
      pair.other.reset_state();
      pair.set_mode(1, lag_value);
      reg_write(REG_PAIR_CTRL, 32'(1 << (4 + p)), error);
      tick(4);
      reg_read(REG_PAIR_STATUS, status);
      expect_status({step, ", after RESUME"}, p, status, 0, 0, 1);
      restart_pair(p);
    end else begin
      restart_pair(p);
      reg_read(REG_PAIR_STATUS, status);
      expect_status({step, ", after RESTART"}, p, status, 0, 1, 0);
      resume_pair(p, 1, lag_value);
    end
    reg_read(REG_PAIR_STATUS, status);
    expect_status({step, ", after both"}, p, status, 0, 0, 0);
    if (status[8 * p + ST_FENCE_IDLE] || status[8 * p + ST_LOCKSTEP] != 1)
      fail("switch", $sformatf("%s: PAIR_STATUS byte %0h after both writes", step, status[8 * p +: 8]));
    check_latched(p, 1, 0);
    clear_faults(4'(1 << p));

    // Traffic, then every credit home and a further switch
    pair.set_random(40);
    tick(300);
    quiesce();
    if (pair.lead.req_credits != CORE_CREDITS || pair.lead.wdat_credits != CORE_CREDITS
        || pair.lead.srsp_credits != CORE_CREDITS)
      fail("switch", $sformatf("%s: lead holds %0d/%0d/%0d credits after traffic", step, pair.lead.req_credits,
                               pair.lead.wdat_credits, pair.lead.srsp_credits));
    quiet_switch_length(p, 1, lag_value, again);
    if (again != length)
      fail("switch", $sformatf("%s: the next quiet switch took %0d cycles to WAIT_RESUME, %0d before", step, again,
                               length));
    check_latched(p, 0, 0);
  endtask

  // A lockstep pair fenced in HOLD is restarted with its cores in reset.
  // With r the RESTART data phase, a snoop entering in r + 4 is answered
  // poisoned, and those entering in r + 5 and r + 20 are held until RESUME.
  task automatic restart_snoops_in_hold(int p);
    cds_pair_agent pair;
    bit [31:0] status;
    bit error;
    int tag;
    int lag_value;
    int snoops_before;
    int ids [3];
    int offsets [3] = '{4, 5, 20};
    longint entered [3];
    int answers [3];
    int poisoned [3];
    longint start;
    longint restart;
    pair = env.pairs[p];
    lag_value = pair.lag;
    if (!pair.lockstep)
      fail("bench", $sformatf("pair %0d must be in lockstep for a fence in HOLD", p));
    env.meshes[p].snoop_percent = 0;
    pair.stop_requests();
    env.directory.forget_port(p);

    // An unanswered snoop keeps the pair in HOLD
    pair.lead.hold_answers = 1;
    snoops_before = pair.lead.got_snp;
    void'(env.meshes[p].send_snoop(2'b01, 48'h0400_A500));
    start = cycle;
    while (pair.lead.got_snp == snoops_before && cycle - start < 100)
      tick(1);
    post_mode(p, 1, lag_value, tag);
    tick(30);
    reg_read(REG_PAIR_STATUS, status);
    expect_status($sformatf("pair %0d in HOLD", p), p, status, 1, 0, 0);
    pair.flip_at = cycle + 2;
    wait_until_fenced(p, 40);
    wait_snoops_answered(p, 200, "fence in HOLD before RESTART");

    // RESTART with the cores in reset, snoops around r + 4
    env.hold_pair(p, 1);
    wait_status(p, ST_FENCE_IDLE, 1, 3000);
    snoops_before = pair.lead.got_snp;
    foreach (ids[i]) begin
      ids[i] = -1;
      entered[i] = -1;
      answers[i] = 0;
      poisoned[i] = 0;
    end
    write_at(REG_PAIR_CTRL, 32'(1 << p), cycle + 4, restart);
    while (cycle < restart + 60) begin
      foreach (ids[i]) begin
        if (cycle == restart + offsets[i] - 1)
          ids[i] = env.meshes[p].send_snoop(2'b01, 48'h0400_A540 + 48'(i * 64));
      end
      tick(1);
      foreach (ids[i]) begin
        if (ids[i] >= 0 && env.mi[p].snp_valid && env.mi[p].snp_flit[5:0] == 6'(ids[i]) && entered[i] < 0)
          entered[i] = cycle;
        if (ids[i] >= 0 && env.mo[p].srsp_valid === 1'b1 && env.mo[p].srsp_flit[5:0] === 6'(ids[i])) begin
          answers[i]++;
          poisoned[i] += int'(env.mo[p].srsp_flit[9] === 1'b1);
        end
      end
    end
    foreach (ids[i]) begin
      if (entered[i] != restart + offsets[i])
        fail("bench", $sformatf("pair %0d: snoop meant for r + %0d entered in r + %0d", p, offsets[i],
                                entered[i] - restart));
    end
    if (answers[0] != 1 || poisoned[0] != 1)
      fail("switch", $sformatf("pair %0d: snoop in r + 4 got %0d answers, %0d poisoned, one poisoned expected", p,
                               answers[0], poisoned[0]));
    for (int i = 1; i < 3; i++) begin
      if (answers[i] != 0)
        fail("switch", $sformatf("pair %0d: snoop in r + %0d answered before RESUME", p, offsets[i]));
    end

    // SWITCHING until WAIT_RESUME, no snoop at a core before RESUME
    start = cycle;
    forever begin
      reg_read(REG_PAIR_STATUS, status);
      if (status[8 * p + ST_WAIT_RESUME]) begin
        expect_status($sformatf("pair %0d restarted in HOLD, at WAIT_RESUME", p), p, status, 0, 1, 0);
        break;
      end
      expect_status($sformatf("pair %0d restarted in HOLD", p), p, status, 1, 0, 0);
      if (cycle - start > 400) begin
        fail("switch", $sformatf("pair %0d: no WAIT_RESUME after RESTART", p));
        break;
      end
    end
    tick(20);
    if (pair.lead.got_snp != snoops_before)
      fail("switch", $sformatf("pair %0d: %0d snoops reached the lead between RESTART and RESUME", p,
                               pair.lead.got_snp - snoops_before));

    // RESUME releases both held snoops, answered once and not poisoned
    pair.lead.hold_answers = 0;
    env.hold_pair(p, 0);
    resume_pair(p, 1, lag_value);
    foreach (answers[i]) begin
      answers[i] = 0;
      poisoned[i] = 0;
    end
    repeat (100) begin
      tick(1);
      for (int i = 1; i < 3; i++) begin
        if (env.mo[p].srsp_valid === 1'b1 && env.mo[p].srsp_flit[5:0] === 6'(ids[i])) begin
          answers[i]++;
          poisoned[i] += int'(env.mo[p].srsp_flit[9] === 1'b1);
        end
      end
    end
    for (int i = 1; i < 3; i++) begin
      if (answers[i] != 1 || poisoned[i] != 0)
        fail("switch", $sformatf("pair %0d: held snoop of r + %0d got %0d answers, %0d poisoned after RESUME", p,
                                 offsets[i], answers[i], poisoned[i]));
    end
    if (pair.lead.got_snp - snoops_before != 2)
      fail("switch", $sformatf("pair %0d: %0d held snoops reached the lead after RESUME, 2 expected", p,
                               pair.lead.got_snp - snoops_before));
    check_latched(p, 1, 0);
    clear_faults(4'(1 << p));
    pair.set_idle();
  endtask

  // A quiet switch of a lockstep pair into split mode, with one read of
  // core 2p presented in w (which = 0), in the RESUME data phase (1) or
  // in the cycle after it (2). The first two are protocol errors and are
  // discarded, the third completes.
  task automatic flit_around_resume(int p, int which);
    cds_pair_agent pair;
    ahb_result_t reads [$];
    int length;
    int back_length;
    int lag_value;
    int issued;
    int responses_before;
    longint address;
    longint w;
    longint resume_address;
    longint resume_data;
    longint presented;
    string step;
    string names [3] = '{"in w", "in the RESUME data phase", "after the RESUME data phase"};
    pair = env.pairs[p];
    lag_value = pair.lag;
    step = $sformatf("pair %0d, read %s", p, names[which]);
    env.meshes[p].snoop_percent = 0;
    quiet_switch_length(p, 0, 1, length);
    quiet_switch_length(p, 1, lag_value, back_length);
    check_latched(p, 0, 0);

    // The cluster is set to split mode once the drain is over, a cycle
    // ahead of w, so that the read is the lead's alone
    pair.stop_requests();
    env.directory.forget_port(p);
    address = cycle + 12;
    w = address + length;
    env.model.wait_from[p] = w;
    presented = -1;
    issued = 0;
    responses_before = pair.lead.got_rsp;
    fork
      mode_write_then_reads(p, 0, 1, address, REG_PAIR_STATUS, length + 3, reads);
      begin
        while (cycle < w - 2)
          tick(1);
        pair.lead.reset_state();
        pair.other.reset_state();
        pair.set_mode(0, 1);
        tick(1);
        if (which == 0)
          pair.lead.inject = 1;
        tick(1);
        if (env.ci[2 * p].req_valid)
          presented = cycle;
      end
    join
    foreach (reads[i]) begin
      if (reads[i].done - 1 == w - 1 && reads[i].rdata[8 * p + ST_WAIT_RESUME]
          || reads[i].done - 1 == w && !reads[i].rdata[8 * p + ST_WAIT_RESUME])
        fail("switch", $sformatf("%s: PAIR_STATUS read in cycle %0d shows byte %0h, w is %0d", step,
                                 reads[i].done - 1, reads[i].rdata[8 * p +: 8], w));
    end
    if (which == 0 && presented != w)
      fail("bench", $sformatf("%s: read presented in cycle %0d, w is %0d", step, presented, w));
    tick(10);
    resume_address = cycle + 6;
    fork
      write_at(REG_PAIR_CTRL, 32'(1 << (4 + p)), resume_address, resume_data);
      if (which > 0) begin
        tick(int'(resume_address + which - 1 - cycle));
        if (which == 1)
          pair.lead.inject = 1;
        else
          pair.lead.issue(4'd1, 2'd0, pair.lead.addr_base + 48'h5000);
        tick(1);
        if (env.ci[2 * p].req_valid)
          presented = cycle;
      end
    join
    if (which > 0 && presented != resume_data + which - 1)
      fail("bench", $sformatf("%s: read presented in cycle %0d, RESUME data phase %0d", step, presented,
                              resume_data));
    repeat (40) begin
      tick(1);
      if (env.mo[p].req_valid === 1'b1)
        issued++;
    end
    if (issued != int'(which == 2))
      fail("switch", $sformatf("%s: %0d requests on the mesh port, %0d expected", step, issued, int'(which == 2)));
    check_latched(p, 0, which < 2);
    if (which == 2 && pair.lead.got_rsp == responses_before)
      fail("switch", $sformatf("%s: no response", step));
    clear_faults(4'(1 << p));
    tick(20);
    check_latched(p, 0, 0);
    quiet_switch_length(p, 1, lag_value, back_length);

    // The discarded read spent a request credit that no pulse has given
    // back, and resume_pair takes the cores to 4, so the lead is set to
    // the count that the model has seen returned.
    pair.lead.req_credits = env.model.core_cred[2 * p][0];
  endtask

  // PAIR_MODE written with data phase d into a stream of reads: no request
  // credit reaches either core from d + 3 while a request is outstanding
  task automatic mode_write_in_stream(int p);
    cds_pair_agent pair;
    cds_mesh_agent mesh;
    longint address;
    longint mode_data;
    int early;
    int late;
    bit [31:0] status;
    pair = env.pairs[p];
    mesh = env.meshes[p];
    if (pair.lockstep)
      fail("bench", $sformatf("pair %0d must be in split mode for a stream of both cores", p));
    mesh.snoop_percent = 0;
    mesh.hold_responses = 1;
    env.directory.forget_port(p);
    pair.set_random(100);
    pair.lead.write_percent = 0;
    pair.other.write_percent = 0;
    pair.lead.shared_percent = 0;
    pair.other.shared_percent = 0;
    tick(6);
    early = 0;
    late = 0;
    address = cycle + 4;
    fork
      write_at(REG_PAIR_MODE0 + 8'(4 * p), 32'h0, address, mode_data);
      begin
        while (cycle < address + 60 || mesh.live_txns() != 0) begin
          tick(1);
          if (cycle == address + 40)
            mesh.hold_responses = 0;
          if (cycle == address + 4)
            pair.stop_requests();
          if (core_req_credit[2 * p] || core_req_credit[2 * p + 1]) begin
            if (cycle < address + 1 + 3)
              early++;
            else
              late++;
          end
        end
      end
    join
    if (mode_data != address + 1)
      fail("bench", $sformatf("pair %0d: PAIR_MODE data phase %0d, %0d planned", p, mode_data, address + 1));
    expect_at_least($sformatf("pair %0d request credits in the stream early d + 3", p), early, 1);
    if (late != 0)
      fail("switch", $sformatf("pair %0d: %0d request credits from d + 3 while requests were outstanding", p, late));
    resume_pair(p, 0, 1);
    reg_read(REG_PAIR_STATUS, status);
    expect_status($sformatf("pair %0d late a switch in a stream", p), p, status, 0, 0, 0);
    pair.set_idle();
  endtask

  // ============================================================
  // Snoops: targets, merge and order behind responses
  // ============================================================

  task automatic snoop_masks(int p);
    for (int mask = 0; mask < 4; mask++) begin
      void'(env.meshes[p].send_snoop(2'(mask), 48'h0400_5000 + 48'(mask * 64)));
      tick(30);
    end
    void'(env.meshes[p].send_snoop(2'b11, 48'h0400_5100));
    void'(env.meshes[p].send_snoop(2'b01, 48'h0400_5140));
    void'(env.meshes[p].send_snoop(2'b10, 48'h0400_5180));
    void'(env.meshes[p].send_snoop(2'b00, 48'h0400_51C0));
    tick(40);
  endtask

  task automatic snoop_behind_responses(int p);
    cds_core_agent core;
    int delivered;
    core = env.pairs[p].lead;
    core.hold_rsp_credit = 1;
    for (int i = 0; i < 4; i++)
      core.issue(4'd1, 2'd3, core.addr_base + 48'(i * 64));
    tick(MESH_ROUND_TRIP + 30);
    for (int i = 0; i < 6; i++) begin
      void'(env.meshes[p].send_snoop(2'b01, 48'h0400_6000 + 48'(i * 64)));
      tick(3);
    end
    tick(60);
    delivered = core.got_rsp;
    core.hold_rsp_credit = 0;
    tick(200);
    expect_at_least($sformatf("pair %0d responses behind held credits", p), core.got_rsp - delivered, 8);
  endtask

  // Snoops that arrive while the pair waits for RESUME are held at the
  // mesh port, then each is delivered once after RESUME
  task automatic held_snoops(int p, int count);
    int tag;
    int snoops_before;
    bit lockstep;
    int lag_value;
    lockstep = env.pairs[p].lockstep;
    lag_value = env.pairs[p].lag;
    env.pairs[p].stop_requests();
    env.directory.forget_port(p);
    post_mode(p, lockstep, lag_value, tag);
    wait_status(p, ST_WAIT_RESUME, 1, 2000);
    snoops_before = env.pairs[p].lead.got_snp;
    for (int i = 0; i < count; i++)
      void'(env.meshes[p].send_snoop(2'b01, 48'h0400_C000 + 48'(i * 64)));
    tick(30);
    resume_pair(p, lockstep, lag_value);
    wait_snoops_answered(p, 300, $sformatf("pair %0d held snoops", p));
    expect_at_least($sformatf("pair %0d held snoops delivered after RESUME", p),
                    env.pairs[p].lead.got_snp - snoops_before, count);
    env.pairs[p].lead.stop_requests = 0;
    env.pairs[p].other.stop_requests = 0;
  endtask

  // Answers with no snoop pending from the agent are discarded without a fault
  task automatic stray_answers();
    int id;
    id = env.meshes[0].send_snoop(2'b10, 48'h0400_5200);
    tick(12);
    env.pairs[0].lead.answer_anyway(6'(id));
    env.pairs[1].lead.answer_anyway(6'd63);
    env.pairs[2].other.answer_anyway(6'd62);
    tick(60);
    expect_at_least("stray snoop answers discarded", env.model.discarded_answers, 3);
    for (int p = 0; p < 3; p++)
      check_latched(p, 0, 0);
  endtask

  // A stray answer, from the agent whose answer is not pending, while the
  // snoop still waits for the other agent. The stray carries poison, which
  // no core sets, so the merged answer must not have it.
  task automatic stray_while_pending(int p, int target);
    cds_core_agent waiting;
    cds_core_agent stray;
    int id;
    waiting = target == 0 ? env.pairs[p].lead : env.pairs[p].other;
    stray = target == 0 ? env.pairs[p].other : env.pairs[p].lead;
    waiting.hold_answers = 1;
    id = env.meshes[p].send_snoop(2'(1 << target), 48'h0400_5280 + 48'(target * 64));
    tick(12);
    stray.answer_anyway(6'(id), 10'b00_0000_1000);
    tick(20);
    waiting.hold_answers = 0;
    wait_snoops_answered(p, 100, $sformatf("pair %0d snoop behind a stray answer", p));
  endtask

  task automatic test_snoop();
    power_on();
    switch_pairs(4'b0010, 1, 2);
    switch_pairs(4'b1000, 1, 3);
    for (int p = 0; p < PAIRS; p++)
      held_snoops(p, 6);
    for (int p = 0; p < PAIRS; p++)
      snoop_masks(p);
    expect_at_least("untargeted snoop answers", env.model.untargeted, 8);
    stray_answers();
    // Pairs 0 and 2 are the split ones
    for (int p = 0; p < PAIRS; p += 2) begin
      stray_while_pending(p, 1);
      stray_while_pending(p, 0);
    end
    for (int p = 0; p < PAIRS; p++)
      snoop_behind_responses(p);
    expect_at_least("snoop order checks", env.model.order_checks, 16);

    // Snoops with every mask mixed into random traffic
    env.all_random(30, 12);
    tick(1500);
    for (int p = 0; p < PAIRS; p++) begin
      env.pairs[p].lead.credit_percent = 30;
      env.pairs[p].other.credit_percent = 30;
    end
    tick(1000);
  endtask

  // ============================================================
  // A fenced pair stops answering; other pairs keep completing
  // ============================================================

  task automatic test_isolation();
    int responses_before;
    int cross_before;
    int poisoned_before;
    power_on();
    switch_pairs(4'b0010, 1, 1);
    env.all_random(25, 2);
    for (int p = 0; p < PAIRS; p++) begin
      env.pairs[p].lead.shared_percent = 40;
      env.pairs[p].other.shared_percent = 40;
    end
    tick(1200);

    // The checker misses its copy of an answer; then the lead answers no more
    env.pairs[1].drop_answer = 1;
    void'(env.meshes[1].send_snoop(2'b01, 48'h0400_7000));
    wait_until_fenced(1, 3000);
    env.pairs[1].lead.mute_snoops = 1;
    env.pairs[1].lead.hold_answers = 1;
    env.pairs[1].stop_requests();
    tick(20);
    env.hold_pair(1, 1);

    responses_before = env.model.checked[3];
    cross_before = env.directory.cross_snoops;
    poisoned_before = env.model.poisoned;
    for (int p = 0; p < PAIRS; p++) begin
      if (p != 1) begin
        env.pairs[p].lead.shared_percent = 60;
        env.pairs[p].other.shared_percent = 60;
      end
    end
    tick(2000);
    expect_at_least("responses to other pairs while pair 1 is fenced", env.model.checked[3] - responses_before, 200);
    expect_at_least("directory snoops across pairs while pair 1 is fenced", env.directory.cross_snoops - cross_before, 10);
    expect_at_least("poisoned answers from the fenced pair", env.model.poisoned - poisoned_before, 1);
    quiesce();
    restart_pair(1);
    check_latched(1, 1, 0);
    clear_faults(4'b0010);
    env.all_random(25, 2);
    tick(400);
  endtask

  // ============================================================
  // Workload: sustained write stream on all four pairs
  // ============================================================

  task automatic test_workload();
    real bytes_per_cycle;
    power_on();
    $display("NOTE mesh model round trip R = %0d cycles", MESH_ROUND_TRIP);
    $display("FIGURE mesh_round_trip_cycles %0d", MESH_ROUND_TRIP);
    for (int p = 0; p < PAIRS; p++) begin
      env.meshes[p].round_trip = MESH_ROUND_TRIP;
      env.pairs[p].lead.stream_writes = 1;
      env.pairs[p].other.stream_writes = 1;
      env.pairs[p].lead.full_strobes = 1;
      env.pairs[p].other.full_strobes = 1;
      env.pairs[p].lead.credit_percent = 100;
      env.pairs[p].other.credit_percent = 100;
    end
    tick(300);
    env.start_window();
    tick(2000);
    env.stop_window();
    bytes_per_cycle = real'(env.window_bytes) / real'(env.window_cycles);
    $display("FIGURE write_bytes_per_cycle %0.3f", bytes_per_cycle);
    if (bytes_per_cycle < 64.0)
      fail("throughput", $sformatf("write data %0.3f bytes a cycle, at least 64.0 required", bytes_per_cycle));

    // Both cores of a split pair share the rate
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 2; a++) begin
        if (4 * env.window_beats[p][a] < env.window_beats[p][0] + env.window_beats[p][1])
          fail("throughput", $sformatf("pair %0d agent %0d carried %0d of %0d write beats", p, a,
                                       env.window_beats[p][a], env.window_beats[p][0] + env.window_beats[p][1]));
      end
    end
    note($sformatf("write beats by agent: %0d/%0d %0d/%0d %0d/%0d %0d/%0d", env.window_beats[0][0],
                   env.window_beats[0][1], env.window_beats[1][0], env.window_beats[1][1], env.window_beats[2][0],
                   env.window_beats[2][1], env.window_beats[3][0], env.window_beats[3][1]));
    for (int p = 0; p < PAIRS; p++) begin
      env.pairs[p].lead.stream_writes = 0;
      env.pairs[p].other.stream_writes = 0;
    end
  endtask

  // ============================================================
  // Uncontended latencies and a read stream
  // ============================================================

  int request_latency;
  int response_latency;
  int snoop_latency;

  task automatic wait_count(int channel, int target, int timeout);
    longint start;
    start = cycle;
    while (env.model.checked[channel] < target && cycle - start < timeout)
      tick(1);
    if (env.model.checked[channel] < target)
      fail("latency", $sformatf("directed flit on channel %0d never arrived", channel));
  endtask

  function automatic void take_max(ref int figure, input int value);
    if (value > figure)
      figure = value;
  endfunction

  task automatic directed_ops(int p, int a);
    cds_core_agent core;
    int copies;
    int base [5];
    core = a == 0 ? env.pairs[p].lead : env.pairs[p].other;
    core.wdat_percent = 100;
    core.credit_percent = 100;
    core.answer_delay = 0;
    copies = env.pairs[p].lockstep ? 2 : 1;

    foreach (base[k])
      base[k] = env.model.checked[k];
    core.issue(4'd1, 2'd0, core.addr_base);
    wait_count(0, base[0] + 1, 60);
    take_max(request_latency, env.model.latency_last[0]);
    wait_count(3, base[3] + copies, 100);
    take_max(response_latency, env.model.latency_last[3]);
    tick(30);

    foreach (base[k])
      base[k] = env.model.checked[k];
    core.issue(4'd8, 2'd0, core.addr_base + 48'd64);
    wait_count(1, base[1] + 1, 60);
    take_max(request_latency, env.model.latency_last[0]);
    take_max(request_latency, env.model.latency_last[1]);
    wait_count(3, base[3] + copies, 100);
    take_max(response_latency, env.model.latency_last[3]);
    tick(30);

    foreach (base[k])
      base[k] = env.model.checked[k];
    void'(env.meshes[p].send_snoop(2'(1 << a), 48'h0400_8000));
    wait_count(4, base[4] + copies, 60);
    take_max(snoop_latency, env.model.latency_last[4]);
    wait_count(2, base[2] + 1, 60);
    take_max(request_latency, env.model.latency_last[2]);
    tick(30);
    note($sformatf("pair %0d agent %0d: request %0d, response %0d, snoop %0d cycles", p, a,
                   request_latency, response_latency, snoop_latency));
  endtask

  task automatic test_latency();
    longint requests;
    real rate;
    power_on();
    switch_pairs(4'b0010, 1, 1);
    switch_pairs(4'b0100, 1, 4);
    for (int p = 0; p < PAIRS; p++)
      env.meshes[p].round_trip = MESH_ROUND_TRIP;
    request_latency = 0;
    response_latency = 0;
    snoop_latency = 0;
    for (int p = 0; p < PAIRS; p++) begin
      directed_ops(p, 0);
      if (!env.pairs[p].lockstep)
        directed_ops(p, 1);
    end
    $display("FIGURE uncontended_request_latency_cycles %0d", request_latency);
    $display("FIGURE uncontended_response_latency_cycles %0d", response_latency);
    $display("FIGURE uncontended_snoop_latency_cycles %0d", snoop_latency);
    if (request_latency > 8)
      fail("latency", $sformatf("uncontended request latency %0d cycles, limit 8", request_latency));
    if (response_latency > 7)
      fail("latency", $sformatf("uncontended response latency %0d cycles, limit 7", response_latency));

    // Read stream of both cores of split pair 0 at the stated round trip
    $display("NOTE read stream with mesh round trip R = %0d cycles", MESH_ROUND_TRIP);
    env.pairs[0].lead.set_random(100);
    env.pairs[0].other.set_random(100);
    env.pairs[0].lead.write_percent = 0;
    env.pairs[0].other.write_percent = 0;
    env.pairs[0].lead.max_len = 0;
    env.pairs[0].other.max_len = 0;
    env.pairs[0].lead.credit_percent = 100;
    env.pairs[0].other.credit_percent = 100;
    tick(200);
    env.start_window();
    tick(1000);
    env.stop_window();
    requests = env.window_requests[0];
    rate = real'(requests) / real'(env.window_cycles);
    $display("FIGURE read_requests_per_cycle %0.3f", rate);
    env.pairs[0].set_idle();
  endtask

  // ============================================================
  // Resets
  // ============================================================

  // Release time inside a cycle, away from both clock edges
  task automatic release_frst();
    #0.2;
    frst_n = 1;
  endtask

  task automatic frst_pulse(int cycles);
    @(stepped);
    #0.1;
    frst_n = 0;
    tick(cycles);
    release_frst();
  endtask

  task automatic srst_pulse(int sclk_cycles, int fclk_cycles);
    longint sclk_start;
    longint fclk_start;
    @(stepped);
    #0.15;
    srst_n = 0;
    sclk_start = sclk_edges;
    fclk_start = cycle;
    while (sclk_edges - sclk_start < sclk_cycles || cycle - fclk_start < fclk_cycles)
      @(stepped);
    #0.2;
    srst_n = 1;
  endtask

  // A bad mesh ID is a protocol error of its pair; the port must be quiet
  task automatic cause_error(int p);
    env.meshes[p].bad_ids = 1;
  endtask

  // Called right after frst_n rises: the next cycle is the last one in
  // reset, whose inputs are ignored; the one after it takes transfers
  task automatic first_cycle_access();
    bit error;
    bit [31:0] value;
    int tag;
    env.probe_in_reset = 1;
    env.ahb.pipelined = 1;
    void'(env.ahb.post({24'h0, REG_PAIR_MODE0 + 8'd4}, 1, 32'h1));
    tag = env.ahb.post({24'h0, REG_PAIR_MODE0 + 8'd8}, 1, 32'h3);
    env.pairs[1].lead.issue(4'd1, 2'd0, 48'h0002_0000);
    void'(env.meshes[3].send_snoop(2'b01, 48'h0400_9000));
    while (!env.ahb.done(tag))
      @(stepped);
    env.ahb.pipelined = 0;
    tick(2);
    reg_read(REG_PAIR_MODE0 + 8'd4, value);
    reg_read(REG_PAIR_MODE0 + 8'd8, value);
    if (value != 32'h3)
      fail("reset", "PAIR_MODE2 write in the first cycle after reset had no effect");
    wait_status(2, ST_WAIT_RESUME, 1, 400);
    env.pairs[2].set_mode(1, 2);
    reg_write(REG_PAIR_CTRL, 32'h40, error);
    tick(100);
    if (env.pairs[1].lead.txn_count != 0)
      fail("reset", "request presented in the first cycle after reset never completed");
  endtask

  // A reset at each offset across the crossing of a fault, or of its
  // clear, from fclk to sclk
  task automatic fault_sweep_with_reset(bit use_srst, bit clear_first);
    bit error;
    bit [31:0] value;
    int delay;
    for (int step = 0; step < 13; step++) begin
      delay = 4 * step + step % 4 + (clear_first ? 0 : 6);
      cause_error(0);
      if (clear_first) begin
        tick(70);
        reg_write(REG_FAULT_CLEAR, 32'h1, error);
      end
      tick(delay);
      if (use_srst)
        srst_pulse(4, 4);
      else
        frst_pulse(4);
      wait_active();
      tick(70);
      reg_read(REG_FAULT_STATUS, value);
      if (!use_srst && !clear_first && value[8] != 1)
        fail("reset", $sformatf("fault lost by frst_n %0d cycles after it", delay));
      if ((use_srst || clear_first) && value[11:0] != 12'h0)
        fail("reset", $sformatf("fault still latched after %s at offset %0d (%0h)",
                                use_srst ? "srst_n" : "FAULT_CLEAR", delay, value));
      clear_faults(4'hF);
      tick(70);
    end
  endtask

  // After reset the block holds exactly 16 credits on each mesh channel.
  // Flits of one bundle leave together, so each channel is held alone:
  // 20 reads and 20 untargeted snoops on every port while the mesh returns
  // no req or srsp credit, then 20 single-beat writes while it returns no
  // wdat credit. Exactly 16 of each must leave.
  task automatic credits_after_reset();
    cds_core_agent core;
    env.all_quiet();
    for (int p = 0; p < PAIRS; p++) begin
      env.meshes[p].hold_link_credits = 1;
      env.meshes[p].hold_answer_credits = 1;
      core = env.pairs[p].lead;
      for (int i = 0; i < 20; i++)
        core.issue(4'd1, 2'd0, core.addr_base + 48'(i * 64));
    end
    for (int i = 0; i < 20; i++) begin
      for (int p = 0; p < PAIRS; p++)
        void'(env.meshes[p].send_snoop(2'b00, 48'h0400_B000 + 48'(i * 64)));
      tick(2);
    end
    tick(120);
    for (int p = 0; p < PAIRS; p++) begin
      expect_mesh_credits(p, MESH_REQ, "req");
      expect_mesh_credits(p, MESH_SRSP, "srsp");
      env.meshes[p].hold_link_credits = 0;
      env.meshes[p].hold_answer_credits = 0;
      env.meshes[p].hold_wdat_credits = 1;
      core = env.pairs[p].lead;
      for (int i = 0; i < 20; i++)
        core.issue(4'd8, 2'd0, core.addr_base + 48'(i * 64 + 4096));
    end
    tick(200);
    for (int p = 0; p < PAIRS; p++) begin
      expect_mesh_credits(p, MESH_WDAT, "wdat");
      env.meshes[p].hold_wdat_credits = 0;
    end
    tick(200);
  endtask

  function automatic void expect_mesh_credits(int p, int channel, string name);
    if (env.model.mesh_out_cred[p][channel] != 0)
      fail("reset", $sformatf("mesh %0d %s: %0d of %0d credits unused after reset while the mesh returned none",
                              p, name, env.model.mesh_out_cred[p][channel], MESH_OUT_CRED));
  endfunction

  task automatic test_reset();
    bit error;
    bit [31:0] value;

    // Random start: clocks run with both resets high and nothing reset
    frst_n = 1;
    srst_n = 1;
    tick(30);
    #0.33;
    frst_n = 0;
    srst_n = 0;
    void'(env.ahb.post({24'h0, REG_PAIR_MODE0}, 1, 32'h5));
    tick(2);
    srst_pulse(4, 4);
    release_frst();
    first_cycle_access();
    reg_read(REG_PAIR_MODE0, value);

    // frst_n alone in mid-traffic at its minimum length
    switch_pairs(4'b0001, 1, 3);
    env.all_random(30, 3);
    tick(500);
    frst_pulse(4);
    for (int p = 0; p < PAIRS; p++)
      env.pairs[p].set_mode(0, 1);
    wait_active();
    reg_read(REG_PAIR_STATUS, value);
    env.all_random(30, 3);
    tick(500);

    // srst_n alone in mid-traffic: fclk traffic goes on untouched
    srst_pulse(4, 4);
    tick(500);

    // Both together at minimum length, released apart
    @(stepped);
    #0.1;
    frst_n = 0;
    srst_n = 0;
    tick(4);
    srst_pulse(4, 0);
    release_frst();
    wait_active();
    credits_after_reset();
    env.all_random(30, 3);
    tick(300);
    quiesce();

    // A reset in each cycle of a crossing to and from sclk
    fault_sweep_with_reset(0, 0);
    fault_sweep_with_reset(1, 0);
    fault_sweep_with_reset(0, 1);
    fault_sweep_with_reset(1, 1);

    // frst_n at successive offsets into heavy snoop traffic, so that
    // credit pulses of every channel meet the first edge of reset
    for (int step = 0; step < 12; step++) begin
      env.all_random(40, 40);
      tick(50 + step);
      frst_pulse(4);
      for (int p = 0; p < PAIRS; p++)
        env.pairs[p].set_mode(0, 1);
      wait_active();
    end
    env.all_random(25, 2);
    tick(300);
  endtask

  // ============================================================
  // Faults and their crossing to the safety island
  // ============================================================

  task automatic test_fault();
    bit error;
    bit [31:0] value;
    int tag;
    int kept;
    int cleared;
    bit saw_clear;
    power_on();

    // Fault then an immediate clear, and set and clear in one cycle
    kept = 0;
    cleared = 0;
    saw_clear = 0;
    for (int offset = -2; offset <= 10; offset++) begin
      if (offset < 0) begin
        tag = env.ahb.post({24'h0, REG_FAULT_CLEAR}, 1, 32'h4);
        tick(-offset);
        cause_error(2);
      end else begin
        cause_error(2);
        tick(offset);
        tag = env.ahb.post({24'h0, REG_FAULT_CLEAR}, 1, 32'h4);
      end
      while (!env.ahb.done(tag))
        @(stepped);
      tick(70);
      reg_read(REG_FAULT_STATUS, value);
      if (value[10]) begin
        kept++;
        if (saw_clear)
          fail("fault", $sformatf("fault kept at offset %0d after a later-cleared offset", offset));
      end else begin
        cleared++;
        saw_clear = 1;
      end
      clear_faults(4'h4);
      tick(70);
    end
    note($sformatf("fault against clear: kept %0d times, cleared %0d times", kept, cleared));
    expect_at_least("sclk rises of si_fault_status", env.model.si_rises, 13);
    if (cleared == 0)
      fail("fault", "no FAULT_CLEAR cleared a fault");

    // Fault then frst_n alone: the fault stays
    cause_error(1);
    tick(3);
    frst_pulse(4);
    wait_active();
    tick(70);
    check_latched(1, 0, 1);

    // srst_n alone with a fault latched clears it
    srst_pulse(4, 4);
    wait_active();
    tick(70);
    check_latched(1, 0, 0);

    // A fault in the first cycle after srst_n ends
    srst_pulse(4, 4);
    while (env.model.srst_edges < 1)
      @(stepped);
    cause_error(3);
    tick(70);
    check_latched(3, 0, 1);

    // Faults of several pairs, one cleared
    cause_error(0);
    cause_error(2);
    tick(70);
    clear_faults(4'b0100);
    tick(70);
    reg_read(REG_FAULT_STATUS, value);
    clear_faults(4'hF);
    tick(70);

    // A lockstep mismatch reaches the island as well
    switch_pairs(4'b0001, 1, 2);
    env.pairs[0].set_random(30);
    env.pairs[0].drop_valid = 1;
    wait_until_fenced(0, 2000);
    tick(70);
    check_latched(0, 1, 0);
    restart_pair(0);
    clear_faults(4'h1);
    tick(70);

    // FAULT_STATUS read in every cycle across the fall of srst_n
    read_across_srst(1);

    // FAULT_CLEAR one cycle before, in and after the cycle of a mismatch
    quiesce();
    find_mismatch_offset(0, mismatch_offset);
    for (int shift = -1; shift <= 1; shift++)
      clear_against_mismatch(0, shift);
    env.all_random(25, 2);
    tick(300);
  endtask

  // ============================================================
  // FAULT_CLEAR against a lockstep mismatch, placed to the cycle
  // ============================================================

  int mismatch_offset;

  task automatic wait_ahb_idle();
    while (env.ahb.busy())
      @(stepped);
  endtask

  // srst_n falls between this cycle's falling edge and the next rising
  // one, so a read whose address phase is this cycle must read 0
  task automatic read_across_srst(int p);
    int tags [$];
    longint fall;
    longint sclk_start;
    longint fclk_start;
    longint address;
    ahb_result_t result;
    int seen_before;
    cause_error(p);
    tick(40);
    wait_ahb_idle();
    env.ahb.pipelined = 1;
    for (int i = 0; i < 12; i++)
      tags.push_back(env.ahb.post({24'h0, REG_FAULT_STATUS}, 0, 32'h0));
    tick(6);
    fall = cycle;
    #0.15;
    srst_n = 0;
    sclk_start = sclk_edges;
    fclk_start = cycle;
    while (sclk_edges - sclk_start < 4 || cycle - fclk_start < 4)
      @(stepped);
    #0.2;
    srst_n = 1;
    while (!env.ahb.done(tags[$]))
      @(stepped);
    env.ahb.pipelined = 0;
    seen_before = 0;
    foreach (tags[i]) begin
      result = env.ahb.results[tags[i]];
      address = result.done - 1;
      if (address < fall && result.rdata[8 + p])
        seen_before++;
      if (address >= fall && result.rdata[11:0] != 12'h0)
        fail("fault", $sformatf("FAULT_STATUS read %0h with its address phase %0d cycles after srst_n fell",
                                result.rdata, address - fall));
      env.ahb.results.delete(tags[i]);
    end
    if (seen_before == 0)
      fail("bench", "no FAULT_STATUS read before srst_n fell showed the fault");
    wait_active();
    tick(70);
    check_latched(p, 0, 0);
  endtask

  // Cycles from a flipped checker bundle to the first FAULT_STATUS read
  // whose address phase sees the mismatch, read in every cycle
  task automatic find_mismatch_offset(int p, output int offset);
    int tags [$];
    longint flip;
    ahb_result_t result;
    wait_ahb_idle();
    env.ahb.pipelined = 1;
    flip = cycle + 6;
    env.pairs[p].flip_at = flip;
    for (int i = 0; i < 40; i++)
      tags.push_back(env.ahb.post({24'h0, REG_FAULT_STATUS}, 0, 32'h0));
    while (!env.ahb.done(tags[$]))
      @(stepped);
    env.ahb.pipelined = 0;
    offset = -1;
    foreach (tags[i]) begin
      result = env.ahb.results[tags[i]];
      if (offset < 0 && result.rdata[4 + p])
        offset = int'(result.done - 1 - flip);
      env.ahb.results.delete(tags[i]);
    end
    if (offset < 1)
      fail("fault", $sformatf("pair %0d: no FAULT_STATUS read saw the mismatch in order (offset %0d)", p, offset));
    note($sformatf("pair %0d: a mismatch shows in FAULT_STATUS reads from %0d cycles after the checker's bundle",
                   p, offset));
    restart_pair(p);
    clear_faults(4'(1 << p));
    tick(80);
  endtask

  // The write's data phase ends at the edge that latches the mismatch when
  // shift is 0; the fault must stay unless the clear comes later
  task automatic clear_against_mismatch(int p, int shift);
    bit [31:0] value;
    longint flip;
    longint address_cycle;
    longint start;
    int tag;
    bit rose;
    bit kept;
    string place [3] = '{"one cycle before", "in the cycle of", "one cycle after"};
    string verdict [2] = '{"kept", "cleared"};
    wait_ahb_idle();
    flip = cycle + 10;
    address_cycle = flip + longint'(mismatch_offset) - 1 + longint'(shift);
    env.pairs[p].flip_at = flip;
    tick(int'(address_cycle - 1 - cycle));
    tag = env.ahb.post({24'h0, REG_FAULT_CLEAR}, 1, 32'(1 << p));
    while (!env.ahb.done(tag))
      @(stepped);
    if (env.ahb.results[tag].done - 1 != address_cycle)
      fail("bench", $sformatf("FAULT_CLEAR address phase in cycle %0d, not %0d", env.ahb.results[tag].done - 1,
                              address_cycle));
    env.ahb.results.delete(tag);
    kept = shift <= 0;
    tick(2);
    reg_read(REG_FAULT_STATUS, value);
    if (value[4 + p] != kept || value[p] != kept)
      fail("fault", $sformatf("pair %0d FAULT_CLEAR %s the mismatch: FAULT_STATUS %0h, MISMATCH %s expected",
                              p, place[shift + 1], value, kept ? verdict[0] : verdict[1]));

    // The island sees the fault either way, and keeps it only if it stayed
    rose = 0;
    start = sclk_edges;
    while (sclk_edges - start < 40) begin
      tick(1);
      if (kept && rose && si_fault_status[p] !== 1'b1) begin
        fail("fault", $sformatf("si_fault_status[%0d] fell while the fault stays latched, FAULT_CLEAR %s it", p, place[shift + 1]));
        break;
      end
      rose |= si_fault_status[p] === 1'b1;
    end
    if (!rose)
      fail("fault", $sformatf("si_fault_status[%0d] never showed a mismatch with FAULT_CLEAR %s it", p, place[shift + 1]));
    if (!kept && si_fault_status[p] !== 1'b0)
      fail("fault", $sformatf("si_fault_status[%0d] still set after a clear that came later", p));
    restart_pair(p);
    clear_faults(4'(1 << p));
    tick(80);
  endtask

  // ============================================================
  // AHB-Lite registers
  // ============================================================

  task automatic ahb_expect(bit [31:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, bit expect_error);
    bit error;
    bit [31:0] rdata;
    ahb_access(addr, write, wdata, error, rdata, size);
    if (error != expect_error)
      fail("ahb", $sformatf("%s of %0h size %0d: %s, expected %s", write ? "write" : "read", addr, size,
                            error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic test_ahb();
    bit error;
    bit [31:0] value;
    int tag;
    power_on();

    // Reset values and read-only and reserved registers
    for (int offset = 0; offset <= 8'h20; offset += 4)
      reg_read(8'(offset), value);
    reg_write(REG_PAIR_STATUS, 32'hFFFF_FFFF, error);
    reg_write(REG_FAULT_STATUS, 32'hFFFF_FFFF, error);
    reg_write(REG_DRAIN_FLAG, 32'hFFFF_FFFF, error);
    for (int offset = 8'h14; offset <= 8'h20; offset += 4)
      reg_read(8'(offset), value);

    // Unlisted addresses and decoding of bits [7:0] only
    foreach (env.pairs[p]) begin
      ahb_expect(32'h0000_0024 + 32'(p * 4), 1, 32'hFFFF_FFFF, 3'd2, 0);
      ahb_expect(32'h0000_00FC - 32'(p * 4), 0, 32'h0, 3'd2, 0);
    end
    ahb_expect(32'h0000_0040, 0, 32'h0, 3'd2, 0);
    ahb_expect(32'hABCD_0104, 1, 32'hFFFF_FFFF, 3'd2, 0);
    reg_read(REG_PAIR_MODE0 + 8'd4, value);
    wait_status(1, ST_WAIT_RESUME, 1, 400);
    env.pairs[1].set_mode(1, 4);
    reg_write(REG_PAIR_CTRL, 32'h20, error);
    tick(12);
    reg_read(REG_PAIR_STATUS, value);

    // Size and alignment errors, reads and writes
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect(32'h0000_0000, 1, 32'h1, 3'(size), 1);
        ahb_expect(32'h0000_0018, 0, 32'h0, 3'(size), 1);
      end
    end
    for (int low = 1; low < 4; low++) begin
      ahb_expect(32'h0000_0000 + 32'(low), 1, 32'h1, 3'd2, 1);
      ahb_expect(32'h0000_0014 + 32'(low), 0, 32'h0, 3'd2, 1);
    end
    reg_read(REG_PAIR_MODE0, value);

    // PAIR_MODE writes refused during a switch, RESUME and RESTART ignored
    env.pairs[0].lead.issue(4'd1, 2'd3, 48'h0001_0000);
    env.meshes[0].hold_responses = 1;
    tick(20);
    reg_write(REG_PAIR_MODE0, 32'h3, error);
    reg_write(REG_PAIR_CTRL, 32'h10, error);
    reg_write(REG_PAIR_CTRL, 32'h01, error);
    reg_read(REG_PAIR_STATUS, value);
    ahb_expect(32'h0000_0000, 1, 32'h5, 3'd2, 1);
    reg_read(REG_PAIR_MODE0, value);
    env.meshes[0].hold_responses = 0;
    wait_status(0, ST_WAIT_RESUME, 1, 400);
    ahb_expect(32'h0000_0000, 1, 32'h5, 3'd2, 1);
    reg_write(REG_PAIR_CTRL, 32'h01, error);
    env.pairs[0].set_mode(1, 2);
    reg_write(REG_PAIR_CTRL, 32'h10, error);
    tick(12);
    reg_read(REG_PAIR_STATUS, value);

    // Transfers that are not taken: no select, IDLE, BUSY, another slave's wait
    tag = env.ahb.post(32'h0000_0008, 1, 32'h1, 3'd2, 2'b10, 0);
    tag = env.ahb.post(32'h0000_0008, 1, 32'h1, 3'd2, 2'b00, 1);
    tag = env.ahb.post(32'h0000_0008, 1, 32'h1, 3'd2, 2'b01, 1);
    while (!env.ahb.done(tag))
      @(stepped);
    env.ahb.foreign_wait = 1;
    for (int i = 0; i < 6; i++)
      reg_read(REG_PAIR_MODE0 + 8'd8, value);
    env.ahb.foreign_wait = 0;

    // Back-to-back transfers: a read straight after a write sees it
    env.ahb.pipelined = 1;
    tag = env.ahb.post(32'h0000_000C, 1, 32'h3);
    tag = env.ahb.post(32'h0000_000C, 0, 32'h0);
    tag = env.ahb.post(32'h0000_0014, 0, 32'h0);
    tag = env.ahb.post(32'h0000_0004, 0, 32'h0);
    while (!env.ahb.done(tag))
      @(stepped);
    cause_error(2);
    tick(40);
    tag = env.ahb.post({24'h0, REG_FAULT_CLEAR}, 1, 32'h4);
    tag = env.ahb.post({24'h0, REG_FAULT_STATUS}, 0, 32'h0);
    while (!env.ahb.done(tag))
      @(stepped);
    env.ahb.pipelined = 0;
    wait_status(3, ST_WAIT_RESUME, 1, 400);
    env.pairs[3].set_mode(1, 2);
    reg_write(REG_PAIR_CTRL, 32'h80, error);
    tick(12);

    // Transfers during frst_n reset complete with OKAY and no effect
    @(stepped);
    #0.1;
    frst_n = 0;
    tick(2);
    for (int p = 0; p < PAIRS; p++)
      void'(env.ahb.post(32'(4 * p), 1, 32'h7));
    tag = env.ahb.post({24'h0, REG_FAULT_CLEAR}, 1, 32'hF);
    tick(8);
    release_frst();
    while (!env.ahb.done(tag))
      @(stepped);
    wait_active();
    for (int p = 0; p < PAIRS; p++)
      env.pairs[p].set_mode(0, 1);
    for (int offset = 0; offset <= 8'h20; offset += 4)
      reg_read(8'(offset), value);

    env.all_random(20, 2);
    tick(400);
  endtask

  // ============================================================
  // Request credits of a split pair with the tracker full
  // ============================================================

  localparam int TRACKER_DEPTH = 64;
  localparam int SHARE_JITTER  = 6;

  // The bench sees an entry from its request until its last response
  // reaches the core. The entries of the cores' unspent credits and one
  // entry between release and credit are not seen, so full shows as 55.
  localparam int SHARE_FULL = TRACKER_DEPTH - 2 * CORE_CREDITS - 1;

  // A full tracker turns over in 320 cycles (64 reads of up to 4 beats at 8
  // response beats in 10 cycles), so any share that gives core 1 one of those
  // entries puts its request on the mesh within that, one entry hold of
  // 16 + R (R = 14 + 6 of jitter) and 9 cycles from credit to mesh port, 365.
  localparam int SHARE_BOUND = TRACKER_DEPTH * 4 * 10 / 8 + 16 + MESH_ROUND_TRIP + SHARE_JITTER + 9;

  task automatic tracker_share_phase(int p, string name, bit single_beat, int window,
                                     string run = "tracker_share", int lead_rate = 8);
    cds_core_agent cores [2];
    int     occupied;
    int     fewest;
    longint requests [2];
    int     mesh_gap [2];
    int     longest_gap [2];
    int     dry [2];
    int     longest_dry [2];
    longint beats;
    longint start;

    // Both cores send reads at full rate
    cores[0] = env.pairs[p].lead;
    cores[1] = env.pairs[p].other;
    foreach (cores[a]) begin
      cores[a].set_random(100);
      cores[a].write_percent = 0;
      cores[a].credit_percent = 100;
      cores[a].max_len = single_beat ? 0 : 3;
    end
    cores[0].rate_limit = lead_rate;
    env.meshes[p].round_trip = MESH_ROUND_TRIP;
    env.meshes[p].jitter = single_beat ? 0 : SHARE_JITTER;
    env.meshes[p].error_percent = single_beat ? 0 : 5;

    // Fill the tracker
    start = cycle;
    occupied = 0;
    while (occupied < SHARE_FULL && cycle - start < 2000) begin
      tick(1);
      occupied = cores[0].txn_count + cores[1].txn_count;
    end
    if (occupied < SHARE_FULL) begin
      fail(run, $sformatf("%s: tracker never filled, %0d outstanding", name, occupied));
      return;
    end
    note($sformatf("%s: tracker full after %0d cycles, %0d and %0d reads sent", name, cycle - start,
                   cores[0].sent_req, cores[1].sent_req));

    // The count first reaches full while the first responses are under
    // way, so one entry hold passes before the window opens
    tick(16 + MESH_ROUND_TRIP + SHARE_JITTER);

    // Measure with the tracker held full
    fewest = TRACKER_DEPTH;
    beats = 0;
    foreach (cores[a]) begin
      requests[a] = 0;
      mesh_gap[a] = 0;
      longest_gap[a] = 0;
      dry[a] = 0;
      longest_dry[a] = 0;
    end
    repeat (window) begin
      tick(1);
      occupied = cores[0].txn_count + cores[1].txn_count;
      if (occupied < fewest)
        fewest = occupied;
      if (env.mi[p].rsp_valid)
        beats++;
      foreach (cores[a]) begin
        if (env.mo[p].req_valid === 1'b1 && (env.mo[p].req_agent === 1'b1) == (a == 1)) begin
          requests[a]++;
          mesh_gap[a] = 0;
        end else if (cores[a].txn_count < MESH_IDS) begin
          mesh_gap[a]++;
          if (mesh_gap[a] > longest_gap[a])
            longest_gap[a] = mesh_gap[a];
        end
        if (cores[a].req_credits == 0 && cores[a].txn_count < MESH_IDS) begin
          dry[a]++;
          if (dry[a] > longest_dry[a])
            longest_dry[a] = dry[a];
        end else begin
          dry[a] = 0;
        end
      end
    end

    // Figures and verdict
    $display("FIGURE %s_window_cycles %0d", name, window);
    $display("FIGURE %s_fewest_outstanding %0d", name, fewest);
    $display("FIGURE %s_response_beats_per_cycle %0.3f", name, real'(beats) / real'(window));
    foreach (cores[a]) begin
      $display("FIGURE %s_core%0d_mesh_requests %0d", name, a, requests[a]);
      $display("FIGURE %s_core%0d_longest_mesh_gap_cycles %0d", name, a, longest_gap[a]);
      $display("FIGURE %s_core%0d_longest_no_credit_cycles %0d", name, a, longest_dry[a]);
    end
    expect_at_least($sformatf("%s: fewest reads outstanding in the window", name), fewest, SHARE_FULL);
    foreach (cores[a]) begin
      if (longest_gap[a] > SHARE_BOUND)
        fail(run, $sformatf("%s: core %0d had no request on the mesh for %0d cycles, bound %0d",
                            name, a, longest_gap[a], SHARE_BOUND));
    end
    env.pairs[p].set_idle();
    quiesce();
  endtask

  task automatic test_tracker_share();
    int window;
    window = 2000;
    void'($value$plusargs("share_window=%d", window));
    power_on();
    $display("NOTE pair 1 in split mode, share bound %0d cycles", SHARE_BOUND);
    tracker_share_phase(1, "mesh_model", 0, window);
    tracker_share_phase(1, "back_to_back", 1, window);
  endtask

  // ============================================================
  // The same with core 0 below full rate
  // ============================================================

  // Core 0 requests in any 8 cycles, the limit given to the cluster
  localparam int SHARE_LEAD_RATE = 2;

  task automatic test_tracker_share_rate();
    int window;
    int rate;
    window = 2000;
    rate = SHARE_LEAD_RATE;
    void'($value$plusargs("share_window=%d", window));
    void'($value$plusargs("core0_rate=%d", rate));
    power_on();
    if (rate < 1 || rate > 8) begin
      fail("tracker_share_rate", $sformatf("core0_rate %0d is outside 1 to 8", rate));
      return;
    end
    $display("NOTE pair 1 in split mode, core 0 at most %0d requests in 8 cycles, share bound %0d cycles",
             rate, SHARE_BOUND);
    $display("FIGURE core0_requests_in_8_cycles %0d", rate);
    tracker_share_phase(1, "mesh_model", 0, window, "tracker_share_rate", rate);
    tracker_share_phase(1, "back_to_back", 1, window, "tracker_share_rate", rate);
  endtask
