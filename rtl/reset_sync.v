// ==============================================================
// reset_sync.v   Reset synchronizer, asynchronous assert
// ==============================================================

module reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg stage1_n;
  reg stage2_n;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Shift must not reset the design, so test_mode holds the output high
  assign rst_sync_n = stage2_n | test_mode;

endmodule
