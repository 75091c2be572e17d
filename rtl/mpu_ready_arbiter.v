// ==============================================================
// mpu_ready_arbiter.v   Round-robin pick among 64 ready entries
// ==============================================================

module mpu_ready_arbiter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] request,
  input  wire        advance,
  output wire        any,
  output wire [63:0] grant,
  output wire [5:0]  grant_id
);

  reg  [5:0]  last_id;
  wire [63:0] above_last;
  wire [63:0] masked;
  wire [63:0] candidates;

  // Entries above the last grant first, then wrap to the lowest
  assign above_last = {{63{1'b1}}, 1'b0} << last_id;
  assign masked     = request & above_last;
  assign candidates = (masked != 64'd0) ? masked : request;
  assign any        = (request != 64'd0);

  /* verilator lint_off PINCONNECTEMPTY */
  mpu_first_one u_first (
    .bits     (candidates),
    .any      (),
    .first    (grant),
    .first_id (grant_id)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always @(posedge clk) begin
    if (!rst_n) begin
      last_id <= 6'd63;
    end else if (advance) begin
      last_id <= grant_id;
    end
  end

endmodule
