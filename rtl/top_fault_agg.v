// ==============================================================
// top_fault_agg.v   Fault aggregator across fclk and sclk
// ==============================================================

module top_fault_agg (
  input  wire         fclk,
  input  wire         sclk,
  input  wire         srst_fclk_sync_n,
  input  wire         srst_sclk_sync_n,

  // Fault pulses and clear on fclk
  input  wire [3:0]   slice_mismatch,
  input  wire [3:0]   slice_error,
  input  wire [3:0]   mesh_error,
  input  wire [3:0]   fault_clear,
  output wire [11:0]  fault_status_next,

  // Safety island on sclk
  output wire         si_fault,
  output wire [3:0]   si_fault_status
);

  wire [3:0] set_request;
  wire [3:0] clear_request;
  wire [3:0] set_acknowledge;
  wire [3:0] clear_acknowledge;

  top_fault_fclk u_fclk_side (
    .fclk              (fclk),
    .srst_fclk_sync_n  (srst_fclk_sync_n),
    .slice_mismatch    (slice_mismatch),
    .slice_error       (slice_error),
    .mesh_error        (mesh_error),
    .fault_clear       (fault_clear),
    .set_request       (set_request),
    .clear_request     (clear_request),
    .set_acknowledge   (set_acknowledge),
    .clear_acknowledge (clear_acknowledge),
    .fault_status_next (fault_status_next)
  );

  top_fault_sclk u_sclk_side (
    .sclk              (sclk),
    .srst_sclk_sync_n  (srst_sclk_sync_n),
    .set_request       (set_request),
    .clear_request     (clear_request),
    .set_acknowledge   (set_acknowledge),
    .clear_acknowledge (clear_acknowledge),
    .si_fault          (si_fault),
    .si_fault_status   (si_fault_status)
  );

endmodule
