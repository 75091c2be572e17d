// ==============================================================
// chain.v   Four-flop chain whose third flop never shifts
// ==============================================================

module case_chain (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;

  wire link1;
  wire link2;
  wire link3;
  wire link3_n;
  wire enable;
  wire low;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(low), .SE(enable), .SI(scan_in), .QN(link1));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(clk), .D(low), .SE(enable), .SI(link1), .QN(link2));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(low), .SE(low), .SI(link2), .QN(link3));
  INVx1_ASAP7_75t_SL invert (.A(link3), .Y(link3_n));
  SDFHx1_ASAP7_75t_R flop4 (.CLK(clk), .D(low), .SE(enable), .SI(link3_n), .QN(scan_out));
endmodule
