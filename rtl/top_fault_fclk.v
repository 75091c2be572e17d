// ==============================================================
// top_fault_fclk.v   Fault latches and report requests on fclk
// ==============================================================

module top_fault_fclk (
  input  wire         fclk,
  input  wire         srst_fclk_sync_n,

  // Fault pulses and clear
  input  wire [3:0]   slice_mismatch,
  input  wire [3:0]   slice_error,
  input  wire [3:0]   mesh_error,
  input  wire [3:0]   fault_clear,

  // Handshakes with the sclk side
  output reg  [3:0]   set_request,
  output reg  [3:0]   clear_request,
  input  wire [3:0]   set_acknowledge,
  input  wire [3:0]   clear_acknowledge,

  // FAULT_STATUS as it stands after this edge
  output wire [11:0]  fault_status_next
);

  reg  [3:0] mismatch;
  reg  [3:0] error;
  reg  [3:0] set_pending;
  reg  [3:0] clear_pending;

  wire [3:0] set_acknowledge_sync;
  wire [3:0] clear_acknowledge_sync;
  wire [3:0] error_set;
  wire [3:0] fault_set;
  wire [3:0] mismatch_next;
  wire [3:0] error_next;
  wire [3:0] set_waiting;
  wire [3:0] clear_waiting;
  wire [3:0] set_free;
  wire [3:0] clear_free;
  wire [3:0] set_wanted;
  wire [3:0] clear_wanted;
  wire [3:0] set_start;
  wire [3:0] clear_start;

  // Acknowledge synchronizers
  sync_2ff #(
    .WIDTH (4)
  ) u_set_acknowledge_sync (
    .clk   (fclk),
    .rst_n (srst_fclk_sync_n),
    .d     (set_acknowledge),
    .q     (set_acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_clear_acknowledge_sync (
    .clk   (fclk),
    .rst_n (srst_fclk_sync_n),
    .d     (clear_acknowledge),
    .q     (clear_acknowledge_sync)
  );

  // ============================================================
  // Fault latches
  // ============================================================

  assign error_set = slice_error | mesh_error;
  assign fault_set = slice_mismatch | error_set;

  // A set in the same cycle as the clear wins
  assign mismatch_next = slice_mismatch | (mismatch & ~fault_clear);
  assign error_next    = error_set | (error & ~fault_clear);

  always @(posedge fclk) begin
    if (!srst_fclk_sync_n) begin
      mismatch <= 4'b0000;
      error    <= 4'b0000;
    end else begin
      mismatch <= mismatch_next;
      error    <= error_next;
    end
  end

  assign fault_status_next = {error_next, mismatch_next, mismatch_next | error_next} & {12{srst_fclk_sync_n}};

  // ============================================================
  // Report requests
  // ============================================================

  // Sets and clears must reach sclk in the order they happened, so a
  // request starts only once the other handshake has been acknowledged. A
  // set cancels a clear that is still pending, and a pending set goes first.
  assign set_waiting   = set_request & ~set_acknowledge_sync;
  assign clear_waiting = clear_request & ~clear_acknowledge_sync;
  assign set_free      = ~set_request & ~set_acknowledge_sync;
  assign clear_free    = ~clear_request & ~clear_acknowledge_sync;

  assign set_wanted   = fault_set | set_pending;
  assign clear_wanted = (fault_clear | clear_pending) & ~fault_set;
  assign set_start    = set_wanted & set_free & ~clear_waiting;
  assign clear_start  = clear_wanted & clear_free & ~set_waiting & ~set_wanted;

  always @(posedge fclk) begin
    if (!srst_fclk_sync_n) begin
      set_pending   <= 4'b0000;
      clear_pending <= 4'b0000;
      set_request   <= 4'b0000;
      clear_request <= 4'b0000;
    end else begin
      set_pending   <= set_wanted & ~set_start;
      clear_pending <= clear_wanted & ~clear_start;
      set_request   <= set_start | set_waiting;
      clear_request <= clear_start | clear_waiting;
    end
  end

endmodule
