// ==============================================================
// cds_core_agent.svh   Application core model, one agent
// ==============================================================

typedef struct {
  bit [143:0] flit;
  int         beat;
  int         beats;
} beat_t;

typedef struct {
  bit [15:0] flit;
  longint    ready;
} answer_t;

typedef struct {
  bit [3:0]  opcode;
  bit [1:0]  len;
  bit [47:0] addr;
} request_t;

class cds_core_agent;
  int         core;
  cds_random  rng;

  // Credits held toward the block
  int         req_credits;
  int         wdat_credits;
  int         srsp_credits;

  // Credits owed to the block
  int         rsp_owed;
  int         snp_owed;

  // Transaction IDs in use
  bit         txn_busy [64];
  int         txn_count;

  // Queued flits
  beat_t      beats [$];
  answer_t    answers [$];
  request_t   directed [$];

  // Traffic settings
  int         req_percent;
  int         write_percent;
  int         wdat_percent;
  int         credit_percent;
  int         max_len;
  int         answer_delay;
  bit         stop_requests;
  bit         hold_wdat;
  bit         hold_answers;
  bit         mute_snoops;
  bit         hold_rsp_credit;
  bit         hold_snp_credit;
  bit         full_strobes;
  bit         stream_writes;
  int         rate_limit;
  bit [47:0]  addr_base;
  int         addr_lines;
  bit [47:0]  shared_base;
  int         shared_lines;
  int         shared_percent;
  bit         in_reset;
  int         inject;

  // Own requests of the last 7 cycles, newest in bit 0
  bit [6:0]   recent_req;

  // What the last drive sent
  int         drive_beat;
  int         drive_beats;

  // Counts
  int         sent_req;
  int         got_rsp;
  int         got_snp;

  function new(int core_number, bit [63:0] seed);
    core = core_number;
    rng = new(seed + 64'(core_number) * 64'd7919);
    addr_base = 48'h0010_0000 + 48'(core_number) * 48'h0001_0000;
    addr_lines = 256;
    shared_base = 48'h0800_0000;
    shared_lines = 14;
    inject = 0;
    set_idle();
    reset_state();
  endfunction

  function void set_idle();
    req_percent = 0;
    write_percent = 40;
    wdat_percent = 90;
    credit_percent = 90;
    max_len = 3;
    answer_delay = 3;
    stop_requests = 0;
    hold_wdat = 0;
    hold_answers = 0;
    mute_snoops = 0;
    hold_rsp_credit = 0;
    hold_snp_credit = 0;
    full_strobes = 0;
    stream_writes = 0;
    shared_percent = 0;
    rate_limit = 8;
  endfunction

  function void set_random(int percent);
    set_idle();
    req_percent = percent;
  endfunction

  function void reset_state();
    req_credits = CORE_CREDITS;
    wdat_credits = CORE_CREDITS;
    srsp_credits = CORE_CREDITS;
    rsp_owed = 0;
    snp_owed = 0;
    foreach (txn_busy[i])
      txn_busy[i] = 0;
    txn_count = 0;
    recent_req = '0;
    beats.delete();
    answers.delete();
    directed.delete();
  endfunction

  function bit idle();
    return txn_count == 0 && beats.size() == 0 && answers.size() == 0 && directed.size() == 0
           && rsp_owed == 0 && snp_owed == 0;
  endfunction

  function void issue(bit [3:0] opcode, bit [1:0] len, bit [47:0] addr);
    request_t item;
    item.opcode = opcode;
    item.len = len;
    item.addr = addr;
    directed.push_back(item);
  endfunction

  function int free_txn();
    int start;
    start = rng.below(64);
    for (int step = 0; step < 64; step++) begin
      if (!txn_busy[(start + step) % 64])
        return (start + step) % 64;
    end
    return -1;
  endfunction

  // A snoop answer for an ID of the caller's choice
  function void answer_anyway(bit [5:0] snoop_id, bit [9:0] flags = 10'b00_0000_0011);
    answer_t answer;
    answer.flit = {flags, snoop_id};
    answer.ready = cycle;
    answers.push_back(answer);
  endfunction

  function bit [95:0] make_request(int txn, bit [3:0] opcode, bit [1:0] len, bit [47:0] addr);
    bit [95:0] flit;
    flit[5:0] = 6'(txn);
    flit[9:6] = opcode;
    flit[11:10] = len;
    flit[59:12] = addr;
    flit[95:60] = 36'(rng.next64());
    return flit;
  endfunction

  function void queue_beats(bit [1:0] len);
    beat_t item;
    for (int beat = 0; beat <= int'(len); beat++) begin
      item.flit[127:0] = rng.bits128();
      item.flit[143:128] = full_strobes ? 16'hFFFF : 16'(rng.next64());
      if (item.flit[143:128] == 16'h0)
        item.flit[143:128] = 16'h0001;
      item.beat = beat;
      item.beats = int'(len) + 1;
      beats.push_back(item);
    end
  endfunction

  // ------------------------------------------------------------
  // Bundle of this cycle
  // ------------------------------------------------------------

  function core_in_t drive();
    core_in_t bundle;
    bit want_request;
    bit [3:0] opcode;
    bit [1:0] len;
    bit [47:0] addr;
    int txn;

    bundle.req_flit = {rng.next64(), 32'(rng.next64())};
    bundle.wdat_flit = {16'(rng.next64()), rng.bits128()};
    bundle.srsp_flit = 16'(rng.next64());
    bundle.req_valid = 0;
    bundle.wdat_valid = 0;
    bundle.srsp_valid = 0;
    bundle.rsp_credit = 0;
    bundle.snp_credit = 0;
    drive_beat = -1;
    drive_beats = 0;
    if (in_reset)
      return bundle;

    // Request
    if (directed.size() > 0)
      want_request = 1;
    else if (stream_writes)
      want_request = !stop_requests && beats.size() <= 1 && wdat_credits > 0;
    else
      want_request = !stop_requests && rng.chance(req_percent);

    // At most rate_limit requests in any 8 cycles. The draws above are
    // made first so that a limit of 8 leaves every run's sequence as it was.
    if ($countones(recent_req) >= rate_limit)
      want_request = 0;
    txn = free_txn();
    if (want_request && req_credits > 0 && txn >= 0) begin
      if (directed.size() > 0) begin
        opcode = directed[0].opcode;
        len = directed[0].len;
        addr = directed[0].addr;
        void'(directed.pop_front());
      end else begin
        if (stream_writes || rng.chance(write_percent))
          opcode = 4'(rng.range(8, 15));
        else
          opcode = 4'(rng.range(0, 7));
        len = stream_writes ? 2'd3 : 2'(rng.range(0, max_len));
        if (rng.chance(shared_percent))
          addr = shared_base + 48'(rng.below(shared_lines)) * 48'd64;
        else
          addr = addr_base + 48'(rng.below(addr_lines)) * 48'd64;
      end
      bundle.req_valid = 1;
      bundle.req_flit = make_request(txn, opcode, len, addr);
      txn_busy[txn] = 1;
      txn_count++;
      req_credits--;
      sent_req++;
      if (opcode[3])
        queue_beats(len);
    end
    recent_req = {recent_req[5:0], bundle.req_valid};

    // A request that the block must discard: 1 spends a credit, 2 has none
    if (inject != 0 && !bundle.req_valid) begin
      txn = free_txn();
      bundle.req_valid = 1;
      bundle.req_flit = make_request(txn < 0 ? 0 : txn, 4'd0, 2'd0, addr_base);
      if (inject == 1 && req_credits > 0)
        req_credits--;
      inject = 0;
    end

    // Write data, in the cycle of its request or later
    if (beats.size() > 0 && wdat_credits > 0 && !hold_wdat && (stream_writes || rng.chance(wdat_percent))) begin
      bundle.wdat_valid = 1;
      bundle.wdat_flit = beats[0].flit;
      drive_beat = beats[0].beat;
      drive_beats = beats[0].beats;
      void'(beats.pop_front());
      wdat_credits--;
    end

    // Snoop answer
    if (answers.size() > 0 && srsp_credits > 0 && !hold_answers && answers[0].ready <= cycle) begin
      bundle.srsp_valid = 1;
      bundle.srsp_flit = answers[0].flit;
      void'(answers.pop_front());
      srsp_credits--;
    end

    // Buffers freed
    if (rsp_owed > 0 && !hold_rsp_credit && rng.chance(credit_percent)) begin
      bundle.rsp_credit = 1;
      rsp_owed--;
    end
    if (snp_owed > 0 && !hold_snp_credit && rng.chance(credit_percent)) begin
      bundle.snp_credit = 1;
      snp_owed--;
    end
    return bundle;
  endfunction

  // ------------------------------------------------------------
  // Outputs of the block to this core
  // ------------------------------------------------------------

  // A core held in reset by software keeps the snoops that reach it and
  // answers them once released, so that none is lost across a restart
  function void absorb(core_out_t out);
    answer_t answer;
    if (in_reset && out.snp_valid !== 1'b1)
      return;
    if (in_reset) begin
      snp_owed++;
      answer.flit = {6'h0, 4'b0000, out.snp_flit[5:0]};
      answer.ready = cycle;
      answers.push_back(answer);
      return;
    end
    if (out.req_credit === 1'b1)
      req_credits++;
    if (out.wdat_credit === 1'b1)
      wdat_credits++;
    if (out.srsp_credit === 1'b1)
      srsp_credits++;
    if (out.rsp_valid === 1'b1) begin
      rsp_owed++;
      got_rsp++;
      if (out.rsp_flit[8] === 1'b1 && txn_busy[out.rsp_flit[5:0]]) begin
        txn_busy[out.rsp_flit[5:0]] = 0;
        txn_count--;
      end
    end
    if (out.snp_valid === 1'b1) begin
      snp_owed++;
      got_snp++;
      if (!mute_snoops) begin
        answer.flit[5:0] = out.snp_flit[5:0];
        answer.flit[6] = rng.chance(50);
        answer.flit[7] = rng.chance(30);
        answer.flit[8] = rng.chance(5);
        answer.flit[9] = 0;
        answer.flit[15:10] = rng.chance(20) ? 6'(rng.next64()) : 6'd0;
        answer.ready = cycle + 1 + rng.below(answer_delay + 1);
        answers.push_back(answer);
      end
    end
  endfunction
endclass
