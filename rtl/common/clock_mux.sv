// Static clock select, sel = 1 picks clk1
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;
  logic sel_buf;

  // The kit has no mux cell, so we build one from an AO22 and two inverters.
  // sel drives only u_select/A, which is the pin for case analysis.
  INVx1_ASAP7_75t_R u_select (
    .A (sel),
    .Y (sel_n)
  );

  INVx1_ASAP7_75t_R u_select_n (
    .A (sel_n),
    .Y (sel_buf)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel_buf),
    .Y  (clk_out)
  );

endmodule
