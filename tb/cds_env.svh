// ==============================================================
// cds_env.svh   Bench environment: agents, model and measures
// ==============================================================

class cds_env;
  cds_pair_agent  pairs [PAIRS];
  cds_mesh_agent  meshes [PAIRS];
  cds_directory   directory;
  cds_ahb_master  ahb;
  cds_ref_model   model;

  // Port values of the current cycle
  core_in_t       ci [CORES];
  core_out_t      co [CORES];
  mesh_in_t       mi [PAIRS];
  mesh_out_t      mo [PAIRS];
  ahb_in_t        ai;
  ahb_out_t       ao;

  // Throughput window
  bit             window_on;
  longint         window_cycles;
  longint         window_bytes;
  longint         window_requests [PAIRS];
  longint         window_beats [PAIRS][2];

  // Last cycle in which any flit moved
  longint         last_motion;

  // Pairs that software holds in reset, apart from frst_n
  bit             held [PAIRS];

  // One request from core 0, and a response and a snoop on every mesh
  // port, in the last cycle of reset
  bit             probe_in_reset;
  bit             was_quiet;

  function new(bit [63:0] seed);
    directory = new();
    for (int p = 0; p < PAIRS; p++) begin
      pairs[p] = new(p, seed);
      meshes[p] = new(p, seed, directory);
      directory.ports[p] = meshes[p];
    end
    ahb = new(seed);
    model = new();
    window_on = 0;
    last_motion = 0;
  endfunction

  function void start_window();
    window_on = 1;
    window_cycles = 0;
    window_bytes = 0;
    foreach (window_requests[p])
      window_requests[p] = 0;
    foreach (window_beats[p, a])
      window_beats[p][a] = 0;
  endfunction

  function void stop_window();
    window_on = 0;
  endfunction

  // ------------------------------------------------------------
  // One cycle: decide the inputs, check, then take the outputs in
  // ------------------------------------------------------------

  function void step();
    bit quiet;
    quiet = !model.active();
    for (int p = 0; p < PAIRS; p++) begin
      if (quiet && !was_quiet) begin
        pairs[p].hold_reset(1);
        meshes[p].reset_state();
      end else if (!quiet && pairs[p].lead.in_reset && !held[p]) begin
        pairs[p].hold_reset(0);
      end
      pairs[p].drive(ci[2 * p], ci[2 * p + 1]);
      meshes[p].peek(mo[p]);
      if (quiet)
        mi[p] = '{default: 0};
      else
        mi[p] = meshes[p].drive();
    end
    if (quiet && probe_in_reset && model.armed) begin
      ci[0].req_valid = 1;
      ci[0].req_flit[95:12] = {36'h0, 48'h0001_0000};
      for (int p = 0; p < PAIRS; p++) begin
        mi[p].rsp_valid = 1;
        mi[p].rsp_flit[5:0] = 6'(9 * p + 5);
        mi[p].rsp_flit[8] = 1;
        mi[p].snp_valid = 1;
        mi[p].snp_flit[5:0] = 6'(9 * p + 6);
        mi[p].snp_agents = 2'b01;
      end
      probe_in_reset = 0;
    end
    was_quiet = quiet;
    if (quiet && !model.armed)
      ahb.reset_state();
    ai = ahb.drive(ao);

    model.step(ci, co, mi, mo, ai, ao);

    // Outputs before the first reset has acted are random at gate level
    for (int p = 0; p < PAIRS; p++) begin
      if (!quiet) begin
        pairs[p].absorb(co[2 * p], co[2 * p + 1]);
        meshes[p].absorb(mo[p]);
      end
      if (mo[p].req_valid === 1'b1 || mo[p].wdat_valid === 1'b1 || mo[p].srsp_valid === 1'b1
          || co[2 * p].rsp_valid === 1'b1 || co[2 * p].snp_valid === 1'b1
          || co[2 * p + 1].rsp_valid === 1'b1 || co[2 * p + 1].snp_valid === 1'b1)
        last_motion = cycle;
    end

    if (window_on) begin
      window_cycles++;
      for (int p = 0; p < PAIRS; p++) begin
        if (mo[p].wdat_valid === 1'b1) begin
          window_bytes += $countones(mo[p].wdat_flit[143:128]);
          window_beats[p][mo[p].wdat_agent === 1'b1]++;
        end
        if (mo[p].req_valid === 1'b1)
          window_requests[p]++;
      end
    end
  endfunction

  function void hold_pair(int p, bit hold);
    held[p] = hold;
    pairs[p].hold_reset(hold);
  endfunction

  // ------------------------------------------------------------
  // Traffic settings
  // ------------------------------------------------------------

  function void all_random(int percent, int snoop_percent);
    for (int p = 0; p < PAIRS; p++) begin
      pairs[p].set_random(percent);
      meshes[p].snoop_percent = snoop_percent;
      meshes[p].jitter = 6;
      meshes[p].error_percent = 5;
    end
  endfunction

  function void all_quiet();
    for (int p = 0; p < PAIRS; p++) begin
      pairs[p].set_idle();
      meshes[p].set_quiet();
    end
  endfunction

  function bit idle();
    for (int p = 0; p < PAIRS; p++) begin
      if (!held[p] && !pairs[p].idle())
        return 0;
      if (!meshes[p].idle())
        return 0;
      if (!model.fenced[p]) begin
        for (int a = 0; a < 2; a++) begin
          if (model.exp_req[p][a].size() != 0 || model.exp_wdat[p][a].size() != 0)
            return 0;
        end
        if (model.exp_rsp[2 * p].size() != 0 || model.exp_rsp[2 * p + 1].size() != 0)
          return 0;
      end
    end
    return !ahb.busy();
  endfunction

  function string describe();
    string text;
    text = "";
    for (int p = 0; p < PAIRS; p++) begin
      text = {text, $sformatf(" | pair %0d: txns %0d/%0d beats %0d/%0d answers %0d/%0d owed %0d/%0d mesh txns %0d snoops %0d exp req %0d/%0d wdat %0d/%0d rsp %0d/%0d",
                              p, pairs[p].lead.txn_count, pairs[p].other.txn_count,
                              pairs[p].lead.beats.size(), pairs[p].other.beats.size(),
                              pairs[p].lead.answers.size(), pairs[p].other.answers.size(),
                              pairs[p].lead.rsp_owed + pairs[p].lead.snp_owed,
                              pairs[p].other.rsp_owed + pairs[p].other.snp_owed,
                              meshes[p].live_txns(), meshes[p].live_snoops(),
                              model.exp_req[p][0].size(), model.exp_req[p][1].size(),
                              model.exp_wdat[p][0].size(), model.exp_wdat[p][1].size(),
                              model.exp_rsp[2 * p].size(), model.exp_rsp[2 * p + 1].size())};
    end
    return text;
  endfunction
endclass
