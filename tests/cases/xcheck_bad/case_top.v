// ==============================================================
// case_top.v   Valid flag that no reset reaches
// ==============================================================

module case_top (
  input  wire fclk,
  input  wire sclk,
  input  wire frst_n,
  input  wire srst_n,
  input  wire req_valid,
  output reg  rsp_valid,
  output reg  req_credit,
  output reg  si_fault
);

  always @(posedge fclk) begin
    rsp_valid <= rsp_valid | req_valid;
    if (!frst_n)
      req_credit <= 1'b0;
    else
      req_credit <= req_valid;
  end

  always @(posedge sclk) begin
    if (!srst_n)
      si_fault <= 1'b0;
    else
      si_fault <= si_fault;
  end

endmodule
