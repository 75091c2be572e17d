// ==============================================================
// slice_issue.v   Bypass register and issue register payload
// ==============================================================

module slice_issue (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         bypass_load,
  input  wire         bypass_from_core1,
  input  wire [255:0] lead_payload,
  input  wire [255:0] skid_payload,
  input  wire [2:0]   load,
  input  wire         from_bypass,
  input  wire         zero_beat,
  input  wire [255:0] sram_payload,
  output wire [5:0]   next_txn,
  output wire         next_write,
  output wire [1:0]   next_len,
  output reg  [95:0]  req_flit,
  output reg  [143:0] wdat_flit,
  output reg  [15:0]  srsp_flit
);

  // ------------------------------------------------------------
  // Bypass register, loaded in the decision stage
  // ------------------------------------------------------------

  reg  [255:0] bypass_q;
  wire         bypass_clk;

  clock_gate u_gate_bypass (
    .clk       (clk),
    .enable    (bypass_load),
    .test_mode (test_mode),
    .gated_clk (bypass_clk)
  );

  always @(posedge bypass_clk) begin
    bypass_q <= bypass_from_core1 ? skid_payload : lead_payload;
  end

  // ------------------------------------------------------------
  // Issue register
  // ------------------------------------------------------------

  wire [255:0] source = from_bypass ? bypass_q : sram_payload;
  wire [2:0]   gated_clk;

  assign next_txn   = source[5:0];
  assign next_write = source[9];
  assign next_len   = source[11:10];

  clock_gate u_gate_req (
    .clk       (clk),
    .enable    (load[0]),
    .test_mode (test_mode),
    .gated_clk (gated_clk[0])
  );

  clock_gate u_gate_wdat (
    .clk       (clk),
    .enable    (load[1]),
    .test_mode (test_mode),
    .gated_clk (gated_clk[1])
  );

  clock_gate u_gate_srsp (
    .clk       (clk),
    .enable    (load[2]),
    .test_mode (test_mode),
    .gated_clk (gated_clk[2])
  );

  always @(posedge gated_clk[0]) begin
    req_flit <= source[95:0];
  end

  // Completion beats of a fenced write carry data 0 and byte enables 0
  always @(posedge gated_clk[1]) begin
    wdat_flit <= zero_beat ? 144'd0 : source[239:96];
  end

  always @(posedge gated_clk[2]) begin
    srsp_flit <= source[255:240];
  end

endmodule
