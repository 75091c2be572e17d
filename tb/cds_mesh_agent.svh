// ==============================================================
// cds_mesh_agent.svh   Coherent mesh port model and directory
// ==============================================================

typedef class cds_mesh_agent;

typedef struct {
  bit        live;
  bit        agent;
  bit [3:0]  opcode;
  bit [1:0]  len;
  bit [47:0] addr;
  int        beats;
  int        waits;
  longint    ready;
} mesh_txn_t;

typedef struct {
  bit [63:0] flit;
  bit [1:0]  agents;
} snoop_out_t;

// --------------------------------------------------------------
// Directory of a few shared lines
// --------------------------------------------------------------

class cds_directory;
  bit [47:0]      base;
  int             lines;
  bit [7:0]       holders [16];
  cds_mesh_agent  ports [4];
  int             sibling_snoops;
  int             cross_snoops;

  // Waiting request of each directory snoop, by port and snoop ID
  int             wait_port [4][64];
  int             wait_id [4][64];

  function new();
    base = 48'h0800_0000;
    lines = 16;
    foreach (holders[i])
      holders[i] = 8'h00;
    foreach (wait_port[p, s])
      wait_port[p][s] = -1;
  endfunction

  function bit covers(bit [47:0] addr);
    return addr >= base && addr < base + 48'(lines * 64);
  endfunction

  function bit [47:0] line_addr(int line);
    return base + 48'(line * 64);
  endfunction

  function void forget_port(int port);
    foreach (holders[i])
      holders[i][2 * port +: 2] = 2'b00;
  endfunction

  function void forget_all();
    foreach (holders[i])
      holders[i] = 8'h00;
    foreach (wait_port[p, s])
      wait_port[p][s] = -1;
  endfunction

  function int request(int port, bit agent, bit [47:0] addr, int id);
    int line;
    int issued;
    bit [1:0] mask;
    int snoop_id;
    line = int'((addr - base) >> 6);
    issued = 0;
    for (int target = 0; target < PAIRS; target++) begin
      mask = holders[line][2 * target +: 2];
      if (target == port)
        mask[agent] = 0;
      if (mask != 2'b00) begin
        snoop_id = ports[target].send_snoop(mask, addr);
        if (snoop_id >= 0) begin
          wait_port[target][snoop_id] = port;
          wait_id[target][snoop_id] = id;
          issued++;
          if (target == port)
            sibling_snoops++;
          else
            cross_snoops++;
        end
      end
    end
    holders[line] = 8'h00;
    holders[line][2 * port + int'(agent)] = 1;
    return issued;
  endfunction

  function void answered(int port, int snoop_id);
    int requester;
    requester = wait_port[port][snoop_id];
    if (requester >= 0) begin
      ports[requester].snoop_done(wait_id[port][snoop_id]);
      wait_port[port][snoop_id] = -1;
    end
  endfunction
endclass

// --------------------------------------------------------------
// One mesh port
// --------------------------------------------------------------

class cds_mesh_agent;
  int            port;
  cds_random     rng;
  cds_directory  directory;

  // Credits held by the mesh, and credits owed to the block
  int            rsp_credits;
  int            snp_credits;
  int            req_owed;
  int            wdat_owed;
  int            srsp_owed;

  // Transactions by mesh ID
  mesh_txn_t     txn [64];
  int            write_order [2][$];
  int            ready_order [$];
  int            current;
  int            current_beat;

  // Snoops
  bit            snoop_live [64];
  snoop_out_t    snoop_queue [$];

  // Settings
  int            round_trip;
  int            jitter;
  int            snoop_percent;
  bit [1:0]      snoop_masks;
  int            error_percent;
  int            credit_percent;
  bit            hold_responses;
  bit            hold_snoops;
  bit            hold_link_credits;
  bit            hold_wdat_credits;
  bit            hold_answer_credits;
  int            bad_ids;

  // Mesh ID of the request on the port in this cycle, which a stray
  // response must not name
  int            presented_id;

  function new(int port_number, bit [63:0] seed, cds_directory shared);
    port = port_number;
    rng = new(seed + 64'(port_number) * 64'd15485863);
    directory = shared;
    round_trip = 14;
    set_quiet();
    reset_state();
  endfunction

  function void set_quiet();
    jitter = 0;
    snoop_percent = 0;
    snoop_masks = 2'b11;
    error_percent = 0;
    credit_percent = 100;
    hold_responses = 0;
    hold_snoops = 0;
    hold_link_credits = 0;
    hold_wdat_credits = 0;
    hold_answer_credits = 0;
  endfunction

  function void reset_state();
    rsp_credits = MESH_IN_CRED;
    snp_credits = MESH_IN_CRED;
    req_owed = 0;
    wdat_owed = 0;
    srsp_owed = 0;
    foreach (txn[i])
      txn[i] = '{default: 0};
    write_order[0].delete();
    write_order[1].delete();
    ready_order.delete();
    current = -1;
    current_beat = 0;
    foreach (snoop_live[i])
      snoop_live[i] = 0;
    snoop_queue.delete();
    bad_ids = 0;
    presented_id = -1;
  endfunction

  function int live_snoops();
    int count;
    count = 0;
    foreach (snoop_live[i])
      count += int'(snoop_live[i]);
    return count;
  endfunction

  function int live_txns();
    int count;
    count = 0;
    foreach (txn[i])
      count += int'(txn[i].live);
    return count;
  endfunction

  function bit idle();
    return live_txns() == 0 && live_snoops() == 0 && snoop_queue.size() == 0
           && req_owed == 0 && wdat_owed == 0 && srsp_owed == 0;
  endfunction

  // Snoop with a chosen mask; returns its ID, or -1 when none is free
  function int send_snoop(bit [1:0] agents, bit [47:0] addr);
    int start;
    int id;
    id = -1;
    start = rng.below(64);
    for (int step = 0; step < 64; step++) begin
      if (id < 0 && !snoop_live[(start + step) % 64])
        id = (start + step) % 64;
    end
    if (id < 0)
      return -1;
    return send_snoop_id(id, agents, addr);
  endfunction

  // Snoop with a chosen ID, which must be free; returns the ID, or -1
  function int send_snoop_id(int id, bit [1:0] agents, bit [47:0] addr);
    snoop_out_t item;
    if (snoop_live[id])
      return -1;
    snoop_live[id] = 1;
    item.flit[5:0] = 6'(id);
    item.flit[9:6] = 4'(rng.below(16));
    item.flit[57:10] = addr;
    item.flit[63:58] = 6'(rng.next64());
    item.agents = agents;
    snoop_queue.push_back(item);
    return id;
  endfunction

  function void snoop_done(int id);
    if (txn[id].live && txn[id].waits > 0)
      txn[id].waits--;
  endfunction

  // ------------------------------------------------------------
  // Inputs of the block from this port
  // ------------------------------------------------------------

  function void peek(mesh_out_t out);
    presented_id = out.req_valid === 1'b1 ? int'(out.req_flit[5:0]) : -1;
  endfunction

  function mesh_in_t drive();
    mesh_in_t bundle;
    int id;
    int beats;
    bit [159:0] flit;

    bundle.rsp_flit = {rng.next64(), rng.next64(), 32'(rng.next64())};
    bundle.snp_flit = rng.next64();
    bundle.snp_agents = 2'(rng.next64());
    bundle.rsp_valid = 0;
    bundle.snp_valid = 0;
    bundle.req_credit = 0;
    bundle.wdat_credit = 0;
    bundle.srsp_credit = 0;

    // Link credits go back on each channel on their own
    if (req_owed > 0 && !hold_link_credits && rng.chance(credit_percent)) begin
      bundle.req_credit = 1;
      req_owed--;
    end
    if (wdat_owed > 0 && !hold_link_credits && !hold_wdat_credits && rng.chance(credit_percent)) begin
      bundle.wdat_credit = 1;
      wdat_owed--;
    end
    if (srsp_owed > 0 && !hold_answer_credits && rng.chance(credit_percent)) begin
      bundle.srsp_credit = 1;
      srsp_owed--;
    end

    // Response beats, one transaction at a time
    if (current < 0 && !hold_responses) begin
      foreach (ready_order[i]) begin
        id = ready_order[i];
        if (current < 0 && txn[id].ready <= cycle && txn[id].waits == 0
            && (!txn[id].opcode[3] || txn[id].beats == int'(txn[id].len) + 1)) begin
          current = id;
          current_beat = 0;
          ready_order.delete(i);
        end
      end
    end
    if (bad_ids > 0 && rsp_credits > 0 && current < 0) begin
      id = -1;
      for (int i = 0; i < 64; i++) begin
        if (id < 0 && !txn[i].live && i != presented_id)
          id = i;
      end
      if (id >= 0) begin
        bundle.rsp_valid = 1;
        bundle.rsp_flit[5:0] = 6'(id);
        bundle.rsp_flit[8] = 1;
        rsp_credits--;
        bad_ids--;
      end
    end else if (current >= 0 && rsp_credits > 0) begin
      beats = (txn[current].opcode[3] || txn[current].opcode == OP_DATALESS) ? 1 : int'(txn[current].len) + 1;
      flit[5:0] = 6'(current);
      flit[7:6] = rng.chance(error_percent) ? 2'(rng.range(1, 3)) : 2'd0;
      flit[8] = current_beat == beats - 1;
      flit[31:9] = 23'(rng.next64());
      flit[159:32] = rng.bits128();
      bundle.rsp_valid = 1;
      bundle.rsp_flit = flit;
      rsp_credits--;
      current_beat++;
      if (current_beat == beats) begin
        txn[current].live = 0;
        current = -1;
      end
    end

    // Snoops
    if (!hold_snoops && snoop_queue.size() == 0 && rng.chance(snoop_percent))
      void'(send_snoop(snoop_masks == 2'b11 ? 2'(rng.below(4)) : snoop_masks,
                       48'h0400_0000 + 48'(rng.below(4096)) * 48'd64));
    if (!hold_snoops && snoop_queue.size() > 0 && snp_credits > 0) begin
      bundle.snp_valid = 1;
      bundle.snp_flit = snoop_queue[0].flit;
      bundle.snp_agents = snoop_queue[0].agents;
      void'(snoop_queue.pop_front());
      snp_credits--;
    end
    return bundle;
  endfunction

  // ------------------------------------------------------------
  // Outputs of the block toward this port
  // ------------------------------------------------------------

  function void absorb(mesh_out_t out);
    int id;
    int agent;
    if (out.rsp_credit === 1'b1)
      rsp_credits++;
    if (out.snp_credit === 1'b1)
      snp_credits++;

    if (out.req_valid === 1'b1) begin
      req_owed++;
      id = int'(out.req_flit[5:0]);
      agent = int'(out.req_agent === 1'b1);
      txn[id].live = 1;
      txn[id].agent = agent[0];
      txn[id].opcode = out.req_flit[9:6];
      txn[id].len = out.req_flit[11:10];
      txn[id].addr = out.req_flit[59:12];
      txn[id].beats = 0;
      txn[id].waits = 0;
      txn[id].ready = cycle + longint'(round_trip) + longint'(rng.below(jitter + 1));
      ready_order.push_back(id);
      if (txn[id].opcode[3])
        write_order[agent].push_back(id);
      if (directory.covers(txn[id].addr))
        txn[id].waits = directory.request(port, agent[0], txn[id].addr, id);
    end

    if (out.wdat_valid === 1'b1) begin
      wdat_owed++;
      agent = int'(out.wdat_agent === 1'b1);
      if (write_order[agent].size() > 0) begin
        id = write_order[agent][0];
        txn[id].beats++;
        if (txn[id].beats == int'(txn[id].len) + 1)
          void'(write_order[agent].pop_front());
      end
    end

    if (out.srsp_valid === 1'b1) begin
      srsp_owed++;
      id = int'(out.srsp_flit[5:0]);
      snoop_live[id] = 0;
      directory.answered(port, id);
    end
  endfunction
endclass
