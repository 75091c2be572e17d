// ==============================================================
// mpu_first_one.v   Lowest set bit of 64, in two levels of eight
// ==============================================================

module mpu_first_one (
  input  wire [63:0] bits,
  output wire        any,
  output wire [63:0] first,
  output wire [5:0]  first_id
);

  wire [7:0]  group_any;
  wire [63:0] local_first;
  wire [23:0] local_id;
  wire [7:0]  group_first;
  wire [2:0]  group_id;
  reg  [2:0]  selected_local_id;
  integer     g;

  // Lowest bit inside each group of eight
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_group
      mpu_first_of_eight u_local (
        .bits     (bits[8*e +: 8]),
        .any      (group_any[e]),
        .first    (local_first[8*e +: 8]),
        .first_id (local_id[3*e +: 3])
      );
    end
  endgenerate

  // Lowest group that holds a bit
  mpu_first_of_eight u_group (
    .bits     (group_any),
    .any      (any),
    .first    (group_first),
    .first_id (group_id)
  );

  generate
    for (e = 0; e < 64; e = e + 1) begin : g_first
      assign first[e] = group_first[e / 8] & local_first[e];
    end
  endgenerate

  always @* begin
    selected_local_id = 3'd0;
    for (g = 0; g < 8; g = g + 1) begin
      selected_local_id = selected_local_id | ({3{group_first[g]}} & local_id[3*g +: 3]);
    end
  end

  assign first_id = {group_id, selected_local_id};

endmodule
