// ==============================================================
// mpu_id_alloc.v   Free mesh ID vector and next-ID register
// ==============================================================

module mpu_id_alloc (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       alloc,
  output reg  [5:0] next_id,
  input  wire [5:0] lookup_id,
  output wire       lookup_in_use,
  input  wire       release_valid,
  input  wire [5:0] release_id
);

  reg  [63:0] free_ids;
  reg  [63:0] taken;
  reg  [63:0] released;
  wire [63:0] candidates;
  wire [5:0]  lowest_id;
  integer     i;

  // An ID is released only while in use, so that a stray last flit for
  // the ID being taken cannot free it again
  always @* begin
    for (i = 0; i < 64; i = i + 1) begin
      taken[i]    = alloc & (next_id == i[5:0]);
      released[i] = release_valid & (release_id == i[5:0]) & ~free_ids[i];
    end
  end

  assign lookup_in_use = ~free_ids[lookup_id];

  // Lowest free ID other than the one taken now
  assign candidates = free_ids & ~taken;

  /* verilator lint_off PINCONNECTEMPTY */
  mpu_first_one u_lowest (
    .bits     (candidates),
    .any      (),
    .first    (),
    .first_id (lowest_id)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // An ID released now is seen one cycle later. The slice cannot reissue
  // its tracker entry that soon, so next_id is always free when used.
  always @(posedge clk) begin
    if (!rst_n) begin
      free_ids <= {64{1'b1}};
      next_id  <= 6'd0;
    end else begin
      free_ids <= candidates | released;
      next_id  <= lowest_id;
    end
  end

endmodule
