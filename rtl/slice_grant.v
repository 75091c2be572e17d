// ==============================================================
// slice_grant.v   Credit return decision for one core
// ==============================================================

module slice_grant #(
  parameter CREDIT_FREE_MIN = 1
) (
  input  wire [6:0] free_entries,
  input  wire [2:0] want,
  input  wire       tracker_ok,
  input  wire       drain_ok,
  output wire [2:0] grant
);

  // Write data first, then snoop responses, each taking one entry
  wire wdat_grant = want[1] && (free_entries >= 7'd1);
  wire srsp_room  = wdat_grant ? (free_entries >= 7'd2) : (free_entries >= 7'd1);
  wire srsp_grant = want[2] && srsp_room;

  // A request must leave CREDIT_FREE_MIN entries unreserved after it
  wire [1:0] taken    = {1'b0, wdat_grant} + {1'b0, srsp_grant};
  wire       req_room = (taken == 2'd0) ? (free_entries >= CREDIT_FREE_MIN + 1) :
                        (taken == 2'd1) ? (free_entries >= CREDIT_FREE_MIN + 2) :
                                          (free_entries >= CREDIT_FREE_MIN + 3);
  wire       req_grant = want[0] && req_room && tracker_ok && drain_ok;

  assign grant = {srsp_grant, wdat_grant, req_grant};

endmodule
