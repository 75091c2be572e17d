// ==============================================================
// top_fault_sclk.v   Safety-island fault status on sclk
// ==============================================================

module top_fault_sclk (
  input  wire        sclk,
  input  wire        srst_sclk_sync_n,

  // Handshakes with the fclk side
  input  wire [3:0]  set_request,
  input  wire [3:0]  clear_request,
  output wire [3:0]  set_acknowledge,
  output wire [3:0]  clear_acknowledge,

  // Safety island
  output reg         si_fault,
  output reg  [3:0]  si_fault_status
);

  reg  [3:0] set_seen;
  reg  [3:0] clear_seen;

  wire [3:0] set_request_sync;
  wire [3:0] clear_request_sync;
  wire [3:0] set_arrival;
  wire [3:0] clear_arrival;

  // Request synchronizers
  sync_2ff #(
    .WIDTH (4)
  ) u_set_request_sync (
    .clk   (sclk),
    .rst_n (srst_sclk_sync_n),
    .d     (set_request),
    .q     (set_request_sync)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_clear_request_sync (
    .clk   (sclk),
    .rst_n (srst_sclk_sync_n),
    .d     (clear_request),
    .q     (clear_request_sync)
  );

  // The synchronized request is the acknowledge. The status register takes
  // the request one sclk edge later, still ahead of any request that the
  // fclk side starts after seeing the acknowledge.
  assign set_acknowledge   = set_request_sync;
  assign clear_acknowledge = clear_request_sync;

  // Rising edges
  assign set_arrival   = set_request_sync & ~set_seen;
  assign clear_arrival = clear_request_sync & ~clear_seen;

  // Sticky status, set wins
  always @(posedge sclk) begin
    if (!srst_sclk_sync_n) begin
      set_seen        <= 4'b0000;
      clear_seen      <= 4'b0000;
      si_fault_status <= 4'b0000;
      si_fault        <= 1'b0;
    end else begin
      set_seen        <= set_request_sync;
      clear_seen      <= clear_request_sync;
      si_fault_status <= set_arrival | (si_fault_status & ~clear_arrival);
      si_fault        <= |si_fault_status;
    end
  end

endmodule
