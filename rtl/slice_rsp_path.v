// ==============================================================
// slice_rsp_path.v   Response input, buffer and core delivery
// ==============================================================

module slice_rsp_path (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         clear,
  input  wire         lockstep,
  input  wire         fenced,
  input  wire         dn_valid,
  input  wire [159:0] dn_flit,
  input  wire         dn_owner,
  input  wire [5:0]   dn_ott,
  input  wire         core0_credit,
  input  wire         core1_credit,
  output wire [5:0]   lookup_index,
  input  wire         lookup_live,
  input  wire         lookup_owner,
  input  wire [5:0]   lookup_txn,
  output wire         release_entry,
  output wire [5:0]   release_index,
  output wire         error,
  output wire         leaving,
  output wire [3:0]   present,
  output wire         credits_home,
  output reg          core0_valid,
  output reg          core1_valid,
  output reg  [159:0] flit,
  output reg          up_credit
);

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------

  reg         in_valid;
  reg [159:0] in_flit;
  reg         in_owner;
  reg [5:0]   in_ott;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dn_valid;
    end
  end

  always @(posedge clk) begin
    in_flit  <= dn_flit;
    in_owner <= dn_owner;
    in_ott   <= dn_ott;
  end

  // ------------------------------------------------------------
  // Buffer, eight entries
  // ------------------------------------------------------------

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;

  wire        buffer_empty = (count == 4'd0);
  wire [166:0] in_entry    = {in_ott, in_owner, in_flit};
  wire [166:0] stored [0:7];

  wire enqueue = in_valid && !(buffer_empty && leaving);
  wire dequeue = leaving && !buffer_empty;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      wire         gated_clk;
      reg  [166:0] entry_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (enqueue && (write_pointer == slot)),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry_q <= in_entry;
      end

      assign stored[slot] = entry_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'b00, enqueue};
      read_pointer  <= read_pointer + {2'b00, dequeue};
      count         <= count + {3'b000, enqueue} - {3'b000, dequeue};
    end
  end

  // ------------------------------------------------------------
  // Head and delivery decision
  // ------------------------------------------------------------

  wire [166:0] head       = buffer_empty ? in_entry : stored[read_pointer];
  wire         head_valid = !buffer_empty || in_valid;
  wire [159:0] head_flit  = head[159:0];
  wire         head_owner = head[160];
  wire [5:0]   head_ott   = head[166:161];

  reg [2:0] credit0;
  reg [2:0] credit1;

  // The tracker entry must be live and agree on owner and ID
  wire head_good  = lookup_live && (lookup_owner == head_owner) && (lookup_txn == head_flit[5:0]);
  wire to_core1   = !lockstep && head_owner;
  wire credit_ok  = to_core1 ? (credit1 != 3'd0) : (credit0 != 3'd0);

  assign lookup_index  = head_ott;
  assign leaving       = head_valid && (fenced || !head_good || credit_ok);
  assign error         = leaving && !head_good;
  assign release_entry = leaving && head_good && head_flit[8];
  assign release_index = head_ott;
  assign present       = count + {3'b000, in_valid};

  wire deliver  = leaving && head_good && !fenced;
  wire deliver0 = deliver && !to_core1;
  wire deliver1 = deliver && (lockstep || head_owner);

  // ------------------------------------------------------------
  // Core credits held by the slice
  // ------------------------------------------------------------

  // The checker's returns are ignored in lockstep, so its count stays home
  wire use0 = deliver0;
  wire use1 = deliver1 && !lockstep;
  wire back1 = core1_credit && !lockstep;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      credit0 <= 3'd4;
      credit1 <= 3'd4;
    end else begin
      credit0 <= credit0 - {2'b00, use0} + {2'b00, core0_credit};
      credit1 <= credit1 - {2'b00, use1} + {2'b00, back1};
    end
  end

  assign credits_home = (credit0 == 3'd4) && (credit1 == 3'd4);

  // ------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------

  wire flit_clk;

  clock_gate u_gate_flit (
    .clk       (clk),
    .enable    (deliver),
    .test_mode (test_mode),
    .gated_clk (flit_clk)
  );

  always @(posedge flit_clk) begin
    flit <= head_flit;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core0_valid <= 1'b0;
      core1_valid <= 1'b0;
      up_credit   <= 1'b0;
    end else begin
      core0_valid <= deliver0;
      core1_valid <= deliver1;
      up_credit   <= leaving;
    end
  end

endmodule
