// ==============================================================
// mpu_first_of_eight.v   Lowest set bit of eight
// ==============================================================

module mpu_first_of_eight (
  input  wire [7:0] bits,
  output wire       any,
  output reg  [7:0] first,
  output reg  [2:0] first_id
);

  reg     seen;
  integer b;

  always @* begin
    seen     = 1'b0;
    first_id = 3'd0;
    for (b = 0; b < 8; b = b + 1) begin
      first[b] = bits[b] & ~seen;
      seen     = seen | bits[b];
      first_id = first_id | ({3{first[b]}} & b[2:0]);
    end
  end

  assign any = |bits;

endmodule
