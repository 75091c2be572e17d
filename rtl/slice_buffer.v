// ==============================================================
// slice_buffer.v   Bundle buffer: four SRAMs and valid flops
// ==============================================================

module slice_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         write_enable,
  input  wire [5:0]   write_address,
  input  wire [255:0] write_payload,
  input  wire [2:0]   write_valid,
  input  wire         read_enable,
  input  wire [5:0]   read_address,
  output wire [255:0] read_payload,
  input  wire [5:0]   head0_address,
  input  wire [5:0]   head1_address,
  output wire [2:0]   head0_valid,
  output wire [2:0]   head1_valid
);

  // Payload
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      sram_64x64_1r1w u_sram (
        .clk   (clk),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_payload[64*bank+63:64*bank]),
        .wen   (write_enable),
        .waddr (write_address),
        .wdata (write_payload[64*bank+63:64*bank])
      );
    end
  endgenerate

  // Valid bits
  reg [2:0] valid_q [0:63];
  integer   entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        valid_q[entry] <= 3'b000;
      end
    end else if (write_enable) begin
      valid_q[write_address] <= write_valid;
    end
  end

  assign head0_valid = valid_q[head0_address];
  assign head1_valid = valid_q[head1_address];

endmodule
