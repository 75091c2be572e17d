// ==============================================================
// registers.v   Register input cone mapped onto spare kinds
// ==============================================================

module eco_cone (case_net_3, n_a, n_b, n_c, case_net_2);
  input case_net_3;
  input n_a;
  input n_b;
  input n_c;
  output case_net_2;
  wire held;

  AO21x1_ASAP7_75t_R g1 (.A1(n_c), .A2(case_net_3), .B(n_b), .Y(held));
  INVx1_ASAP7_75t_R g2 (.A(held), .Y(case_net_2));
endmodule
