// ==============================================================
// top.v   Register pair joined through the partition
// ==============================================================

module case_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire launch;
  wire through;

  DFFHQNx1_ASAP7_75t_R source (.CLK(clk), .D(data_in), .QN(launch));
  case_part u_part (.data_in(launch), .data_out(through));
  DFFHQNx1_ASAP7_75t_R sink (.CLK(clk), .D(through), .QN(data_out));
endmodule
