module cls_top (a, y);
  input a;
  output y;
  wire n0;
  wire n1;

  BUFx2_ASAP7_75t_SL u0 (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_L u1 (.A(n0), .Y(n1));
  cls_slice u_slice_nw (.a(n1), .y(y));
endmodule
