// ==============================================================
// top_spine_up.v   Spine register, pair slice to mesh port unit
// ==============================================================

module top_spine_up (
  input  wire           fclk,
  input  wire           frst_sync_n,

  // From the pair slice
  input  wire           in_req_valid,
  input  wire [95:0]    in_req_flit,
  input  wire           in_req_agent,
  input  wire [5:0]     in_req_ott,
  input  wire           in_wdat_valid,
  input  wire [143:0]   in_wdat_flit,
  input  wire           in_wdat_agent,
  input  wire           in_srsp_valid,
  input  wire [15:0]    in_srsp_flit,
  input  wire           in_srsp_agent,
  input  wire           in_rsp_credit,
  input  wire           in_snp_credit,

  // To the mesh port unit
  output reg            out_req_valid,
  output reg  [95:0]    out_req_flit,
  output reg            out_req_agent,
  output reg  [5:0]     out_req_ott,
  output reg            out_wdat_valid,
  output reg  [143:0]   out_wdat_flit,
  output reg            out_wdat_agent,
  output reg            out_srsp_valid,
  output reg  [15:0]    out_srsp_flit,
  output reg            out_srsp_agent,
  output reg            out_rsp_credit,
  output reg            out_snp_credit
);

  // Valid and credit bits
  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      out_req_valid  <= 1'b0;
      out_wdat_valid <= 1'b0;
      out_srsp_valid <= 1'b0;
      out_rsp_credit <= 1'b0;
      out_snp_credit <= 1'b0;
    end else begin
      out_req_valid  <= in_req_valid;
      out_wdat_valid <= in_wdat_valid;
      out_srsp_valid <= in_srsp_valid;
      out_rsp_credit <= in_rsp_credit;
      out_snp_credit <= in_snp_credit;
    end
  end

  // Flit fields
  always @(posedge fclk) begin
    out_req_flit   <= in_req_flit;
    out_req_agent  <= in_req_agent;
    out_req_ott    <= in_req_ott;
    out_wdat_flit  <= in_wdat_flit;
    out_wdat_agent <= in_wdat_agent;
    out_srsp_flit  <= in_srsp_flit;
    out_srsp_agent <= in_srsp_agent;
  end

endmodule
