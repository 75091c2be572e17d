// ==============================================================
// cds_pair_agent.svh   Core pair as the cluster presents it
// ==============================================================

class cds_pair_agent;
  int             pair;
  cds_random      rng;
  cds_core_agent  lead;
  cds_core_agent  other;

  // Cluster mode, set by software with RESUME
  bit             lockstep;
  int             lag;

  // Lead bundles, newest last, with the beat that each carried
  core_in_t       history [$];
  int             history_beat [$];
  int             history_beats [$];

  // Checker faults to inject
  longint         stop_from;
  longint         drift_from;
  bit             drop_valid;
  bit             drop_answer;
  int             corrupt_beat;
  longint         flip_at;
  longint         injected_at;

  // Last cycle in which the checker's copy carried a snoop answer
  longint         answer_copy_at;

  function new(int pair_number, bit [63:0] seed);
    pair = pair_number;
    rng = new(seed + 64'(pair_number) * 64'd104729);
    lead = new(2 * pair_number, seed);
    other = new(2 * pair_number + 1, seed);
    lockstep = 0;
    lag = 1;
    clear_faults();
  endfunction

  function void clear_faults();
    stop_from = -1;
    drift_from = -1;
    drop_valid = 0;
    drop_answer = 0;
    corrupt_beat = -1;
    flip_at = -1;
    injected_at = -1;
    answer_copy_at = -1;
  endfunction

  function void set_mode(bit new_lockstep, int new_lag);
    lockstep = new_lockstep;
    lag = new_lag;
    history.delete();
    history_beat.delete();
    history_beats.delete();
    clear_faults();
  endfunction

  function void hold_reset(bit hold);
    lead.in_reset = hold;
    other.in_reset = hold;
    if (hold) begin
      lead.reset_state();
      other.reset_state();
      history.delete();
      history_beat.delete();
      history_beats.delete();
    end
  endfunction

  function void set_random(int percent);
    lead.set_random(percent);
    other.set_random(lockstep ? 0 : percent);
  endfunction

  function void set_idle();
    lead.set_idle();
    other.set_idle();
  endfunction

  function void stop_requests();
    lead.stop_requests = 1;
    other.stop_requests = 1;
  endfunction

  function bit idle();
    if (lockstep)
      return lead.idle();
    return lead.idle() && other.idle();
  endfunction

  function core_in_t lagged(int delay);
    core_in_t bundle;
    bundle = '{default: 0};
    if (history.size() > delay)
      bundle = history[history.size() - 1 - delay];
    return bundle;
  endfunction

  // ------------------------------------------------------------
  // Bundles of this cycle for both cores
  // ------------------------------------------------------------

  function void drive(output core_in_t lead_in, output core_in_t other_in);
    core_in_t copy;
    int index;
    lead_in = lead.drive();
    if (!lockstep) begin
      other_in = other.drive();
      return;
    end

    history.push_back(lead_in);
    history_beat.push_back(lead.drive_beat);
    history_beats.push_back(lead.drive_beats);
    if (history.size() > 8) begin
      void'(history.pop_front());
      void'(history_beat.pop_front());
      void'(history_beats.pop_front());
    end

    if (drift_from >= 0 && cycle >= drift_from)
      copy = lagged(lag + 1);
    else
      copy = lagged(lag);
    index = history.size() - 1 - lag;

    // Payloads under a low valid are not compared, so they differ here
    if (!copy.req_valid)
      copy.req_flit = {rng.next64(), 32'(rng.next64())};
    if (!copy.wdat_valid)
      copy.wdat_flit = {16'(rng.next64()), rng.bits128()};
    if (!copy.srsp_valid)
      copy.srsp_flit = 16'(rng.next64());

    if (stop_from >= 0 && cycle >= stop_from) begin
      copy.req_valid = 0;
      copy.wdat_valid = 0;
      copy.srsp_valid = 0;
      copy.rsp_credit = 0;
      copy.snp_credit = 0;
    end
    if (drop_valid && (copy.req_valid || copy.wdat_valid || copy.srsp_valid)) begin
      if (copy.req_valid)
        copy.req_valid = 0;
      else if (copy.wdat_valid)
        copy.wdat_valid = 0;
      else
        copy.srsp_valid = 0;
      drop_valid = 0;
      injected_at = cycle;
    end
    if (drop_answer && copy.srsp_valid) begin
      copy.srsp_valid = 0;
      drop_answer = 0;
      injected_at = cycle;
    end
    if (flip_at >= 0 && cycle == flip_at) begin
      copy.req_valid = !copy.req_valid;
      flip_at = -1;
      injected_at = cycle;
    end
    if (corrupt_beat >= 0 && index >= 0 && copy.wdat_valid && history_beats[index] == 4
        && history_beat[index] == corrupt_beat) begin
      copy.wdat_flit[17] = !copy.wdat_flit[17];
      corrupt_beat = -1;
      injected_at = cycle;
    end
    if (copy.srsp_valid)
      answer_copy_at = cycle;
    other_in = copy;
  endfunction

  function void absorb(core_out_t lead_out, core_out_t other_out);
    lead.absorb(lead_out);
    if (!lockstep)
      other.absorb(other_out);
  endfunction
endclass
