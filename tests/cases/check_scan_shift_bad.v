// Two chains of two flops; the first flop of chain 1 has its clock tied low, so that chain never flushes
module scan_bad (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire q0;
  wire q1;
  wire q2;
  wire q3;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R u_out_0 (.A(q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop_2 (.CLK(low), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_R u_flop_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R u_out_1 (.A(q3), .Y(scan_out[1]));
endmodule
