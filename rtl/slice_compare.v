// ==============================================================
// slice_compare.v   Lockstep bundle compare, valid-masked
// ==============================================================

module slice_compare (
  input  wire [2:0]   checker_valid,
  input  wire [255:0] checker_payload,
  input  wire [2:0]   lead_valid,
  input  wire [255:0] lead_payload,
  output wire         equal
);

  wire [255:0] difference = checker_payload ^ lead_payload;

  // Per-channel reduction
  wire req_differs  = |difference[95:0];
  wire wdat_differs = |difference[239:96];
  wire srsp_differs = |difference[255:240];

  wire valid_equal  = (checker_valid == lead_valid);
  wire req_equal    = !(lead_valid[0] && req_differs);
  wire wdat_equal   = !(lead_valid[1] && wdat_differs);
  wire srsp_equal   = !(lead_valid[2] && srsp_differs);

  assign equal = valid_equal && req_equal && wdat_equal && srsp_equal;

endmodule
