// ==============================================================
// mpu_gated_register.v   Clock-gated register without reset
// ==============================================================

module mpu_gated_register #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             test_mode,
  input  wire             load,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  wire gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Read only under a valid or pending bit, so it takes no reset
  always @(posedge gated_clk) begin
    q <= d;
  end

endmodule
