// ==============================================================
// slice_snp_path.v   Snoop input, buffer and ordered delivery
// ==============================================================

module slice_snp_path (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        clear,
  input  wire        lockstep,
  input  wire        fenced,
  input  wire        dn_valid,
  input  wire [63:0] dn_flit,
  input  wire [1:0]  dn_cores,
  input  wire        core0_credit,
  input  wire        core1_credit,
  input  wire [3:0]  responses_present,
  input  wire        response_leaving,
  output wire        credits_home,
  output reg         core0_valid,
  output reg         core1_valid,
  output reg  [63:0] flit,
  output reg         up_credit
);

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------

  reg        in_valid;
  reg [63:0] in_flit;
  reg [1:0]  in_cores;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dn_valid;
    end
  end

  always @(posedge clk) begin
    in_flit  <= dn_flit;
    in_cores <= dn_cores;
  end

  // ------------------------------------------------------------
  // Buffer, eight entries
  // ------------------------------------------------------------

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;

  wire        buffer_empty = (count == 4'd0);
  wire [65:0] in_entry     = {in_cores, in_flit};
  wire [65:0] stored [0:7];
  wire [3:0]  ahead  [0:7];
  wire        leaving;

  wire enqueue = in_valid && !(buffer_empty && leaving);
  wire dequeue = leaving && !buffer_empty;

  // Responses still in the slice when the snoop enters must leave first,
  // including one that entered on the same edge.
  wire [3:0] ahead_on_entry = responses_present - {3'b000, response_leaving};

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      wire        slot_write = enqueue && (write_pointer == slot);
      wire        gated_clk;
      reg  [65:0] entry_q;
      reg  [3:0]  ahead_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_write),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry_q <= in_entry;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          ahead_q <= 4'd0;
        end else if (slot_write) begin
          ahead_q <= ahead_on_entry;
        end else if (response_leaving && (ahead_q != 4'd0)) begin
          ahead_q <= ahead_q - 4'd1;
        end
      end

      assign stored[slot] = entry_q;
      assign ahead[slot]  = ahead_q;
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

  wire [65:0] head       = buffer_empty ? in_entry : stored[read_pointer];
  wire [3:0]  head_ahead = buffer_empty ? responses_present : ahead[read_pointer];
  wire        head_valid = !buffer_empty || in_valid;
  wire [1:0]  head_cores = head[65:64];

  reg [2:0] credit0;
  reg [2:0] credit1;

  wire has0      = (credit0 != 3'd0);
  wire has1      = (credit1 != 3'd0);
  wire lock_ok   = (head_cores == 2'b00) || has0;
  wire split_ok  = (!head_cores[0] || has0) && (!head_cores[1] || has1);
  wire credit_ok = lockstep ? lock_ok : split_ok;

  assign leaving = head_valid && (fenced || ((head_ahead == 4'd0) && credit_ok));

  wire deliver  = leaving && !fenced;
  wire deliver0 = deliver && head_cores[0];
  wire deliver1 = deliver && head_cores[1];

  // ------------------------------------------------------------
  // Core credits held by the slice
  // ------------------------------------------------------------

  wire use0  = lockstep ? (deliver && (head_cores != 2'b00)) : deliver0;
  wire use1  = deliver1 && !lockstep;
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
    flit <= head[63:0];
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
