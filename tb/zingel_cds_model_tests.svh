// ==============================================================
// zingel_cds_model_tests.svh   Model counterexamples and further directed cases
// ==============================================================

  // ============================================================
  // Helpers
  // ============================================================

  task automatic wait_responses(cds_core_agent core, int target, int timeout);
    longint start;
    start = cycle;
    while (core.got_rsp < target && cycle - start < timeout)
      tick(1);
    if (core.got_rsp < target)
      fail("model", $sformatf("core %0d received %0d responses, %0d expected", core.core, core.got_rsp, target));
  endtask

  task automatic wait_snoops_answered(int p, int timeout, string what);
    longint start;
    start = cycle;
    while ((env.meshes[p].live_snoops() != 0 || env.meshes[p].snoop_queue.size() != 0) && cycle - start < timeout)
      tick(1);
    if (env.meshes[p].live_snoops() != 0)
      fail("model", $sformatf("%s: %0d snoops of mesh %0d unanswered after %0d cycles", what,
                              env.meshes[p].live_snoops(), p, timeout));
  endtask

  // Merged answers on mesh port p for one snoop ID, counted over a window
  task automatic count_answers(int p, int id, int window, output int answers, output int poisoned,
                               output bit [1:0] agents);
    answers = 0;
    poisoned = 0;
    agents = 2'b00;
    repeat (window) begin
      tick(1);
      if (env.mo[p].srsp_valid === 1'b1 && env.mo[p].srsp_flit[5:0] === 6'(id)) begin
        answers++;
        agents = env.mo[p].srsp_agents;
        if (env.mo[p].srsp_flit[9] === 1'b1)
          poisoned++;
      end
    end
  endtask

  // Mode write posted so that its address phase is in the next cycle
  task automatic post_mode(int p, bit lockstep, int lag_value, output int tag);
    tag = env.ahb.post({24'h0, REG_PAIR_MODE0 + 8'(4 * p)}, 1, {29'h0, 2'(lag_value - 1), lockstep});
  endtask

  task automatic resume_pair(int p, bit lockstep, int lag_value);
    bit error;
    wait_status(p, ST_WAIT_RESUME, 1, 3000);
    env.pairs[p].lead.reset_state();
    env.pairs[p].other.reset_state();
    env.pairs[p].set_mode(lockstep, lag_value);
    reg_write(REG_PAIR_CTRL, 32'(1 << (4 + p)), error);
    tick(12);
  endtask

  // ============================================================
  // TB-1: a snoop entering after a response never overtakes it
  // ============================================================

  task automatic response_then_snoop(int p, int delay, bit credit_held);
    cds_core_agent core;
    int c;
    int got_before;
    longint start;
    longint entered;
    longint response_at;
    longint snoop_at;
    core = env.pairs[p].other;
    c = 2 * p + 1;
    core.credit_percent = 100;

    // Four responses kept without credits leave the block none for this core
    if (credit_held) begin
      core.hold_rsp_credit = 1;
      got_before = core.got_rsp;
      for (int i = 0; i < CORE_CREDITS; i++)
        core.issue(4'd1, 2'd0, core.addr_base + 48'(i * 64));
      wait_responses(core, got_before + CORE_CREDITS, 200);
      tick(4);
    end

    core.issue(4'd1, 2'd0, core.addr_base + 48'h400);
    start = cycle;
    entered = -1;
    while (entered < 0 && cycle - start < 200) begin
      tick(1);
      if (env.mi[p].rsp_valid && env.mi[p].rsp_flit[8])
        entered = cycle;
    end
    if (entered < 0) begin
      fail("model", $sformatf("TB-1 pair %0d: the mesh never answered the read", p));
      return;
    end

    response_at = -1;
    snoop_at = -1;
    for (int i = 1; i < 200 && (response_at < 0 || snoop_at < 0); i++) begin
      if (i == delay)
        void'(env.meshes[p].send_snoop(2'b10, 48'h0400_B000 + 48'(delay * 64)));
      if (credit_held && i == 40)
        core.hold_rsp_credit = 0;
      tick(1);
      if (response_at < 0 && env.co[c].rsp_valid === 1'b1)
        response_at = cycle;
      if (snoop_at < 0 && env.co[c].snp_valid === 1'b1)
        snoop_at = cycle;
    end
    if (response_at < 0 || snoop_at < 0)
      fail("model", $sformatf("TB-1 pair %0d delay %0d: response at %0d, snoop at %0d, one never arrived",
                              p, delay, response_at, snoop_at));
    else if (snoop_at <= response_at)
      fail("model", $sformatf("TB-1 pair %0d delay %0d%s: snoop reached core %0d in cycle %0d, response in %0d",
                              p, delay, credit_held ? " with rsp credit held" : "", c, snoop_at, response_at));
    wait_snoops_answered(p, 100, "TB-1");
    tick(10);
  endtask

  // ============================================================
  // TB-2: a write whose second beat comes after PAIR_MODE
  // ============================================================

  task automatic write_across_drain(int p);
    cds_core_agent core;
    int tag;
    int checked_before;
    core = env.pairs[p].lead;
    core.wdat_percent = 100;
    core.credit_percent = 100;

    // Three lone beats spend three of the four wdat credits back to back
    core.issue(4'd9, 2'd2, core.addr_base + 48'h800);
    tick(3);
    if (core.wdat_credits > 1)
      note($sformatf("TB-2 pair %0d: core holds %0d wdat credits before the write", p, core.wdat_credits));

    // Two-beat write, first beat in the request's cycle, then PAIR_MODE
    core.issue(4'd10, 2'd1, core.addr_base + 48'h840);
    tick(1);
    core.hold_wdat = 1;
    core.stop_requests = 1;
    post_mode(p, 1, 1, tag);
    wait_status(p, ST_SWITCHING, 1, 100);
    checked_before = env.model.checked[1];
    core.hold_wdat = 0;
    wait_count(1, checked_before + 1, 200);
    resume_pair(p, 1, 1);
    if (env.model.fenced[p])
      fail("model", $sformatf("TB-2 pair %0d fenced across the switch", p));
    env.pairs[p].set_idle();
  endtask

  // ============================================================
  // TB-3: snoops answered while the tracker is full of reads
  // ============================================================

  task automatic snoops_with_tracker_full(int p);
    cds_core_agent first;
    cds_core_agent second;
    int stalled;
    int sent_before;
    int merged_before;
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
    note($sformatf("TB-3 pair %0d tracker holds %0d reads", p, env.meshes[p].live_txns()));
    expect_at_least("TB-3 reads outstanding with the tracker full", env.meshes[p].live_txns(), 64);

    // Each core answers more snoops than it holds srsp credits
    merged_before = env.model.merged;
    for (int i = 0; i < 2 * CORE_CREDITS; i++) begin
      void'(env.meshes[p].send_snoop(2'b11, 48'h0400_C000 + 48'(i * 64)));
      wait_snoops_answered(p, 200, "TB-3");
    end
    expect_at_least("TB-3 merged answers with the tracker full", env.model.merged - merged_before, 2 * CORE_CREDITS);
    first.set_idle();
    second.set_idle();
    env.meshes[p].hold_responses = 0;
    quiesce();
  endtask

  // ============================================================
  // TB-4: lockstep snoop with both agent bits
  // ============================================================

  task automatic lockstep_snoop_both_bits(int p);
    int id;
    int answers;
    int poisoned;
    bit [1:0] agents;
    for (int i = 0; i < 3; i++) begin
      id = env.meshes[p].send_snoop(2'b11, 48'h0400_D000 + 48'(i * 64));
      count_answers(p, id, 80, answers, poisoned, agents);
      if (answers != 1 || agents != 2'b01 || poisoned != 0)
        fail("model", $sformatf("TB-4 pair %0d snoop %0d: %0d merged answers, agents %b, %0d poisoned",
                                p, id, answers, agents, poisoned));
    end
  endtask

  // ============================================================
  // TB-5: snoop arriving as the controller enters HOLD
  // ============================================================

  task automatic snoop_at_hold(int p, int offset, bit lockstep, int lag_value);
    int tag;
    int id;
    int snoops_before;
    env.pairs[p].stop_requests();
    env.directory.forget_port(p);
    tick(40);
    snoops_before = env.pairs[p].lead.got_snp;
    id = -1;
    if (offset < 0) begin
      id = env.meshes[p].send_snoop(2'b01, 48'h0400_E000 + 48'(offset * 64 + 1024));
      tick(-offset);
    end
    post_mode(p, lockstep, lag_value, tag);
    if (offset >= 0) begin
      tick(offset);
      id = env.meshes[p].send_snoop(2'b01, 48'h0400_E000 + 48'(offset * 64 + 1024));
    end
    wait_status(p, ST_WAIT_RESUME, 1, 400);
    resume_pair(p, lockstep, lag_value);
    wait_snoops_answered(p, 200, $sformatf("TB-5 offset %0d", offset));
    if (env.pairs[p].lead.got_snp == snoops_before)
      fail("model", $sformatf("TB-5 pair %0d offset %0d: snoop %0d never reached the lead", p, offset, id));
    env.pairs[p].lead.stop_requests = 0;
    env.pairs[p].other.stop_requests = 0;
  endtask

  // ============================================================
  // TB-6: restart with a snoop answer in flight
  // ============================================================

  task automatic restart_with_answer_in_flight(int p, int delay);
    cds_pair_agent pair;
    bit error;
    int id;
    int answers;
    int poisoned;
    bit [1:0] agents;
    int second_answers;
    int second_poisoned;
    longint start;
    pair = env.pairs[p];
    pair.answer_copy_at = -1;
    pair.lead.answer_delay = 0;
    id = env.meshes[p].send_snoop(2'b01, 48'h0400_F000 + 48'(delay * 64));
    start = cycle;
    while (pair.answer_copy_at < 0 && cycle - start < 100)
      tick(1);
    if (pair.answer_copy_at < 0) begin
      fail("model", $sformatf("TB-6 pair %0d: the checker never copied the answer", p));
      return;
    end
    pair.flip_at = pair.answer_copy_at + delay;
    answers = 0;
    poisoned = 0;
    fork
      count_answers(p, id, 300, answers, poisoned, agents);
      begin
        wait_until_fenced(p, 40);
        env.hold_pair(p, 1);
        wait_status(p, ST_FENCE_IDLE, 1, 100);
        reg_write(REG_PAIR_CTRL, 32'(1 << p), error);
        start = cycle;
        while (env.meshes[p].snoop_live[id] && cycle - start < 100)
          tick(1);
        void'(env.meshes[p].send_snoop_id(id, 2'b01, 48'h0400_F800 + 48'(delay * 64)));
        wait_status(p, ST_FENCED, 0, 100);
        pair.set_mode(1, pair.lag);
        env.hold_pair(p, 0);
      end
    join
    if (answers != 2)
      fail("model", $sformatf("TB-6 pair %0d delay %0d: %0d merged answers for snoop ID %0d, two snoops sent",
                              p, delay, answers, id));
    note($sformatf("TB-6 pair %0d mismatch %0d cycles after the answer's copy: %0d of %0d answers poisoned",
                   p, delay, poisoned, answers));
    wait_snoops_answered(p, 100, "TB-6");
  endtask

  // ============================================================
  // TB-7: one write-data flit on an empty queue
  // ============================================================

  task automatic lone_write_beat(int p);
    cds_core_agent core;
    int checked_before;
    core = env.pairs[p].other;
    core.wdat_percent = 100;
    core.hold_wdat = 1;
    core.issue(4'd11, 2'd0, core.addr_base + 48'hC00);
    tick(40);
    checked_before = env.model.checked[1];
    core.hold_wdat = 0;
    wait_count(1, checked_before + 1, 40);
    if (env.model.latency_last[1] != 7)
      fail("model", $sformatf("TB-7 pair %0d: lone write beat left after %0d cycles, 7 expected", p,
                              env.model.latency_last[1]));
    tick(40);
  endtask

  // ============================================================
  // TB-8: both cores stream into a mesh that returns no credits
  // ============================================================

  task automatic stream_into_stalled_mesh(int p, int write_percent);
    cds_core_agent first;
    cds_core_agent second;
    int checked_before [3];
    int stalled;
    int sent_before;
    longint start;
    first = env.pairs[p].lead;
    second = env.pairs[p].other;
    first.wdat_percent = 100;
    second.wdat_percent = 100;
    first.answer_delay = 0;
    second.answer_delay = 0;

    // A write of core 2p+1 waits for its beat, and a snoop for its answer
    second.hold_wdat = 1;
    second.hold_answers = 1;
    second.issue(4'd12, 2'd0, second.addr_base + 48'hD00);
    void'(env.meshes[p].send_snoop(2'b10, 48'h0400_A800));
    tick(40);
    env.meshes[p].hold_link_credits = 1;
    foreach (checked_before[k])
      checked_before[k] = env.model.checked[k];

    // Cycle 1: request of core 2p, write data of core 2p+1
    first.hold_wdat = 1;
    first.issue(4'd13, 2'd1, first.addr_base + 48'hD00);
    second.hold_wdat = 0;
    tick(1);

    // Cycle 2: write data of core 2p, snoop answer of core 2p+1
    first.hold_wdat = 0;
    second.hold_wdat = 1;
    second.hold_answers = 0;
    tick(1);

    // Cycle 3: request of core 2p+1, then every flit the credits allow
    second.issue(4'd3, 2'd0, second.addr_base + 48'hD40);
    second.hold_wdat = 0;
    tick(1);
    first.set_random(100);
    second.set_random(100);
    first.write_percent = write_percent;
    second.write_percent = write_percent;
    first.stream_writes = write_percent == 100;
    second.stream_writes = write_percent == 100;
    first.wdat_percent = 100;
    second.wdat_percent = 100;
    first.credit_percent = 100;
    second.credit_percent = 100;
    env.meshes[p].snoop_percent = 20;
    stalled = 0;
    sent_before = 0;
    start = cycle;
    while (stalled < 60 && cycle - start < 2000) begin
      tick(1);
      if (first.sent_req + second.sent_req == sent_before)
        stalled++;
      else
        stalled = 0;
      sent_before = first.sent_req + second.sent_req;
    end
    note($sformatf("TB-8 pair %0d, %0d%% writes: %0d requests and %0d beats left on the stalled port, %0d requests sent",
                   p, write_percent, env.model.checked[0] - checked_before[0], env.model.checked[1] - checked_before[1],
                   first.sent_req + second.sent_req));
    first.set_idle();
    second.set_idle();
    env.meshes[p].snoop_percent = 0;
    tick(20);
    env.meshes[p].hold_link_credits = 0;
    quiesce();
  endtask

  // ============================================================
  // Snoops to a core that keeps its snp credits
  // ============================================================

  // In split mode the other core's snoop must not wait for the starved
  // core's credits, and snoops queued behind the starved core's credits
  // must all leave once it returns them, after responses passed them
  task automatic snoops_without_core_credits(int p, int starved);
    cds_core_agent core;
    cds_core_agent other;
    int snoops_before;
    int responses_before;
    longint start;
    core = starved == 0 ? env.pairs[p].lead : env.pairs[p].other;
    other = starved == 0 ? env.pairs[p].other : env.pairs[p].lead;
    core.hold_snp_credit = 1;
    snoops_before = core.got_snp;
    for (int i = 0; i < CORE_CREDITS; i++)
      void'(env.meshes[p].send_snoop(2'(1 << starved), 48'h0400_9000 + 48'(i * 64)));
    wait_snoops_answered(p, 100, "snoops that use up the snp credits");
    if (core.got_snp != snoops_before + CORE_CREDITS)
      fail("model", $sformatf("core %0d received %0d of %0d snoops", core.core, core.got_snp - snoops_before,
                              CORE_CREDITS));

    snoops_before = other.got_snp;
    void'(env.meshes[p].send_snoop(2'(1 << (1 - starved)), 48'h0400_9100));
    start = cycle;
    while (other.got_snp == snoops_before && cycle - start < 40)
      tick(1);
    if (other.got_snp == snoops_before)
      fail("model", $sformatf("pair %0d: snoop to core %0d waited for the snp credits of core %0d", p,
                              other.core, core.core));
    wait_snoops_answered(p, 100, "snoop to the other core");

    snoops_before = core.got_snp;
    for (int i = 0; i < 6; i++)
      void'(env.meshes[p].send_snoop(2'(1 << starved), 48'h0400_9200 + 48'(i * 64)));
    tick(30);
    responses_before = core.got_rsp;
    for (int i = 0; i < 4; i++)
      core.issue(4'd1, 2'd1, core.addr_base + 48'h1000 + 48'(i * 64));
    wait_responses(core, responses_before + 8, 200);
    core.hold_snp_credit = 0;
    start = cycle;
    while (core.got_snp < snoops_before + 6 && cycle - start < 60)
      tick(1);
    if (core.got_snp != snoops_before + 6)
      fail("model", $sformatf("core %0d received %0d of 6 queued snoops within 60 cycles of its credits", core.core,
                              core.got_snp - snoops_before));
    wait_snoops_answered(p, 100, "snoops queued for credits");
  endtask

  // ============================================================
  // Untargeted snoops waiting for srsp credits across a fence
  // ============================================================

  // The mesh holds its srsp credits back, so untargeted snoops of every
  // ID wait complete in the merge when the pair fences; they must still
  // leave with flags 0 and no agents
  task automatic untargeted_across_fence(int p);
    int merged_before;
    int untargeted_before;
    env.meshes[p].hold_answer_credits = 1;
    untargeted_before = env.model.untargeted;
    for (int id = 0; id < 64; id++)
      void'(env.meshes[p].send_snoop_id(id, 2'b00, 48'h0400_9800 + 48'(id * 64)));
    tick(120);
    env.pairs[p].flip_at = cycle + 2;
    wait_until_fenced(p, 40);
    tick(20);
    env.meshes[p].hold_answer_credits = 0;
    wait_snoops_answered(p, 400, "untargeted snoops across a fence");
    expect_at_least("untargeted answers across a fence", env.model.untargeted - untargeted_before, 64);
    restart_pair(p);
  endtask

  // The mesh holds its srsp credits back until an untargeted snoop waits
  // complete in the merge. The lead then sends a stray answer with that
  // snoop's ID and flags 0, and the checker differs some cycles after its
  // copy, so the stray is still on its way up when the pair fences. It
  // must be discarded, and the snoop still leaves with flags 0 and no agents.
  task automatic stray_across_fence(int p, int delay);
    cds_pair_agent pair;
    int id;
    int untargeted_before;
    longint start;
    pair = env.pairs[p];
    env.meshes[p].hold_answer_credits = 1;
    start = cycle;
    while (env.model.mesh_out_cred[p][MESH_SRSP] > 0 && cycle - start < 200) begin
      void'(env.meshes[p].send_snoop(2'b00, 48'h0400_A800 + 48'((cycle - start) * 64)));
      tick(2);
    end
    if (env.model.mesh_out_cred[p][MESH_SRSP] != 0)
      fail("bench", $sformatf("mesh %0d still holds %0d srsp credits", p, env.model.mesh_out_cred[p][MESH_SRSP]));
    id = env.meshes[p].send_snoop(2'b00, 48'h0400_AF00);
    tick(12);
    untargeted_before = env.model.untargeted;
    pair.answer_copy_at = -1;
    pair.lead.answer_anyway(6'(id), 10'h000);
    start = cycle;
    while (pair.answer_copy_at < 0 && cycle - start < 100)
      tick(1);
    if (pair.answer_copy_at < 0) begin
      fail("model", $sformatf("pair %0d: the checker never copied the stray answer", p));
      return;
    end
    pair.flip_at = pair.answer_copy_at + delay;
    wait_until_fenced(p, 40);
    tick(20);
    env.meshes[p].hold_answer_credits = 0;
    wait_snoops_answered(p, 200, "untargeted snoop behind a stray answer across a fence");
    expect_at_least($sformatf("pair %0d untargeted answers after the fence", p), env.model.untargeted - untargeted_before, 1);
    restart_pair(p);
  endtask

  // ============================================================
  // Responses with IDs not yet in use, ahead of each request
  // ============================================================

  // Each pair fills all 64 mesh IDs, one read at a time from each core in
  // turn. The mesh sends stray responses, one a cycle, naming the lowest
  // ID not in use, from earliest to latest cycles before the read's
  // request is presented on the mesh port, 7 cycles after the core
  // presents it. Every stray is a protocol error and must leave the ID to
  // the request that takes it.
  task automatic stray_ids_ahead_of_requests(int earliest, int latest);
    cds_core_agent core;
    for (int p = 0; p < PAIRS; p++) begin
      env.meshes[p].hold_responses = 1;
      env.pairs[p].lead.credit_percent = 100;
      env.pairs[p].other.credit_percent = 100;
    end
    for (int n = 0; n < MESH_IDS; n++) begin
      for (int p = 0; p < PAIRS; p++) begin
        core = n % 2 == 0 ? env.pairs[p].lead : env.pairs[p].other;
        core.issue(4'd1, 2'd0, core.addr_base + 48'(n * 64));
      end
      tick(7 - earliest);
      for (int p = 0; p < PAIRS; p++)
        env.meshes[p].bad_ids = earliest - latest + 1;
      tick(7 + earliest);
    end
    for (int p = 0; p < PAIRS; p++)
      expect_at_least($sformatf("mesh %0d reads outstanding after the strays", p), env.meshes[p].live_txns(), MESH_IDS);
    for (int p = 0; p < PAIRS; p++) begin
      env.meshes[p].hold_responses = 0;
      env.meshes[p].bad_ids = 0;
    end
    quiesce();
    for (int p = 0; p < PAIRS; p++)
      check_latched(p, env.model.cause[p][0], 1);
    clear_faults(4'hF);
    tick(80);
  endtask

  // ============================================================
  // Run
  // ============================================================

  task automatic test_model();
    power_on();

    // TB-1 on split pair 0, TB-7 on pair 1
    for (int delay = 1; delay <= 8; delay++)
      response_then_snoop(0, delay, 0);
    for (int delay = 1; delay <= 8; delay++)
      response_then_snoop(0, delay, 1);
    lone_write_beat(1);
    lone_write_beat(2);

    // TB-3 and TB-8 in split mode
    snoops_with_tracker_full(2);
    for (int p = 0; p < PAIRS; p++) begin
      stream_into_stalled_mesh(p, 40);
      stream_into_stalled_mesh(p, 100);
    end
    stray_ids_ahead_of_requests(6, 1);

    // TB-5: the hold, offset by a cycle each way, switching to lockstep and back
    for (int p = 1; p < PAIRS; p++) begin
      for (int offset = -2; offset <= 3; offset++)
        snoop_at_hold(p, offset, offset % 2 == 0, 1 + (offset + 2) % 4);
    end
    for (int p = 1; p < PAIRS; p++) begin
      snoops_without_core_credits(p, 0);
      snoops_without_core_credits(p, 1);
    end

    // TB-2 leaves pair 0 in lockstep at L = 1 for TB-4 and TB-6
    write_across_drain(0);
    lockstep_snoop_both_bits(0);
    for (int delay = 1; delay <= 8; delay++)
      restart_with_answer_in_flight(0, delay);
    lockstep_snoop_both_bits(0);
    untargeted_across_fence(0);

    // Stray answers across a fence, every pair in lockstep
    switch_pairs(4'b1110, 1, 1);
    for (int p = 0; p < PAIRS; p++) begin
      for (int delay = 1; delay <= 2; delay++)
        stray_across_fence(p, delay);
    end
    quiesce();
    clear_faults(4'hF);
    tick(80);
    env.all_random(25, 3);
    tick(300);
  endtask
