// ==============================================================
// mpu_merge_table.v   Snoop-response merge table of one mesh port
// ==============================================================

module mpu_merge_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        fence,
  input  wire        snoop_valid,
  input  wire [5:0]  snoop_id,
  input  wire [1:0]  snoop_targets,
  input  wire        snoop_fenced,
  input  wire        answer_valid,
  input  wire [5:0]  answer_id,
  input  wire        answer_agent,
  input  wire [9:0]  answer_flags,
  input  wire        srsp_credit,
  output reg         srsp_valid,
  output reg  [15:0] srsp_flit,
  output reg  [1:0]  srsp_agents,
  output wire        any_pending
);

  // Flags are flit bits [15:6], so poison (bit 9) is flag bit 3
  localparam [9:0] POISON = 10'b00_0000_1000;

  reg  [63:0]  pending;
  wire [127:0] expected;
  wire [127:0] remaining;
  wire [639:0] flags;
  reg  [4:0]   srsp_credits;

  reg  [63:0]  snoop_hit;
  wire [1:0]   answer_bit;
  wire [1:0]   write_remaining;
  wire [9:0]   write_flags;
  reg  [63:0]  fence_hit;
  reg  [63:0]  answer_hit;
  reg  [63:0]  ready;
  wire         any_ready;
  wire [63:0]  grant;
  wire [5:0]   grant_id;
  wire         send;
  reg  [1:0]   grant_agents;
  reg  [9:0]   grant_flags;
  integer      entry;
  integer      slot;

  assign answer_bit = answer_agent ? 2'b10 : 2'b01;

  // A snoop masked while fenced is answered poisoned at once. One masked
  // before the fence rose is caught by the fence a cycle later.
  assign write_remaining = snoop_fenced ? 2'b00 : snoop_targets;
  assign write_flags     = (snoop_fenced && (snoop_targets != 2'b00)) ? POISON : 10'd0;

  // Entry decode. An answer from an agent that no longer owes one is a
  // stray and is dropped, so it never reaches the merged flags.
  always @* begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      snoop_hit[entry]  = snoop_valid & (snoop_id == entry[5:0]);
      fence_hit[entry]  = fence & pending[entry] & (expected[2*entry +: 2] != 2'b00);
      answer_hit[entry] = answer_valid & (answer_id == entry[5:0]) & ~fence & pending[entry] &
                          ((remaining[2*entry +: 2] & answer_bit) != 2'b00);
      ready[entry]      = pending[entry] & (remaining[2*entry +: 2] == 2'b00);
    end
  end

  // Pick a ready entry and send it when the mesh holds a credit for it
  mpu_ready_arbiter u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .request  (ready),
    .advance  (send),
    .any      (any_ready),
    .grant    (grant),
    .grant_id (grant_id)
  );

  assign send = any_ready & (srsp_credits != 5'd0);

  always @* begin
    grant_agents = 2'b00;
    grant_flags  = 10'd0;
    for (slot = 0; slot < 64; slot = slot + 1) begin
      grant_agents = grant_agents | ({2{grant[slot]}} & expected[2*slot +: 2]);
      grant_flags  = grant_flags | ({10{grant[slot]}} & flags[10*slot +: 10]);
    end
  end

  // Entry state
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 64'd0;
    end else begin
      pending <= snoop_hit | (pending & ~({64{send}} & grant));
    end
  end

  // A fence overwrites even a complete entry, because its merged
  // answer has not left yet and must go out poisoned
  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      wire [1:0] expected_next;
      wire [1:0] remaining_next;
      wire [9:0] flags_next;

      assign expected_next  = snoop_hit[e] ? snoop_targets : expected[2*e +: 2];
      assign remaining_next = snoop_hit[e] ? write_remaining :
                              fence        ? 2'b00 :
                                             remaining[2*e +: 2] & ~answer_bit;
      assign flags_next     = snoop_hit[e] ? write_flags :
                              fence        ? POISON :
                                             flags[10*e +: 10] | answer_flags;

      mpu_gated_register #(
        .WIDTH (14)
      ) u_entry (
        .clk       (clk),
        .test_mode (test_mode),
        .load      (snoop_hit[e] | fence_hit[e] | answer_hit[e]),
        .d         ({expected_next, remaining_next, flags_next}),
        .q         ({expected[2*e +: 2], remaining[2*e +: 2], flags[10*e +: 10]})
      );
    end
  endgenerate

  // Merged response and mesh snoop-response credits
  always @(posedge clk) begin
    if (!rst_n) begin
      srsp_valid   <= 1'b0;
      srsp_credits <= 5'd16;
    end else begin
      srsp_valid   <= send;
      srsp_credits <= srsp_credits - {4'd0, send} + {4'd0, srsp_credit};
    end
  end

  always @(posedge clk) begin
    srsp_flit   <= {grant_flags, grant_id};
    srsp_agents <= grant_agents;
  end

  assign any_pending = (pending != 64'd0);

endmodule
