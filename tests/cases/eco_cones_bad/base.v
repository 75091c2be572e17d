// ==============================================================
// base.v   Base netlist of the patch tool's bad case
// ==============================================================

module case_eco (clk, a, b, c, q0);
  input clk;
  input a;
  input b;
  input c;
  output q0;
  wire n1;
  wire n2;
  wire s1;

  AND2x2_ASAP7_75t_R g2 (.A(b), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n2), .QN(s1));
  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(s1), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(n1), .QN(q0));
endmodule
