// ==============================================================
// mpu_mesh_credit.v   Mesh credit count and credit return merge
// ==============================================================

module mpu_mesh_credit #(
  parameter CREDITS = 8
) (
  input  wire clk,
  input  wire rst_n,
  input  wire flit_valid,
  output wire flit_accept,
  output wire flit_error,
  input  wire return_slice,
  input  wire return_local,
  output reg  credit_pulse
);

  reg  [3:0] mesh_credits;
  reg  [3:0] owed;
  wire [3:0] owed_total;
  wire       pulse_next;

  // Credit check
  assign flit_accept = flit_valid & (mesh_credits != 4'd0);
  assign flit_error  = flit_valid & (mesh_credits == 4'd0);

  // Return merge, one pulse a cycle
  assign owed_total = owed + {3'd0, return_slice} + {3'd0, return_local};
  assign pulse_next = (owed_total != 4'd0);

  // A credit counts as back with the mesh from the edge that raises the pulse
  always @(posedge clk) begin
    if (!rst_n) begin
      mesh_credits <= CREDITS[3:0];
      owed         <= 4'd0;
      credit_pulse <= 1'b0;
    end else begin
      mesh_credits <= mesh_credits - {3'd0, flit_accept} + {3'd0, pulse_next};
      owed         <= owed_total - {3'd0, pulse_next};
      credit_pulse <= pulse_next;
    end
  end

endmodule
