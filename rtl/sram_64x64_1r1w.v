// ==============================================================
// sram_64x64_1r1w.v   Wrapper of the 64x64 two-port register file
// ==============================================================

module sram_64x64_1r1w (
  input  wire        clk,
  input  wire        ren,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata
);

  // Read data appears after the edge that samples raddr. A read of the
  // word written on the same edge returns X, so callers bypass instead.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
