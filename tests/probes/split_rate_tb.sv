// ==============================================================
// split_rate_tb.sv   Rate of a split pair below full rate
// ==============================================================

`timescale 1ns/1ps

`define RATE_CORE(C) \
    .core``C``_req_valid   (req_valid[C]), \
    .core``C``_req_flit    (req_flit[C]), \
    .core``C``_wdat_valid  (wdat_valid[C]), \
    .core``C``_wdat_flit   (wdat_flit[C]), \
    .core``C``_srsp_valid  (1'b0), \
    .core``C``_srsp_flit   (16'h0), \
    .core``C``_rsp_credit  (rsp_credit[C]), \
    .core``C``_snp_credit  (snp_credit[C]), \
    .core``C``_rsp_valid   (rsp_valid[C]), \
    .core``C``_rsp_flit    (rsp_flit[C]), \
    .core``C``_snp_valid   (snp_valid[C]), \
    .core``C``_snp_flit    (), \
    .core``C``_req_credit  (req_credit[C]), \
    .core``C``_wdat_credit (wdat_credit[C]), \
    .core``C``_srsp_credit (),

`define RATE_MESH(M) \
    .mesh``M``_req_valid   (mesh_req_valid[M]), \
    .mesh``M``_req_flit    (mesh_req_flit[M]), \
    .mesh``M``_req_agent   (mesh_req_agent[M]), \
    .mesh``M``_wdat_valid  (mesh_wdat_valid[M]), \
    .mesh``M``_wdat_flit   (mesh_wdat_flit[M]), \
    .mesh``M``_wdat_agent  (mesh_wdat_agent[M]), \
    .mesh``M``_srsp_valid  (mesh_srsp_valid[M]), \
    .mesh``M``_srsp_flit   (), \
    .mesh``M``_srsp_agents (), \
    .mesh``M``_rsp_credit  (mesh_rsp_credit[M]), \
    .mesh``M``_snp_credit  (), \
    .mesh``M``_rsp_valid   (mesh_rsp_valid[M]), \
    .mesh``M``_rsp_flit    (mesh_rsp_flit[M]), \
    .mesh``M``_snp_valid   (1'b0), \
    .mesh``M``_snp_flit    (64'h0), \
    .mesh``M``_snp_agents  (2'b00), \
    .mesh``M``_req_credit  (mesh_req_credit[M]), \
    .mesh``M``_wdat_credit (mesh_wdat_credit[M]), \
    .mesh``M``_srsp_credit (1'b0),

module split_rate_tb;

  localparam int CORES      = 8;
  localparam int PORTS      = 4;
  localparam int CREDITS    = 4;
  localparam int MESH_DELAY = 2;
  localparam int ROUND_TRIP = 14;
  localparam int WARM_UP    = 400;

  bit           fclk;
  bit           sclk;
  bit           frst_n;
  bit           srst_n;
  wire [7:0]    scan_out;

  bit           req_valid       [CORES];
  bit [95:0]    req_flit        [CORES];
  bit           wdat_valid      [CORES];
  bit [143:0]   wdat_flit       [CORES];
  bit           rsp_credit      [CORES];
  bit           snp_credit      [CORES];
  logic         rsp_valid       [CORES];
  logic [159:0] rsp_flit        [CORES];
  logic         snp_valid       [CORES];
  logic         req_credit      [CORES];
  logic         wdat_credit     [CORES];

  logic         mesh_req_valid   [PORTS];
  logic [95:0]  mesh_req_flit    [PORTS];
  logic         mesh_req_agent   [PORTS];
  logic         mesh_wdat_valid  [PORTS];
  logic [143:0] mesh_wdat_flit   [PORTS];
  logic         mesh_wdat_agent  [PORTS];
  logic         mesh_srsp_valid  [PORTS];
  logic         mesh_rsp_credit  [PORTS];
  bit           mesh_rsp_valid   [PORTS];
  bit [159:0]   mesh_rsp_flit    [PORTS];
  bit           mesh_req_credit  [PORTS];
  bit           mesh_wdat_credit [PORTS];

  bit           ahb_hsel;
  bit [31:0]    ahb_haddr;
  bit [1:0]     ahb_htrans;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         si_fault;
  logic [3:0]   si_fault_status;

  zingel_cds dut (
    .fclk            (fclk),
    .sclk            (sclk),
    .frst_n          (frst_n),
    .srst_n          (srst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    `RATE_CORE(0)
    `RATE_CORE(1)
    `RATE_CORE(2)
    `RATE_CORE(3)
    `RATE_CORE(4)
    `RATE_CORE(5)
    `RATE_CORE(6)
    `RATE_CORE(7)
    `RATE_MESH(0)
    `RATE_MESH(1)
    `RATE_MESH(2)
    `RATE_MESH(3)
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .si_fault        (si_fault),
    .si_fault_status (si_fault_status)
  );

  initial begin
    fclk = 0;
    forever #0.5 fclk = ~fclk;
  end

  initial begin
    sclk = 0;
    #0.3;
    forever #2.0 sclk = ~sclk;
  end

  // ============================================================
  // Settings and state
  // ============================================================

  int     offer [2];
  int     window;
  int     errors;
  longint cycle;

  // Pair 0 cores
  int     req_held  [2];
  int     wdat_held [2];
  int     rsp_owed  [2];
  int     beats_due [2];
  int     beat_seq  [2];
  bit     txn_busy  [2][64];
  int     txn_live  [2];
  bit     sending;

  // Mesh port 0
  int     req_due  [$];
  int     wdat_due [$];
  int     rsp_held;
  int     write_ids [2][$];
  int     beats_in  [2];
  int     writes_done [2];
  int     beat_next [2];
  int     answer_at [$];
  int     answer_id [$];

  // Window counts
  bit     counting;
  longint bundles;
  longint beats_out [2];
  longint requests_out [2];
  longint offered [2];
  longint sent [2];

  function automatic int free_txn(int a);
    for (int t = 0; t < 64; t++)
      if (!txn_busy[a][t])
        return t;
    return -1;
  endfunction

  // Seeded draw sequence
  bit [63:0] draw_state;

  function automatic int draw_percent();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 7;
    draw_state ^= draw_state << 17;
    return int'(draw_state % 64'd100);
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // ============================================================
  // Outputs of the cycle
  // ============================================================

  task automatic take_outputs();
    int a;
    for (a = 0; a < 2; a++) begin
      if (req_credit[a] === 1'b1)
        req_held[a]++;
      if (wdat_credit[a] === 1'b1)
        wdat_held[a]++;
      if (rsp_valid[a] === 1'b1) begin
        rsp_owed[a]++;
        if (rsp_flit[a][8] !== 1'b1 || !txn_busy[a][rsp_flit[a][5:0]])
          fail($sformatf("core %0d: response for txn %0d, which is not outstanding", a, rsp_flit[a][5:0]));
        txn_busy[a][rsp_flit[a][5:0]] = 0;
        txn_live[a]--;
      end
      if (snp_valid[a] === 1'b1)
        fail($sformatf("core %0d: snoop, none sent", a));
    end

    if (mesh_req_valid[0] === 1'b1) begin
      a = mesh_req_agent[0];
      req_due.push_back(int'(cycle) + MESH_DELAY);
      write_ids[a].push_back(mesh_req_flit[0][5:0]);
      if (counting)
        requests_out[a]++;
    end
    if (mesh_wdat_valid[0] === 1'b1) begin
      a = mesh_wdat_agent[0];
      wdat_due.push_back(int'(cycle) + MESH_DELAY);
      if (mesh_wdat_flit[0][31:0] != 32'(beat_next[a]))
        fail($sformatf("agent %0d: write beat %0d where %0d was due", a, mesh_wdat_flit[0][31:0], beat_next[a]));
      beat_next[a]++;
      beats_in[a]++;
      if (counting)
        beats_out[a]++;
      if (beats_in[a] == 4) begin
        beats_in[a] = 0;
        writes_done[a]++;
      end
    end

    // Answer after four beats and the request
    for (a = 0; a < 2; a++) begin
      while (writes_done[a] > 0 && write_ids[a].size() > 0) begin
        answer_at.push_back(int'(cycle) + ROUND_TRIP);
        answer_id.push_back(write_ids[a].pop_front());
        writes_done[a]--;
      end
    end
    if (mesh_srsp_valid[0] === 1'b1)
      fail("snoop response, none owed");
    if (mesh_rsp_credit[0] === 1'b1)
      rsp_held++;
    if (counting && (mesh_req_valid[0] === 1'b1 || mesh_wdat_valid[0] === 1'b1 || mesh_srsp_valid[0] === 1'b1))
      bundles++;
  endtask

  // ============================================================
  // Inputs of the next cycle
  // ============================================================

  task automatic drive_inputs();
    int txn;
    for (int c = 0; c < CORES; c++) begin
      req_valid[c] <= 1'b0;
      wdat_valid[c] <= 1'b0;
      rsp_credit[c] <= 1'b0;
      snp_credit[c] <= 1'b0;
    end
    for (int a = 0; a < 2; a++) begin
      // Four-beat writes, the next request when at most one beat is left
      // and a write-data credit is held, as the bench's write stream does
      txn = free_txn(a);
      if (sending && offer[a] > 0 && beats_due[a] <= 1 && req_held[a] > 0 && wdat_held[a] > 0 && txn >= 0) begin
        req_valid[a] <= 1'b1;
        req_flit[a] <= {36'h0, 48'h0010_0000 + 48'(a) * 48'h1_0000 + 48'(txn) * 48'd64, 2'd3, 4'd8, 6'(txn)};
        req_held[a]--;
        txn_busy[a][txn] = 1;
        txn_live[a]++;
        beats_due[a] += 4;
      end
      // Offered write beat
      if (beats_due[a] > 0 && draw_percent() < offer[a]) begin
        if (counting)
          offered[a]++;
        if (wdat_held[a] > 0) begin
          wdat_valid[a] <= 1'b1;
          wdat_flit[a] <= {16'hFFFF, 96'h0, 32'(beat_seq[a])};
          beat_seq[a]++;
          wdat_held[a]--;
          beats_due[a]--;
          if (counting)
            sent[a]++;
        end
      end
      if (rsp_owed[a] > 0) begin
        rsp_credit[a] <= 1'b1;
        rsp_owed[a]--;
      end
    end

    mesh_req_credit[0] <= 1'b0;
    mesh_wdat_credit[0] <= 1'b0;
    mesh_rsp_valid[0] <= 1'b0;
    if (req_due.size() > 0 && req_due[0] <= cycle) begin
      mesh_req_credit[0] <= 1'b1;
      void'(req_due.pop_front());
    end
    if (wdat_due.size() > 0 && wdat_due[0] <= cycle) begin
      mesh_wdat_credit[0] <= 1'b1;
      void'(wdat_due.pop_front());
    end
    if (answer_at.size() > 0 && answer_at[0] <= cycle && rsp_held > 0) begin
      mesh_rsp_valid[0] <= 1'b1;
      mesh_rsp_flit[0] <= {128'h0, 23'h0, 1'b1, 2'b00, 6'(answer_id.pop_front())};
      void'(answer_at.pop_front());
      rsp_held--;
    end
  endtask

  // Inputs first, so that a credit is spent after the cycle of its pulse
  always @(negedge fclk) begin
    if (frst_n) begin
      drive_inputs();
      take_outputs();
    end
  end

  always @(posedge fclk)
    cycle++;

  // ============================================================
  // Run
  // ============================================================

  task automatic reset_state();
    for (int a = 0; a < 2; a++) begin
      req_held[a] = CREDITS;
      wdat_held[a] = CREDITS;
      rsp_owed[a] = 0;
      beats_due[a] = 0;
      beat_seq[a] = 0;
      beat_next[a] = 0;
      beats_in[a] = 0;
      writes_done[a] = 0;
      txn_live[a] = 0;
      for (int t = 0; t < 64; t++)
        txn_busy[a][t] = 0;
    end
    rsp_held = 8;
  endtask

  task automatic read_fault_status(output bit [31:0] value);
    @(negedge fclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 32'h18;
    @(negedge fclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    value = ahb_hrdata;
  endtask

  initial begin
    int seed;
    bit [31:0] status;
    longint start;
    offer[0] = 55;
    offer[1] = 55;
    window = 4000;
    seed = 1;
    void'($value$plusargs("offer0=%d", offer[0]));
    void'($value$plusargs("offer1=%d", offer[1]));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("seed=%d", seed));
    draw_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    $display("NOTE pair 0 in split mode, core offers %0d%% and %0d%% of cycles, seed %0d, window %0d cycles",
             offer[0], offer[1], seed, window);

    reset_state();
    frst_n = 0;
    srst_n = 0;
    repeat (24) @(posedge fclk);
    #0.2;
    frst_n = 1;
    srst_n = 1;
    repeat (8) @(posedge fclk);

    sending = 1;
    repeat (WARM_UP) @(posedge fclk);
    counting = 1;
    repeat (window) @(posedge fclk);
    counting = 0;
    sending = 0;

    // Drain check
    start = cycle;
    while ((beats_due[0] + beats_due[1] + txn_live[0] + txn_live[1] != 0) && cycle - start < 2000)
      @(posedge fclk);
    if (beats_due[0] + beats_due[1] + txn_live[0] + txn_live[1] != 0)
      fail($sformatf("traffic did not drain: %0d and %0d beats, %0d and %0d writes outstanding",
                     beats_due[0], beats_due[1], txn_live[0], txn_live[1]));
    repeat (20) @(posedge fclk);
    read_fault_status(status);
    if (status != 32'h0 || si_fault !== 1'b0)
      fail($sformatf("FAULT_STATUS %08h, si_fault %b", status, si_fault));
    for (int a = 0; a < 2; a++)
      if (offer[a] > 0 && sent[a] == 0)
        fail($sformatf("core %0d sent no write beat in the window", a));
    if (bundles == 0)
      fail("no bundle on the mesh port in the window");

    $display("FIGURE window_cycles %0d", window);
    for (int a = 0; a < 2; a++) begin
      $display("FIGURE core%0d_offered_beats_per_cycle %0.3f", a, real'(offered[a]) / real'(window));
      $display("FIGURE core%0d_sent_beats_per_cycle %0.3f", a, real'(sent[a]) / real'(window));
      $display("FIGURE agent%0d_mesh_beats_per_cycle %0.3f", a, real'(beats_out[a]) / real'(window));
      $display("FIGURE agent%0d_mesh_requests_per_cycle %0.3f", a, real'(requests_out[a]) / real'(window));
    end
    $display("FIGURE pair_bundles_per_cycle %0.3f", real'(bundles) / real'(window));
    $display("FIGURE pair_beats_per_cycle %0.3f", real'(beats_out[0] + beats_out[1]) / real'(window));
    if (errors == 0)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
