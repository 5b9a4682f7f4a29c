// A top without any partition instance, which flat timing must refuse
module hmu_top (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(d), .QN(q));
endmodule
