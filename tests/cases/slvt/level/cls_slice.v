module cls_slice (a, y);
  input a;
  output y;
  wire n0;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_L u0 (.A(a), .Y(n0));
  INVx1_ASAP7_75t_L u1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(y));
endmodule
