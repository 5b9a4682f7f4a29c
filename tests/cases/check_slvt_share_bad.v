// Two of five logic cells SLVT, which is 40% against the 28% allowed
module hmu_link (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  TAPCELL_ASAP7_75t_R tap_0 ();
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf_0 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf_1 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf_2 (.A(n4), .Y(y));
endmodule
