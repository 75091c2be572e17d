// ==============================================================
// base.v   Base netlist with two free spare kits
// ==============================================================

module case_base (fclk, a, b, c, y);
  input fclk;
  input a;
  input b;
  input c;
  output y;
  wire n_a;
  wire n_b;
  wire n_c;
  wire spare_0_low;
  wire spare_1_low;

  // Base logic
  DFFHQNx1_ASAP7_75t_R r_a (.CLK(fclk), .D(a), .QN(n_a));
  DFFHQNx1_ASAP7_75t_R r_b (.CLK(fclk), .D(b), .QN(n_b));
  DFFHQNx1_ASAP7_75t_R r_c (.CLK(fclk), .D(c), .QN(n_c));
  NAND2x1_ASAP7_75t_R u_load (.A(n_a), .B(n_c), .Y(y));

  // Spare kits
  TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_low));
  INVx1_ASAP7_75t_R spare_0_0_INVx1 (.A(spare_0_low));
  NAND2x1_ASAP7_75t_R spare_0_1_NAND2x1 (.A(spare_0_low), .B(spare_0_low));
  OR2x2_ASAP7_75t_R spare_0_2_OR2x2 (.A(spare_0_low), .B(spare_0_low));
  AO21x1_ASAP7_75t_R spare_0_3_AO21x1 (.A1(spare_0_low), .A2(spare_0_low), .B(spare_0_low));
  TIELOx1_ASAP7_75t_R spare_1_tie (.L(spare_1_low));
  INVx1_ASAP7_75t_R spare_1_0_INVx1 (.A(spare_1_low));
  NOR2x1_ASAP7_75t_R spare_1_1_NOR2x1 (.A(spare_1_low), .B(spare_1_low));
  OR2x2_ASAP7_75t_R spare_1_2_OR2x2 (.A(spare_1_low), .B(spare_1_low));
  AND2x2_ASAP7_75t_R spare_1_3_AND2x2 (.A(spare_1_low), .B(spare_1_low));
endmodule
