// A partition of one flop for the flat timing test
module hmu_link (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(d), .QN(q));
endmodule
