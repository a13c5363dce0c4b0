module vt_share_unknown (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_XL u2 (.A(n1), .Y(y));
endmodule
