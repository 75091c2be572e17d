// ==============================================================
// new.v   New netlist of the patch tool's bad case
// ==============================================================

// r1 is gone and r0 takes its data straight from the inputs, which
// no patch that only adds logic to the base can give.
module case_eco (clk, a, b, c, q0);
  input clk;
  input a;
  input b;
  input c;
  output q0;
  wire n1;

  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(n1), .QN(q0));
endmodule
