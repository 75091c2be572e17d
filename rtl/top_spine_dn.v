// ==============================================================
// top_spine_dn.v   Spine register, mesh port unit to pair slice
// ==============================================================

module top_spine_dn (
  input  wire           fclk,
  input  wire           frst_sync_n,

  // From the mesh port unit
  input  wire           in_rsp_valid,
  input  wire [159:0]   in_rsp_flit,
  input  wire           in_rsp_owner,
  input  wire [5:0]     in_rsp_ott,
  input  wire           in_snp_valid,
  input  wire [63:0]    in_snp_flit,
  input  wire [1:0]     in_snp_cores,
  input  wire           in_req_credit,
  input  wire           in_wdat_credit,

  // To the pair slice
  output reg            out_rsp_valid,
  output reg  [159:0]   out_rsp_flit,
  output reg            out_rsp_owner,
  output reg  [5:0]     out_rsp_ott,
  output reg            out_snp_valid,
  output reg  [63:0]    out_snp_flit,
  output reg  [1:0]     out_snp_cores,
  output reg            out_req_credit,
  output reg            out_wdat_credit
);

  // Valid and credit bits
  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      out_rsp_valid   <= 1'b0;
      out_snp_valid   <= 1'b0;
      out_req_credit  <= 1'b0;
      out_wdat_credit <= 1'b0;
    end else begin
      out_rsp_valid   <= in_rsp_valid;
      out_snp_valid   <= in_snp_valid;
      out_req_credit  <= in_req_credit;
      out_wdat_credit <= in_wdat_credit;
    end
  end

  // Flit fields
  always @(posedge fclk) begin
    out_rsp_flit  <= in_rsp_flit;
    out_rsp_owner <= in_rsp_owner;
    out_rsp_ott   <= in_rsp_ott;
    out_snp_flit  <= in_snp_flit;
    out_snp_cores <= in_snp_cores;
  end

endmodule
