// ==============================================================
// mpu_id_alloc.v   Free and presented mesh ID vectors, next ID
// ==============================================================

module mpu_id_alloc (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       alloc,
  output reg  [5:0] next_id,
  input  wire       present_valid,
  input  wire [5:0] present_id,
  input  wire [5:0] lookup_id,
  output wire       lookup_in_use,
  input  wire       release_valid,
  input  wire [5:0] release_id
);

  reg  [63:0] free_ids;
  reg  [63:0] presented;
  reg         sent_valid;
  reg  [5:0]  sent_id;
  reg  [63:0] taken;
  reg  [63:0] shown;
  reg  [63:0] released;
  wire [63:0] candidates;
  wire [5:0]  lowest_id;
  integer     i;

  // An ID is released only once its request has been presented, so that
  // a stray last flit ahead of the request cannot free it
  always @* begin
    for (i = 0; i < 64; i = i + 1) begin
      taken[i]    = alloc & (next_id == i[5:0]);
      shown[i]    = sent_valid & (sent_id == i[5:0]);
      released[i] = release_valid & (release_id == i[5:0]) & presented[i];
    end
  end

  assign lookup_in_use = presented[lookup_id];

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

  // The mesh takes a request at the edge after its presentation, and an
  // answer reaches the input register one edge later still. The ID is
  // marked a cycle after the presentation so that an answer sent in the
  // same cycle as its request still finds the ID not in use.
  always @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      presented  <= 64'd0;
    end else begin
      sent_valid <= present_valid;
      presented  <= (presented & ~released) | shown;
    end
  end

  always @(posedge clk) begin
    sent_id <= present_id;
  end

endmodule
