// ==============================================================
// ends_wrong.v   Endpoint cone with an AND in place of an OR
// ==============================================================

module eco_cone (case_net_3, n_a, n_b, n_c, case_net_1);
  input case_net_3;
  input n_a;
  input n_b;
  input n_c;
  output case_net_1;
  wire either;

  OR2x2_ASAP7_75t_R g1 (.A(n_a), .B(n_b), .Y(either));
  AND2x2_ASAP7_75t_R g2 (.A(either), .B(case_net_3), .Y(case_net_1));
endmodule
