// ==============================================================
// case.v   Registers behind an uneven tree and a clock gate
// ==============================================================

module case_top (clk, test_mode, en, a, b, y, z);
  input  clk;
  input  test_mode;
  input  en;
  input  a;
  input  b;
  output y;
  output z;

  wire clk_left;
  wire clk_mid;
  wire clk_gated;
  wire test_mode_n;
  wire test_enable;
  wire clk_right;
  wire clk_inverted;
  wire a_n;
  wire q0_n;
  wire q1_n;
  wire q2_n;

  BUFx2_ASAP7_75t_R tree_left (.A(clk), .Y(clk_left));
  BUFx2_ASAP7_75t_R tree_mid (.A(clk), .Y(clk_mid));
  INVx1_ASAP7_75t_R test_invert (.A(test_mode), .Y(test_mode_n));
  INVx1_ASAP7_75t_R test_restore (.A(test_mode_n), .Y(test_enable));
  ICGx1_ASAP7_75t_R tree_gate (.CLK(clk_mid), .ENA(en), .SE(test_enable), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R tree_right (.A(clk_gated), .Y(clk_right));
  INVx1_ASAP7_75t_R tree_inverted (.A(clk), .Y(clk_inverted));

  INVx1_ASAP7_75t_R in_a (.A(a), .Y(a_n));
  DFFHQNx1_ASAP7_75t_R r0 (.D(a_n), .CLK(clk_left), .QN(q0_n));
  DFFHQNx1_ASAP7_75t_R r1 (.D(q0_n), .CLK(clk_gated), .QN(q1_n));
  DFFHQNx1_ASAP7_75t_R r2 (.D(b), .CLK(clk_right), .QN(q2_n));
  DFFHQNx1_ASAP7_75t_R r3 (.D(b), .CLK(clk_inverted), .QN());
  DFFHQNx1_ASAP7_75t_R r4 (.D(a), .CLK(clk_gated), .QN());
  INVx1_ASAP7_75t_R out_y (.A(q1_n), .Y(y));
  INVx1_ASAP7_75t_R out_z (.A(q2_n), .Y(z));
endmodule
