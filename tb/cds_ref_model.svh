// ==============================================================
// cds_ref_model.svh   Reference model of Zingel-CDS at its ports
// ==============================================================

typedef struct {
  bit [95:0] flit;
  bit        write;
  int        wseq;
  longint    pres;
} exp_req_t;

typedef struct {
  bit [143:0] flit;
  int         wseq;
  longint     pres;
} exp_wdat_t;

typedef struct {
  int  len;
  bit  issued;
  int  beats;
  int  zeros;
} write_t;

typedef struct {
  bit [159:0] flit;
  longint     entry;
} exp_rsp_t;

typedef struct {
  bit        live;
  int        owner;
  bit [5:0]  txn;
  longint    freed;
} mesh_id_t;

typedef struct {
  bit        live;
  bit [63:0] flit;
  bit [1:0]  mask;
  longint    entry;
  bit        certain;
  bit        mode_a;
  bit        mode_b;
  bit [1:0]  reached;
  bit        used_lockstep;
  bit [1:0]  answered_by;
  bit [9:0]  flags;
  longint    last_answer;
  bit        poison_ok;
} snoop_t;

typedef struct {
  core_in_t  bundle;
  bit        take_req;
  bit        take_wdat;
  bit        take_srsp;
} lead_rec_t;

typedef struct {
  bit        valid;
  bit [7:0]  offset;
  bit        write;
  bit        error;
  bit        in_reset;
  bit        error_cycle;
} ahb_phase_t;

class cds_ref_model;

  // ------------------------------------------------------------
  // Windows after a fence and after status changes
  // ------------------------------------------------------------

  // Flits already past the issue register may still leave after a fence
  localparam int FENCE_MESH_WINDOW  = 12;
  localparam int FENCE_CORE_WINDOW  = 4;
  localparam int FENCE_CREDIT_SLACK = 2;
  localparam int STATUS_SETTLE      = 8;
  // A freed mesh ID passes the lookup and the remap stage before a request can take it
  localparam int ID_REUSE_WINDOW    = 8;
  localparam int FAULT_SETTLE       = 16;
  // The fault itself exists a few fclk cycles after its flit, so one sclk edge is added
  localparam int SI_EDGES           = 13;

  localparam int RUN       = 0;
  localparam int SWITCHING = 1;
  localparam int WAITING   = 2;

  localparam int CH_REQ  = 0;
  localparam int CH_WDAT = 1;
  localparam int CH_SRSP = 2;
  localparam int CH_RSP  = 3;
  localparam int CH_SNP  = 4;

  // ------------------------------------------------------------
  // State
  // ------------------------------------------------------------

  // Resets
  bit          armed;
  int          frst_edges;
  int          srst_edges;

  // Credits
  int          core_cred [CORES][3];
  int          core_slack [CORES][3];
  // Four rows for three channels: Verilator drops pushes onto a queue held
  // in an array whose size is not a power of two
  longint      checker_due [PAIRS][4][$];
  int          blk_rsp [CORES];
  int          blk_snp [CORES];
  int          mesh_out_cred [PAIRS][3];
  int          mesh_rsp_cred [PAIRS];
  int          mesh_snp_cred [PAIRS];
  int          mesh_rsp_slack [PAIRS];

  // Pair mode and switch
  bit          lockstep [PAIRS];
  int          lag [PAIRS];
  bit [2:0]    mode_reg [PAIRS];
  int          phase [PAIRS];
  bit          new_lockstep [PAIRS];
  int          new_lag [PAIRS];
  longint      mode_write_cycle [PAIRS];
  longint      resume_cycle [PAIRS];
  bit          compare_on [PAIRS];
  lead_rec_t   lead_hist [PAIRS][$];

  // Fence
  bit          fenced [PAIRS];
  longint      fence_cycle [PAIRS];
  longint      unfence_cycle [PAIRS];
  longint      idle_since [PAIRS];
  bit          restart_unsure [PAIRS];

  // Expected flits toward the mesh
  exp_req_t    exp_req [PAIRS][2][$];
  exp_wdat_t   exp_wdat [PAIRS][2][$];
  write_t      writes [PAIRS][2][int];
  int          open_write [PAIRS][2][$];
  int          open_left [PAIRS][2][$];
  int          next_wseq;

  // Mesh IDs and snoops
  mesh_id_t    ids [PAIRS][64];
  snoop_t      snoops [PAIRS][64];

  // Expected flits toward the cores
  exp_rsp_t    exp_rsp [CORES][$];

  // Fault causes, 0 for MISMATCH and 1 for ERROR
  bit          cause [PAIRS][2];
  bit          cause_unsure [PAIRS][2];
  longint      cause_event [PAIRS][2];
  longint      clear_cycle [PAIRS];
  int          mismatches [PAIRS];

  // Cycle w of a switch whose end the bench has timed, so that flits of
  // that cycle are taken as waiting for RESUME before a read shows it
  longint      wait_from [PAIRS];
  longint      wait_cycle [PAIRS];

  // Safety-island side
  longint      sclk_count;
  bit          si_wait [PAIRS];
  longint      si_wait_from [PAIRS];
  bit          si_up [PAIRS];
  bit          fall_wait [PAIRS];
  longint      fall_from [PAIRS];
  bit [3:0]    si_previous;
  bit          srst_low;
  int          srst_low_edges;
  int          si_rises;

  // AHB data phase
  ahb_phase_t  dphase;

  // Figures and counts
  int          latency_max [5];
  int          latency_last [5];
  int          checked [5];
  int          compares;
  int          completion_beats;
  int          poisoned;
  int          untargeted;
  int          merged;
  int          ahb_checked;
  int          order_checks;
  int          discarded_answers;

  function new();
    armed = 0;
    frst_edges = 0;
    srst_edges = 0;
    next_wseq = 0;
    sclk_count = 0;
    dphase = '{default: 0};
    si_previous = 4'h0;
    foreach (cause[p, k]) begin
      cause[p][k] = 0;
      cause_unsure[p][k] = 0;
      cause_event[p][k] = -1000;
    end
    foreach (si_wait[p]) begin
      si_wait[p] = 0;
      si_up[p] = 0;
      fall_wait[p] = 0;
      clear_cycle[p] = -1000;
      mismatches[p] = 0;
      wait_from[p] = -1;
    end
    foreach (latency_max[i]) begin
      latency_max[i] = 0;
      latency_last[i] = 0;
      checked[i] = 0;
    end
    reset_fclk();
  endfunction

  // ------------------------------------------------------------
  // fclk-domain reset
  // ------------------------------------------------------------

  function void reset_fclk();
    foreach (core_cred[c, k]) begin
      core_cred[c][k] = CORE_CREDITS;
      core_slack[c][k] = 0;
    end
    foreach (blk_rsp[c]) begin
      blk_rsp[c] = CORE_CREDITS;
      blk_snp[c] = CORE_CREDITS;
      exp_rsp[c].delete();
    end
    foreach (lockstep[p]) begin
      for (int k = 0; k < 3; k++)
        mesh_out_cred[p][k] = MESH_OUT_CRED;
      mesh_rsp_cred[p] = MESH_IN_CRED;
      mesh_snp_cred[p] = MESH_IN_CRED;
      mesh_rsp_slack[p] = 0;
      lockstep[p] = 0;
      lag[p] = 1;
      mode_reg[p] = 3'b000;
      phase[p] = RUN;
      new_lockstep[p] = 0;
      new_lag[p] = 1;
      mode_write_cycle[p] = -1000;
      resume_cycle[p] = -1000;
      compare_on[p] = 0;
      lead_hist[p].delete();
      for (int k = 0; k < 3; k++)
        checker_due[p][k].delete();
      fenced[p] = 0;
      fence_cycle[p] = -1000;
      unfence_cycle[p] = -1000;
      idle_since[p] = -1000;
      restart_unsure[p] = 0;
      for (int a = 0; a < 2; a++)
        clear_agent(p, a);
      for (int i = 0; i < 64; i++)
        ids[p][i] = '{default: 0};
      for (int i = 0; i < 64; i++)
        snoops[p][i] = '{default: 0};
    end
  endfunction

  function void clear_agent(int p, int a);
    exp_req[p][a].delete();
    exp_wdat[p][a].delete();
    writes[p][a].delete();
    open_write[p][a].delete();
    open_left[p][a].delete();
  endfunction

  // Called at every rising edge of fclk with the levels of both resets
  function void fclk_edge(bit frst_n, bit srst_n);
    if (!frst_n) begin
      if (active())
        drop_late_mismatches();
      frst_edges = 0;
      armed = 1;
    end else if (frst_edges < 3) begin
      frst_edges++;
    end
    if (!srst_n) begin
      srst_edges = 0;
      srst_reset();
    end else if (srst_edges < 3) begin
      srst_edges++;
    end
  endfunction

  // The edge at which frst_n acts ends cycle - 1. Bundles presented in
  // that cycle and the one before are dropped uncompared, so a mismatch
  // taken from them is left to the next FAULT_STATUS read.
  function void drop_late_mismatches();
    for (int p = 0; p < PAIRS; p++) begin
      if (fence_cycle[p] >= cycle - 2 && cause_event[p][0] == fence_cycle[p]) begin
        cause_unsure[p][0] = 1;
        si_wait[p] = 0;
        trace($sformatf("pair %0d mismatch of cycle %0d meets frst_n", p, fence_cycle[p]));
      end
    end
  endfunction

  function bit active();
    return armed && frst_edges >= 2;
  endfunction

  function bit fault_side_active();
    return srst_edges >= 2;
  endfunction

  // ------------------------------------------------------------
  // Small helpers
  // ------------------------------------------------------------

  function string hex(bit [159:0] value, int bits);
    return $sformatf("%0h", value & ((160'd1 << bits) - 160'd1));
  endfunction

  function bit [1:0] fanout(bit [1:0] mask, bit in_lockstep);
    if (in_lockstep)
      return mask[0] ? 2'b11 : 2'b00;
    return mask;
  endfunction

  function void latency(int channel, longint from);
    int value;
    value = int'(cycle - from);
    latency_last[channel] = value;
    if (value > latency_max[channel])
      latency_max[channel] = value;
  endfunction

  // Writes whose beats have not all left, oldest first
  function void open_writes(int p, int a, output int keys [$]);
    int w;
    keys.delete();
    if (writes[p][a].first(w)) begin
      do
        keys.push_back(w);
      while (writes[p][a].next(w));
    end
  endfunction

  function void write_beat(int p, int a, int w, bit zero);
    writes[p][a][w].beats++;
    if (zero)
      writes[p][a][w].zeros++;
    if (writes[p][a][w].issued && writes[p][a][w].beats == writes[p][a][w].len + 1)
      writes[p][a].delete(w);
  endfunction

  function bit pair_idle(int p);
    int keys [$];
    for (int i = 0; i < 64; i++) begin
      if (ids[p][i].live)
        return 0;
    end
    for (int a = 0; a < 2; a++) begin
      open_writes(p, a, keys);
      foreach (keys[n]) begin
        if (writes[p][a][keys[n]].issued)
          return 0;
      end
    end
    return 1;
  endfunction

  function int live_snoops(int p);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(snoops[p][i].live);
    return count;
  endfunction

  // ------------------------------------------------------------
  // Faults
  // ------------------------------------------------------------

  function void fault_event(int p, int kind, string why);
    if (!fault_side_active())
      return;
    cause[p][kind] = 1;
    cause_unsure[p][kind] = 0;
    cause_event[p][kind] = cycle;
    fall_wait[p] = 0;
    if (!si_wait[p] && !si_up[p]) begin
      si_wait[p] = 1;
      si_wait_from[p] = sclk_count;
    end
    if (kind == 0)
      mismatches[p]++;
    trace($sformatf("pair %0d fault %s: %s", p, kind == 0 ? "MISMATCH" : "ERROR", why));
  endfunction

  function void fault_clear(int p);
    bit kept;
    if (!fault_side_active())
      return;
    kept = 0;
    for (int k = 0; k < 2; k++) begin
      if (cycle - cause_event[p][k] <= FAULT_SETTLE) begin
        cause_unsure[p][k] = cause[p][k];
        kept |= cause[p][k];
      end else begin
        cause[p][k] = 0;
        cause_unsure[p][k] = 0;
      end
    end
    clear_cycle[p] = cycle;
    if (!kept) begin
      fall_wait[p] = 1;
      fall_from[p] = sclk_count;
    end
  endfunction

  function void srst_reset();
    foreach (cause[p, k]) begin
      cause[p][k] = 0;
      cause_unsure[p][k] = 0;
    end
    foreach (si_wait[p]) begin
      si_wait[p] = 0;
      si_up[p] = 0;
      fall_wait[p] = 0;
    end
  endfunction

  function bit latched(int p);
    return cause[p][0] || cause[p][1];
  endfunction

  // ------------------------------------------------------------
  // Cycle step: inputs and outputs of one fclk cycle
  // ------------------------------------------------------------

  function void step(input core_in_t ci [CORES], input core_out_t co [CORES],
                     input mesh_in_t mi [PAIRS], input mesh_out_t mo [PAIRS],
                     input ahb_in_t ai, input ahb_out_t ao);
    if (!armed)
      return;

    if (!active()) begin
      if (frst_edges < 2)
        check_reset_outputs(co, mo);
      reset_fclk();
      ahb_in_reset(ai, ao);
      return;
    end

    // A credit pulse of this cycle may be spent from the next one on
    for (int p = 0; p < PAIRS; p++) begin
      if (wait_from[p] == cycle && phase[p] == SWITCHING)
        enter_wait(p);
      core_flits(p, ci);
      core_credit_pulses(p, co);
    end
    for (int p = 0; p < PAIRS; p++) begin
      mesh_outputs(p, mo[p]);
      mesh_inputs(p, mi[p]);
    end
    for (int p = 0; p < PAIRS; p++) begin
      core_outputs(p, co);
      core_returns(p, ci);
      if (!fenced[p] || !pair_idle(p))
        idle_since[p] = cycle;
    end

    // Register writes take effect at the edge that ends this cycle
    ahb_step(ai, ao);
  endfunction

  function void check_reset_outputs(input core_out_t co [CORES], input mesh_out_t mo [PAIRS]);
    for (int c = 0; c < CORES; c++) begin
      if (co[c].rsp_valid !== 1'b0 || co[c].snp_valid !== 1'b0 || co[c].req_credit !== 1'b0
          || co[c].wdat_credit !== 1'b0 || co[c].srsp_credit !== 1'b0)
        fail("reset", $sformatf("core %0d valid or credit output not 0 during frst_n reset", c));
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (mo[p].req_valid !== 1'b0 || mo[p].wdat_valid !== 1'b0 || mo[p].srsp_valid !== 1'b0
          || mo[p].rsp_credit !== 1'b0 || mo[p].snp_credit !== 1'b0)
        fail("reset", $sformatf("mesh %0d valid or credit output not 0 during frst_n reset", p));
    end
  endfunction

  // ------------------------------------------------------------
  // Core side: credits returned by the block
  // ------------------------------------------------------------

  // The cluster delays every input of the checker, credit pulses included,
  // so in lockstep the checker holds a returned credit L cycles later
  function void core_credit_pulses(int p, input core_out_t co [CORES]);
    logic pulse [3];
    for (int c = 2 * p; c < 2 * p + 2; c++) begin
      pulse[CH_REQ] = co[c].req_credit;
      pulse[CH_WDAT] = co[c].wdat_credit;
      pulse[CH_SRSP] = co[c].srsp_credit;
      for (int k = 0; k < 3; k++) begin
        if ($isunknown(pulse[k])) begin
          fail("credit", $sformatf("core %0d credit output %0d unknown", c, k));
        end else if (pulse[k]) begin
          if (fenced[p] && cycle > fence_cycle[p] + FENCE_CREDIT_SLACK)
            fail("fence", $sformatf("credit %0d returned to core %0d of fenced pair %0d", k, c, p));
          if (k == CH_REQ && withholding(p))
            fail("switch", $sformatf("request credit returned to core %0d during the drain of pair %0d with a request outstanding",
                                     c, p));
          if (lockstep[p] && c == 2 * p + 1)
            checker_due[p][k].push_back(cycle + longint'(lag[p]));
          else
            credit_home(c, k);
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      while (checker_due[p][k].size() > 0 && checker_due[p][k][0] <= cycle) begin
        void'(checker_due[p][k].pop_front());
        credit_home(2 * p + 1, k);
      end
    end
  endfunction

  // The drain returns no request credit until every request of the pair
  // has had its last response at the mesh port
  function bit withholding(int p);
    if (phase[p] != SWITCHING || fenced[p] || cycle <= mode_write_cycle[p] + STATUS_SETTLE)
      return 0;
    for (int i = 0; i < 64; i++) begin
      if (ids[p][i].live)
        return 1;
    end
    return 0;
  endfunction

  // A checker that dropped a copy never spent its credit, so a fenced pair
  // may see its returns run over
  function void credit_home(int c, int k);
    core_cred[c][k]++;
    if (core_cred[c][k] > CORE_CREDITS) begin
      if (!fenced[c / 2])
        fail("credit", $sformatf("block returned more credits (channel %0d) than core %0d spent", k, c));
      core_cred[c][k] = CORE_CREDITS;
    end
  endfunction

  // ------------------------------------------------------------
  // Core side: flits from the cores
  // ------------------------------------------------------------

  function bit take(int p, int c, int k, bit valid);
    if (!valid)
      return 0;
    if (phase[p] == WAITING) begin
      fault_event(p, 1, $sformatf("core %0d flit on channel %0d while waiting for RESUME", c, k));
      if (core_cred[c][k] > 0) begin
        core_cred[c][k]--;
        core_slack[c][k]++;
      end
      return 0;
    end
    if (core_cred[c][k] == 0) begin
      fault_event(p, 1, $sformatf("core %0d flit on channel %0d without credit", c, k));
      return 0;
    end
    core_cred[c][k]--;
    return !fenced[p];
  endfunction

  function bit bundles_equal(core_in_t a, core_in_t b);
    if (a.req_valid != b.req_valid || a.wdat_valid != b.wdat_valid || a.srsp_valid != b.srsp_valid)
      return 0;
    if (a.req_valid && a.req_flit != b.req_flit)
      return 0;
    if (a.wdat_valid && a.wdat_flit != b.wdat_flit)
      return 0;
    if (a.srsp_valid && a.srsp_flit != b.srsp_flit)
      return 0;
    return 1;
  endfunction

  function void core_flits(int p, input core_in_t ci [CORES]);
    lead_rec_t record;
    lead_rec_t earlier;
    bit take_req;
    bit take_wdat;
    bit take_srsp;
    int lead;
    int checker_core;
    lead = 2 * p;
    checker_core = 2 * p + 1;

    if (!lockstep[p]) begin
      for (int a = 0; a < 2; a++) begin
        take_req = take(p, lead + a, CH_REQ, ci[lead + a].req_valid);
        take_wdat = take(p, lead + a, CH_WDAT, ci[lead + a].wdat_valid);
        take_srsp = take(p, lead + a, CH_SRSP, ci[lead + a].srsp_valid);
        accept(p, a, ci[lead + a], take_req, take_wdat, take_srsp, cycle);
      end
      return;
    end

    // Lockstep: both copies spend credits, the lead's copy is compared
    record.bundle = ci[lead];
    record.take_req = take(p, lead, CH_REQ, ci[lead].req_valid);
    record.take_wdat = take(p, lead, CH_WDAT, ci[lead].wdat_valid);
    record.take_srsp = take(p, lead, CH_SRSP, ci[lead].srsp_valid);
    void'(take(p, checker_core, CH_REQ, ci[checker_core].req_valid));
    void'(take(p, checker_core, CH_WDAT, ci[checker_core].wdat_valid));
    void'(take(p, checker_core, CH_SRSP, ci[checker_core].srsp_valid));
    if (!compare_on[p] || fenced[p])
      return;

    lead_hist[p].push_back(record);
    if (lead_hist[p].size() > 8)
      void'(lead_hist[p].pop_front());
    earlier = '{default: 0};
    if (lead_hist[p].size() > lag[p])
      earlier = lead_hist[p][lead_hist[p].size() - 1 - lag[p]];
    compares++;
    if (!bundles_equal(ci[checker_core], earlier.bundle)) begin
      fence(p);
      return;
    end
    accept(p, 0, earlier.bundle, earlier.take_req, earlier.take_wdat, earlier.take_srsp, cycle);
  endfunction

  function void fence(int p);
    fenced[p] = 1;
    fence_cycle[p] = cycle;
    for (int s = 0; s < 64; s++)
      snoops[p][s].poison_ok = 1;
    fault_event(p, 0, "lockstep mismatch");
    note($sformatf("pair %0d fenced by a compare mismatch", p));
  endfunction

  function void accept(int p, int a, core_in_t bundle, bit take_req, bit take_wdat, bit take_srsp,
                       longint pres);
    exp_req_t request;
    exp_wdat_t beat;
    write_t item;
    int s;
    if (take_req) begin
      request.flit = bundle.req_flit;
      request.write = bundle.req_flit[9];
      request.wseq = -1;
      request.pres = pres;
      if (request.write) begin
        request.wseq = next_wseq;
        next_wseq++;
        item.len = int'(bundle.req_flit[11:10]);
        item.issued = 0;
        item.beats = 0;
        item.zeros = 0;
        writes[p][a][request.wseq] = item;
        open_write[p][a].push_back(request.wseq);
        open_left[p][a].push_back(item.len + 1);
      end
      exp_req[p][a].push_back(request);
    end
    if (take_wdat) begin
      if (open_write[p][a].size() == 0) begin
        fail("bench", $sformatf("pair %0d agent %0d sent write data with no write open", p, a));
      end else begin
        beat.flit = bundle.wdat_flit;
        beat.wseq = open_write[p][a][0];
        beat.pres = pres;
        exp_wdat[p][a].push_back(beat);
        open_left[p][a][0]--;
        if (open_left[p][a][0] == 0) begin
          void'(open_write[p][a].pop_front());
          void'(open_left[p][a].pop_front());
        end
      end
    end
    if (take_srsp) begin
      s = int'(bundle.srsp_flit[5:0]);
      if (!snoops[p][s].live || !snoops[p][s].reached[lockstep[p] ? 0 : a] || snoops[p][s].answered_by[a]) begin
        discarded_answers++;
        trace($sformatf("pair %0d agent %0d answer for snoop %0d with none pending is discarded", p, a, s));
      end else begin
        snoops[p][s].answered_by[a] = 1;
        snoops[p][s].flags |= bundle.srsp_flit[15:6];
        snoops[p][s].last_answer = pres;
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Mesh side: flits and credits leaving the block
  // ------------------------------------------------------------

  function void mesh_outputs(int p, mesh_out_t mo);
    if ($isunknown({mo.req_valid, mo.wdat_valid, mo.srsp_valid, mo.rsp_credit, mo.snp_credit})) begin
      fail("mesh", $sformatf("mesh %0d valid or credit output unknown", p));
      return;
    end
    if (mo.rsp_credit) begin
      mesh_rsp_cred[p]++;
      if (mesh_rsp_cred[p] > MESH_IN_CRED) begin
        fail("credit", $sformatf("mesh %0d got more rsp credits than it spent", p));
        mesh_rsp_cred[p] = MESH_IN_CRED;
      end
    end
    if (mo.snp_credit) begin
      mesh_snp_cred[p]++;
      if (mesh_snp_cred[p] > MESH_IN_CRED) begin
        fail("credit", $sformatf("mesh %0d got more snp credits than it spent", p));
        mesh_snp_cred[p] = MESH_IN_CRED;
      end
    end
    if (mo.req_valid)
      mesh_request(p, mo);
    if (mo.wdat_valid)
      mesh_write_data(p, mo);
    if (mo.srsp_valid)
      mesh_snoop_answer(p, mo);
  endfunction

  function void spend_mesh_credit(int p, int k, string name);
    if (mesh_out_cred[p][k] == 0)
      fail("credit", $sformatf("mesh %0d %s presented without credit", p, name));
    else
      mesh_out_cred[p][k]--;
  endfunction

  function void mesh_request(int p, mesh_out_t mo);
    int a;
    int id;
    exp_req_t head;
    spend_mesh_credit(p, CH_REQ, "request");
    a = int'(mo.req_agent);
    if ($isunknown(mo.req_flit) || $isunknown(mo.req_agent)) begin
      fail("mesh", $sformatf("mesh %0d request flit unknown", p));
      return;
    end
    if (lockstep[p] && a != 0)
      fail("mesh", $sformatf("mesh %0d lockstep request with agent %0d", p, a));
    if (exp_req[p][a].size() == 0) begin
      fail("mesh", $sformatf("mesh %0d agent %0d request %s not expected", p, a, hex(mo.req_flit, 96)));
      return;
    end
    head = exp_req[p][a][0];
    if (mo.req_flit[95:6] != head.flit[95:6]) begin
      fail("mesh", $sformatf("mesh %0d agent %0d request %s, expected %s", p, a,
                             hex(mo.req_flit, 96), hex(head.flit, 96)));
      void'(exp_req[p][a].pop_front());
      return;
    end
    if (fenced[p] && cycle > fence_cycle[p] + FENCE_MESH_WINDOW)
      fail("fence", $sformatf("mesh %0d request issued for fenced pair", p));
    void'(exp_req[p][a].pop_front());
    id = int'(mo.req_flit[5:0]);
    if (ids[p][id].live)
      fail("remap", $sformatf("mesh %0d request took mesh ID %0d that is in use", p, id));
    for (int lower = 0; lower < id; lower++) begin
      if (!ids[p][lower].live && cycle - ids[p][lower].freed > ID_REUSE_WINDOW) begin
        fail("remap", $sformatf("mesh %0d request took mesh ID %0d while the lower ID %0d was free", p, id, lower));
        break;
      end
    end
    ids[p][id].live = 1;
    trace($sformatf("mesh %0d request takes mesh ID %0d", p, id));
    ids[p][id].owner = lockstep[p] ? 2 : a;
    ids[p][id].txn = head.flit[5:0];
    if (head.write && writes[p][a].exists(head.wseq)) begin
      writes[p][a][head.wseq].issued = 1;
      if (writes[p][a][head.wseq].beats == writes[p][a][head.wseq].len + 1)
        writes[p][a].delete(head.wseq);
    end
    latency(CH_REQ, head.pres);
    checked[CH_REQ]++;
  endfunction

  function void mesh_write_data(int p, mesh_out_t mo);
    int a;
    int w;
    int keys [$];
    exp_wdat_t head;
    bit zero;
    spend_mesh_credit(p, CH_WDAT, "write data");
    if ($isunknown(mo.wdat_flit) || $isunknown(mo.wdat_agent)) begin
      fail("mesh", $sformatf("mesh %0d write data unknown", p));
      return;
    end
    a = int'(mo.wdat_agent);
    if (lockstep[p] && a != 0)
      fail("mesh", $sformatf("mesh %0d lockstep write data with agent %0d", p, a));
    zero = mo.wdat_flit == 144'h0;
    if (exp_wdat[p][a].size() > 0 && exp_wdat[p][a][0].flit == mo.wdat_flit
        && (!fenced[p] || cycle <= fence_cycle[p] + FENCE_MESH_WINDOW)) begin
      head = exp_wdat[p][a][0];
      void'(exp_wdat[p][a].pop_front());
      if (!writes[p][a].exists(head.wseq))
        fail("mesh", $sformatf("mesh %0d beat of a write that has all its beats", p));
      else if (writes[p][a][head.wseq].zeros > 0)
        fail("fence", $sformatf("mesh %0d real beat after a completion beat of the same write", p));
      else
        write_beat(p, a, head.wseq, 0);
      latency(CH_WDAT, head.pres);
      checked[CH_WDAT]++;
      return;
    end
    if (fenced[p] && zero) begin
      w = -1;
      open_writes(p, a, keys);
      foreach (keys[n]) begin
        if (w < 0 && writes[p][a][keys[n]].issued)
          w = keys[n];
      end
      if (w < 0) begin
        fail("fence", $sformatf("mesh %0d completion beat with no issued write open", p));
        return;
      end
      write_beat(p, a, w, 1);
      for (int i = exp_wdat[p][a].size() - 1; i >= 0; i--) begin
        if (exp_wdat[p][a][i].wseq == w)
          exp_wdat[p][a].delete(i);
      end
      completion_beats++;
      checked[CH_WDAT]++;
      return;
    end
    if (exp_wdat[p][a].size() == 0)
      fail("mesh", $sformatf("mesh %0d agent %0d write data %s not expected", p, a, hex(mo.wdat_flit, 144)));
    else
      fail("mesh", $sformatf("mesh %0d agent %0d write data %s, expected %s", p, a,
                             hex(mo.wdat_flit, 144), hex(exp_wdat[p][a][0].flit, 144)));
  endfunction

  function void mesh_snoop_answer(int p, mesh_out_t mo);
    int s;
    snoop_t e;
    bit [1:0] targets;
    bit untargeted_ok;
    spend_mesh_credit(p, CH_SRSP, "snoop response");
    if ($isunknown(mo.srsp_flit) || $isunknown(mo.srsp_agents)) begin
      fail("mesh", $sformatf("mesh %0d snoop response unknown", p));
      return;
    end
    s = int'(mo.srsp_flit[5:0]);
    e = snoops[p][s];
    if (!e.live) begin
      fail("snoop", $sformatf("mesh %0d answer for snoop %0d that is not outstanding", p, s));
      return;
    end
    snoops[p][s].live = 0;
    untargeted_ok = e.reached == 2'b00 && (fanout(e.mask, e.mode_a) == 2'b00 || fanout(e.mask, e.mode_b) == 2'b00);
    if (untargeted_ok && mo.srsp_agents == 2'b00 && mo.srsp_flit[15:6] == 10'h0) begin
      untargeted++;
      checked[CH_SRSP]++;
      return;
    end
    // A snoop of the fence may be answered after RESTART has taken effect
    if (e.poison_ok && mo.srsp_flit[9:6] == 4'b1000) begin
      if (mo.srsp_agents != 2'b01)
        fail("fence", $sformatf("mesh %0d poisoned answer for snoop %0d with agents %b", p, s, mo.srsp_agents));
      poisoned++;
      checked[CH_SRSP]++;
      return;
    end
    if (e.reached == 2'b00) begin
      fail("snoop", $sformatf("mesh %0d answer for snoop %0d, entered in cycle %0d, that reached no core (flags %h agents %b)",
                              p, s, e.entry, mo.srsp_flit[15:6], mo.srsp_agents));
      return;
    end
    targets = e.used_lockstep ? 2'b01 : e.mask;
    if (e.answered_by != targets)
      fail("snoop", $sformatf("mesh %0d snoop %0d answered before agents %b answered (have %b)",
                              p, s, targets, e.answered_by));
    else if (mo.srsp_agents != targets || mo.srsp_flit[15:6] != e.flags)
      fail("snoop", $sformatf("mesh %0d snoop %0d merged as flags %h agents %b, expected %h %b", p, s,
                              mo.srsp_flit[15:6], mo.srsp_agents, e.flags, targets));
    else begin
      latency(CH_SRSP, e.last_answer);
      merged++;
      checked[CH_SRSP]++;
    end
  endfunction

  // ------------------------------------------------------------
  // Mesh side: flits and credits entering the block
  // ------------------------------------------------------------

  function void mesh_inputs(int p, mesh_in_t mi);
    int id;
    exp_rsp_t item;
    snoop_t e;
    if (mi.req_credit)
      mesh_out_cred[p][CH_REQ]++;
    if (mi.wdat_credit)
      mesh_out_cred[p][CH_WDAT]++;
    if (mi.srsp_credit)
      mesh_out_cred[p][CH_SRSP]++;
    for (int k = 0; k < 3; k++) begin
      if (mesh_out_cred[p][k] > MESH_OUT_CRED)
        fail("bench", $sformatf("mesh model returned extra credit on port %0d channel %0d", p, k));
    end

    if (mi.rsp_valid) begin
      mesh_rsp_cred[p]--;
      if (mesh_rsp_cred[p] < 0)
        fail("bench", $sformatf("mesh model sent a response on port %0d without credit", p));
      id = int'(mi.rsp_flit[5:0]);
      if (!ids[p][id].live) begin
        fault_event(p, 1, $sformatf("response with unused mesh ID %0d", id));
        mesh_rsp_slack[p]++;
      end else begin
        item.flit = mi.rsp_flit;
        item.flit[5:0] = ids[p][id].txn;
        item.entry = cycle;
        if (!fenced[p]) begin
          if (ids[p][id].owner != 1)
            exp_rsp[2 * p].push_back(item);
          if (ids[p][id].owner != 0)
            exp_rsp[2 * p + 1].push_back(item);
        end
        if (mi.rsp_flit[8]) begin
          ids[p][id].live = 0;
          ids[p][id].freed = cycle;
        end
      end
    end

    if (mi.snp_valid) begin
      mesh_snp_cred[p]--;
      if (mesh_snp_cred[p] < 0)
        fail("bench", $sformatf("mesh model sent a snoop on port %0d without credit", p));
      id = int'(mi.snp_flit[5:0]);
      if (snoops[p][id].live)
        fail("bench", $sformatf("mesh model reused snoop ID %0d on port %0d", id, p));
      e = '{default: 0};
      e.live = 1;
      e.flit = mi.snp_flit;
      e.mask = mi.snp_agents;
      e.entry = cycle;
      e.certain = phase[p] == RUN;
      e.mode_a = lockstep[p];
      e.mode_b = phase[p] == RUN ? lockstep[p] : new_lockstep[p];
      // The fence clears a few cycles after RESTART, through registered controls
      e.poison_ok = fenced[p] || cycle <= unfence_cycle[p] + STATUS_SETTLE;
      snoops[p][id] = e;
    end
  endfunction

  // ------------------------------------------------------------
  // Core side: responses and snoops delivered
  // ------------------------------------------------------------

  function void core_outputs(int p, input core_out_t co [CORES]);
    for (int c = 2 * p; c < 2 * p + 2; c++) begin
      if ($isunknown({co[c].rsp_valid, co[c].snp_valid})) begin
        fail("core", $sformatf("core %0d valid output unknown", c));
        continue;
      end
      // Snoops first, so that a response in the same cycle still counts as pending
      if (co[c].snp_valid)
        core_snoop(p, c, co[c].snp_flit);
      if (co[c].rsp_valid)
        core_response(p, c, co[c].rsp_flit);
    end
    if (lockstep[p] && phase[p] == RUN && cycle > resume_cycle[p] + STATUS_SETTLE) begin
      // Payloads under a low valid carry no response or snoop, so only valid ones are compared
      if (co[2 * p].rsp_valid !== co[2 * p + 1].rsp_valid || co[2 * p].snp_valid !== co[2 * p + 1].snp_valid
          || co[2 * p].req_credit !== co[2 * p + 1].req_credit || co[2 * p].wdat_credit !== co[2 * p + 1].wdat_credit
          || co[2 * p].srsp_credit !== co[2 * p + 1].srsp_credit
          || (co[2 * p].rsp_valid === 1'b1 && co[2 * p].rsp_flit !== co[2 * p + 1].rsp_flit)
          || (co[2 * p].snp_valid === 1'b1 && co[2 * p].snp_flit !== co[2 * p + 1].snp_flit))
        fail("lockstep", $sformatf("outputs to cores %0d and %0d differ in lockstep: rsp %b/%b snp %b/%b credits %b%b%b/%b%b%b",
                                   2 * p, 2 * p + 1, co[2 * p].rsp_valid, co[2 * p + 1].rsp_valid,
                                   co[2 * p].snp_valid, co[2 * p + 1].snp_valid, co[2 * p].req_credit,
                                   co[2 * p].wdat_credit, co[2 * p].srsp_credit, co[2 * p + 1].req_credit,
                                   co[2 * p + 1].wdat_credit, co[2 * p + 1].srsp_credit));
    end
  endfunction

  function void core_response(int p, int c, logic [159:0] flit);
    if (blk_rsp[c] == 0)
      fail("credit", $sformatf("response to core %0d without credit", c));
    else
      blk_rsp[c]--;
    if (fenced[p] && cycle > fence_cycle[p] + FENCE_CORE_WINDOW)
      fail("fence", $sformatf("response reached core %0d of fenced pair", c));
    if (exp_rsp[c].size() == 0) begin
      fail("core", $sformatf("core %0d response %s not expected", c, hex(flit, 160)));
      return;
    end
    if (flit !== exp_rsp[c][0].flit) begin
      fail("core", $sformatf("core %0d response %s, expected %s", c, hex(flit, 160), hex(exp_rsp[c][0].flit, 160)));
      void'(exp_rsp[c].pop_front());
      return;
    end
    latency(CH_RSP, exp_rsp[c][0].entry);
    void'(exp_rsp[c].pop_front());
    checked[CH_RSP]++;
  endfunction

  function void core_snoop(int p, int c, logic [63:0] flit);
    int s;
    int local_core;
    bit [1:0] allowed;
    bit [1:0] earlier;
    local_core = c - 2 * p;
    if (blk_snp[c] == 0)
      fail("credit", $sformatf("snoop to core %0d without credit", c));
    else
      blk_snp[c]--;
    if (fenced[p] && cycle > fence_cycle[p] + FENCE_CORE_WINDOW)
      fail("fence", $sformatf("snoop reached core %0d of fenced pair", c));
    if (phase[p] == WAITING)
      fail("switch", $sformatf("snoop reached core %0d while its pair waits for RESUME", c));
    s = int'(flit[5:0]);
    if (!snoops[p][s].live || snoops[p][s].flit !== flit) begin
      fail("core", $sformatf("core %0d snoop %0h not outstanding on mesh port %0d", c, flit, p));
      return;
    end
    allowed = fanout(snoops[p][s].mask, lockstep[p]);
    if (!allowed[local_core])
      fail("snoop", $sformatf("snoop %0d with mask %b reached core %0d (lockstep %0d)", s,
                              snoops[p][s].mask, c, lockstep[p]));
    if (snoops[p][s].reached[local_core])
      fail("snoop", $sformatf("snoop %0d reached core %0d twice", s, c));
    snoops[p][s].reached[local_core] = 1;
    snoops[p][s].used_lockstep = lockstep[p];

    // Order against earlier responses and snoops of this core
    if (!fenced[p]) begin
      for (int i = 0; i < exp_rsp[c].size(); i++) begin
        if (exp_rsp[c][i].entry < snoops[p][s].entry)
          fail("order", $sformatf("snoop %0d overtook a response to core %0d that entered %0d cycles earlier",
                                  s, c, snoops[p][s].entry - exp_rsp[c][i].entry));
      end
      for (int t = 0; t < 64; t++) begin
        earlier = fanout(snoops[p][t].mask, snoops[p][t].mode_a);
        if (snoops[p][t].live && snoops[p][t].certain && !snoops[p][t].poison_ok
            && snoops[p][t].entry < snoops[p][s].entry && !snoops[p][t].reached[local_core] && earlier[local_core])
          fail("order", $sformatf("snoop %0d overtook snoop %0d to core %0d", s, t, c));
      end
      order_checks++;
    end
    latency(CH_SNP, snoops[p][s].entry);
    checked[CH_SNP]++;
  endfunction

  function void core_returns(int p, input core_in_t ci [CORES]);
    for (int c = 2 * p; c < 2 * p + 2; c++) begin
      // The checker_core's returns are ignored in lockstep; the lead's count for both
      if (lockstep[p] && c != 2 * p)
        continue;
      if (ci[c].rsp_credit) begin
        blk_rsp[c]++;
        if (lockstep[p])
          blk_rsp[c + 1]++;
      end
      if (ci[c].snp_credit) begin
        blk_snp[c]++;
        if (lockstep[p])
          blk_snp[c + 1]++;
      end
    end
  endfunction

  // ------------------------------------------------------------
  // AHB-Lite port
  // ------------------------------------------------------------

  function void ahb_in_reset(ahb_in_t ai, ahb_out_t ao);
    if (dphase.valid && ao.hreadyout === 1'b1) begin
      if (ao.hresp !== 1'b0)
        fail("ahb", "transfer during frst_n reset did not complete with OKAY");
      dphase.valid = 0;
    end
    if (ai.hsel && ai.hready && ai.htrans[1]) begin
      dphase = '{default: 0};
      dphase.valid = 1;
      dphase.in_reset = 1;
    end
  endfunction

  function bit refused(bit [7:0] offset, bit write, bit [2:0] size, bit [1:0] low_bits);
    if (size != 3'd2 || low_bits != 2'b00)
      return 1;
    if (write && offset <= 8'h0C && phase[offset[3:2]] != RUN)
      return 1;
    return 0;
  endfunction

  function void ahb_step(ahb_in_t ai, ahb_out_t ao);
    if (dphase.valid) begin
      if ($isunknown({ao.hreadyout, ao.hresp})) begin
        fail("ahb", "hreadyout or hresp unknown in a data phase");
        dphase.valid = 0;
      end else if (ao.hreadyout) begin
        if (dphase.error && !(dphase.error_cycle && ao.hresp))
          fail("ahb", $sformatf("offset %0h: ERROR response expected (two cycles)", dphase.offset));
        else if (!dphase.error && ao.hresp)
          fail("ahb", $sformatf("offset %0h: ERROR response where OKAY expected", dphase.offset));
        else if (!dphase.error && !dphase.in_reset)
          ahb_complete(ai, ao);
        ahb_checked++;
        dphase.valid = 0;
      end else if (ao.hresp && dphase.error && !dphase.error_cycle) begin
        dphase.error_cycle = 1;
      end else begin
        fail("ahb", $sformatf("offset %0h: unexpected wait state", dphase.offset));
      end
    end
    if (ai.hsel && ai.hready && ai.htrans[1]) begin
      if (dphase.valid)
        fail("ahb", "address phase taken while the data phase is still open");
      dphase = '{default: 0};
      dphase.valid = 1;
      dphase.offset = ai.haddr[7:0];
      dphase.write = ai.hwrite;
      dphase.error = refused(ai.haddr[7:0], ai.hwrite, ai.hsize, ai.haddr[1:0]);
    end
  endfunction

  function void ahb_complete(ahb_in_t ai, ahb_out_t ao);
    bit [31:0] expected;
    int p;
    if (dphase.write) begin
      case (dphase.offset)
        8'h00, 8'h04, 8'h08, 8'h0C: begin
          p = int'(dphase.offset[3:2]);
          mode_reg[p] = ai.hwdata[2:0];
          new_lockstep[p] = ai.hwdata[0];
          new_lag[p] = int'(ai.hwdata[2:1]) + 1;
          phase[p] = SWITCHING;
          mode_write_cycle[p] = cycle;
          trace($sformatf("pair %0d PAIR_MODE write %0h", p, ai.hwdata[2:0]));
        end
        REG_PAIR_CTRL: begin
          for (int q = 0; q < PAIRS; q++) begin
            if (ai.hwdata[q])
              restart(q);
            if (ai.hwdata[4 + q])
              resume(q);
          end
        end
        REG_FAULT_CLEAR: begin
          for (int q = 0; q < PAIRS; q++) begin
            if (ai.hwdata[q])
              fault_clear(q);
          end
        end
        default: ;
      endcase
      return;
    end

    if ($isunknown(ao.hrdata)) begin
      fail("ahb", $sformatf("offset %0h read data unknown", dphase.offset));
      return;
    end
    case (dphase.offset)
      8'h00, 8'h04, 8'h08, 8'h0C: expected = {29'h0, mode_reg[dphase.offset[3:2]]};
      REG_PAIR_STATUS: begin
        for (int q = 0; q < PAIRS; q++)
          check_status(q, ao.hrdata[8 * q +: 8]);
        return;
      end
      REG_FAULT_STATUS: begin
        check_fault_status(ao.hrdata);
        return;
      end
      default: expected = 32'h0;
    endcase
    if (ao.hrdata !== expected)
      fail("ahb", $sformatf("offset %0h read %0h, expected %0h", dphase.offset, ao.hrdata, expected));
  endfunction

  function void restart(int p);
    if (!fenced[p]) begin
      trace($sformatf("pair %0d RESTART ignored, not fenced", p));
      return;
    end
    if (!pair_idle(p)) begin
      trace($sformatf("pair %0d RESTART ignored, not idle", p));
      return;
    end
    if (cycle - idle_since[p] < STATUS_SETTLE) begin
      restart_unsure[p] = 1;
      return;
    end
    restart_pair(p);
  endfunction

  function void restart_pair(int p);
    for (int c = 2 * p; c < 2 * p + 2; c++) begin
      for (int k = 0; k < 3; k++) begin
        core_cred[c][k] = CORE_CREDITS;
        core_slack[c][k] = 0;
      end
      blk_rsp[c] = CORE_CREDITS;
      blk_snp[c] = CORE_CREDITS;
      exp_rsp[c].delete();
    end
    for (int a = 0; a < 2; a++)
      clear_agent(p, a);
    lead_hist[p].delete();
    for (int k = 0; k < 3; k++)
      checker_due[p][k].delete();
    fenced[p] = 0;
    unfence_cycle[p] = cycle;
    restart_unsure[p] = 0;
    note($sformatf("pair %0d restarted", p));
  endfunction

  function void resume(int p);
    if (phase[p] != WAITING) begin
      trace($sformatf("pair %0d RESUME ignored", p));
      return;
    end
    phase[p] = RUN;
    resume_cycle[p] = cycle;
    compare_on[p] = lockstep[p];
    lead_hist[p].delete();
  endfunction

  function void enter_wait(int p);
    wait_from[p] = -1;
    wait_cycle[p] = cycle;
    lockstep[p] = new_lockstep[p];
    lag[p] = new_lag[p];
    phase[p] = WAITING;
    compare_on[p] = 0;
    // A pair fenced at the end of its drain still switches, and the
    // checker's extra flit gets no credit back until RESTART
    for (int c = 2 * p; c < 2 * p + 2; c++) begin
      for (int k = 0; k < 3; k++) begin
        if (!fenced[p] && core_cred[c][k] + core_slack[c][k] != CORE_CREDITS)
          fail("switch", $sformatf("pair %0d drained with core %0d holding %0d credits on channel %0d",
                                   p, c, core_cred[c][k], k));
      end
      if (blk_rsp[c] != CORE_CREDITS || blk_snp[c] != CORE_CREDITS)
        fail("switch", $sformatf("pair %0d drained while core %0d still owes rsp or snp credits", p, c));
      if (exp_rsp[c].size() != 0)
        fail("switch", $sformatf("pair %0d drained with a response for core %0d undelivered", p, c));
    end
    for (int a = 0; a < 2; a++) begin
      if (exp_req[p][a].size() != 0 || exp_wdat[p][a].size() != 0)
        fail("switch", $sformatf("pair %0d drained with flits of agent %0d not issued", p, a));
    end
    if (!pair_idle(p))
      fail("switch", $sformatf("pair %0d drained with a transaction outstanding", p));
    for (int s = 0; s < 64; s++) begin
      if (snoops[p][s].live && snoops[p][s].reached != 2'b00)
        fail("switch", $sformatf("pair %0d drained with snoop %0d between mesh port and answer", p, s));
    end
    trace($sformatf("pair %0d waits for RESUME", p));
  endfunction

  function void check_status(int p, logic [7:0] value);
    trace($sformatf("pair %0d status %0h in phase %0d", p, value, phase[p]));
    if (value[7])
      fail("status", $sformatf("pair %0d status bit 7 set", p));
    if (restart_unsure[p]) begin
      if (!value[ST_FENCED])
        restart_pair(p);
      restart_unsure[p] = 0;
    end
    if (fenced[p] && cycle > fence_cycle[p] + STATUS_SETTLE && !value[ST_FENCED])
      fail("status", $sformatf("pair %0d fenced but FENCED reads 0", p));
    if (!fenced[p] && cycle > unfence_cycle[p] + STATUS_SETTLE && value[ST_FENCED])
      fail("status", $sformatf("pair %0d FENCED reads 1 without a mismatch", p));
    if (value[ST_FENCE_IDLE] && !(value[ST_FENCED] && pair_idle(p)))
      fail("status", $sformatf("pair %0d FENCE_IDLE while a transaction is outstanding", p));
    if (fenced[p] && cycle > idle_since[p] + 4 * STATUS_SETTLE && !value[ST_FENCE_IDLE])
      fail("status", $sformatf("pair %0d idle and fenced but FENCE_IDLE reads 0", p));

    case (phase[p])
      RUN: begin
        if (cycle > resume_cycle[p] + STATUS_SETTLE) begin
          if (value[ST_SWITCHING] || value[ST_WAIT_RESUME])
            fail("status", $sformatf("pair %0d shows a switch that is not in progress (%0h)", p, value));
          if (value[0] != lockstep[p] || int'(value[2:1]) + 1 != lag[p])
            fail("status", $sformatf("pair %0d mode in force %0h, expected lockstep %0d lag %0d",
                                     p, value[2:0], lockstep[p], lag[p]));
        end
      end
      SWITCHING: begin
        if (value[ST_WAIT_RESUME]) begin
          if (value[ST_SWITCHING])
            fail("status", $sformatf("pair %0d shows SWITCHING and WAIT_RESUME together", p));
          if (value[0] != new_lockstep[p] || int'(value[2:1]) + 1 != new_lag[p])
            fail("status", $sformatf("pair %0d switched to %0h, expected %0h", p, value[2:0], mode_reg[p]));
          enter_wait(p);
        end else begin
          if (cycle > mode_write_cycle[p] + STATUS_SETTLE && !value[ST_SWITCHING])
            fail("status", $sformatf("pair %0d switch in progress but SWITCHING reads 0", p));
          if (value[0] != lockstep[p] || int'(value[2:1]) + 1 != lag[p])
            fail("status", $sformatf("pair %0d mode changed before the drain ended (%0h)", p, value));
        end
      end
      WAITING: begin
        if (cycle - 1 >= wait_cycle[p] && (!value[ST_WAIT_RESUME] || value[ST_SWITCHING]))
          fail("status", $sformatf("pair %0d left WAIT_RESUME without RESUME (%0h)", p, value));
      end
      default: ;
    endcase
  endfunction

  function void check_fault_status(logic [31:0] value);
    bit expected;
    bit recent;
    if (value[31:12] != 20'h0)
      fail("fault", $sformatf("FAULT_STATUS reserved bits set (%0h)", value));
    for (int p = 0; p < PAIRS; p++) begin
      if (value[p] != (value[4 + p] | value[8 + p]))
        fail("fault", $sformatf("pair %0d FAULT bit is not the OR of its causes (%0h)", p, value));
      for (int k = 0; k < 2; k++) begin
        expected = fault_side_active() ? cause[p][k] : 1'b0;
        recent = cycle - cause_event[p][k] <= FAULT_SETTLE;
        if (!fault_side_active()) begin
          if (value[4 * (k + 1) + p])
            fail("fault", $sformatf("pair %0d cause %0d reads 1 during srst_n reset", p, k));
        end else if (cause_unsure[p][k] && !recent) begin
          cause[p][k] = value[4 * (k + 1) + p];
          cause_unsure[p][k] = 0;
        end else if (!recent && value[4 * (k + 1) + p] != expected) begin
          fail("fault", $sformatf("pair %0d cause %s reads %0d, expected %0d", p,
                                  k == 0 ? "MISMATCH" : "ERROR", value[4 * (k + 1) + p], expected));
        end
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Safety-island outputs, sampled on the falling edge of sclk
  // ------------------------------------------------------------

  function void sclk_edge(bit srst_n);
    sclk_count++;
    if (!srst_n) begin
      if (!srst_low)
        srst_low_edges = 0;
      srst_low = 1;
      srst_low_edges++;
      srst_reset();
    end else begin
      srst_low = 0;
    end
  endfunction

  function void sclk_sample(logic si_fault, logic [3:0] status, bit srst_n);
    if (!armed)
      return;
    if (!srst_n && !srst_low) begin
      si_previous = status;
      return;
    end
    if ($isunknown({si_fault, status})) begin
      if (srst_low && srst_low_edges >= 2)
        fail("si", "si outputs unknown during srst_n reset");
      return;
    end
    if (srst_low) begin
      if (srst_low_edges >= 2 && (si_fault || status != 4'h0))
        fail("si", "si outputs not 0 from the second sclk edge of srst_n reset");
      si_previous = status;
      return;
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (status[p]) begin
        if (si_wait[p])
          si_rises++;
        si_wait[p] = 0;
        if (!si_up[p] && !latched(p) && !fall_wait[p] && !cause_unsure[p][0] && !cause_unsure[p][1]
            && cycle - cause_event[p][0] > FAULT_SETTLE && cycle - cause_event[p][1] > FAULT_SETTLE)
          fail("si", $sformatf("si_fault_status[%0d] set without a fault", p));
        si_up[p] = 1;
      end else begin
        if (si_up[p] && latched(p) && !cause_unsure[p][0] && !cause_unsure[p][1])
          fail("si", $sformatf("si_fault_status[%0d] fell while the fault is latched", p));
        si_up[p] = 0;
        fall_wait[p] = 0;
      end
      if (si_wait[p] && sclk_count - si_wait_from[p] >= SI_EDGES) begin
        fail("si", $sformatf("fault of pair %0d did not reach si_fault_status within 12 sclk cycles", p));
        si_wait[p] = 0;
      end
      if (fall_wait[p] && sclk_count - fall_from[p] >= SI_EDGES) begin
        fail("si", $sformatf("si_fault_status[%0d] did not fall within 12 sclk cycles of FAULT_CLEAR", p));
        fall_wait[p] = 0;
      end
    end
    if (si_fault != (|status) && si_fault != (|si_previous))
      fail("si", $sformatf("si_fault %0d does not follow si_fault_status %b", si_fault, status));
    si_previous = status;
  endfunction

  // ------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------

  function void final_checks();
    int keys [$];
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 2; a++) begin
        if (!fenced[p] && exp_req[p][a].size() != 0)
          fail("end", $sformatf("pair %0d agent %0d: %0d requests never left on the mesh", p, a, exp_req[p][a].size()));
        if (!fenced[p] && exp_wdat[p][a].size() != 0)
          fail("end", $sformatf("pair %0d agent %0d: %0d write beats never left on the mesh", p, a, exp_wdat[p][a].size()));
        open_writes(p, a, keys);
        foreach (keys[n]) begin
          if (writes[p][a][keys[n]].issued)
            fail("end", $sformatf("pair %0d write %0d left %0d of %0d beats", p, keys[n],
                                  writes[p][a][keys[n]].beats, writes[p][a][keys[n]].len + 1));
          else if (writes[p][a][keys[n]].beats != 0)
            fail("end", $sformatf("pair %0d write %0d has beats but no request on the mesh", p, keys[n]));
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (ids[p][i].live)
          fail("end", $sformatf("mesh %0d ID %0d still outstanding", p, i));
      end
      for (int s = 0; s < 64; s++) begin
        if (snoops[p][s].live)
          fail("end", $sformatf("mesh %0d snoop %0d (mask %b, entered in cycle %0d, reached %b) never answered",
                                p, s, snoops[p][s].mask, snoops[p][s].entry, snoops[p][s].reached));
      end
      for (int k = 0; k < 3; k++) begin
        if (mesh_out_cred[p][k] != MESH_OUT_CRED)
          fail("end", $sformatf("mesh %0d: block holds %0d of %0d credits on channel %0d", p,
                                mesh_out_cred[p][k], MESH_OUT_CRED, k));
      end
      if (mesh_rsp_cred[p] + mesh_rsp_slack[p] < MESH_IN_CRED)
        fail("end", $sformatf("mesh %0d: %0d rsp credits never returned", p, MESH_IN_CRED - mesh_rsp_cred[p]));
      if (mesh_snp_cred[p] != MESH_IN_CRED)
        fail("end", $sformatf("mesh %0d: %0d snp credits never returned", p, MESH_IN_CRED - mesh_snp_cred[p]));
      if (fenced[p])
        continue;
      for (int c = 2 * p; c < 2 * p + 2; c++) begin
        if (exp_rsp[c].size() != 0)
          fail("end", $sformatf("core %0d: %0d responses never delivered", c, exp_rsp[c].size()));
        for (int k = 0; k < 3; k++) begin
          if (core_cred[c][k] + core_slack[c][k] < CORE_CREDITS)
            fail("end", $sformatf("core %0d holds %0d credits on channel %0d", c, core_cred[c][k], k));
        end
      end
    end
  endfunction
endclass
