module cls_top (a, y);
  input a;
  output y;
  wire n0;

  BUFx2_ASAP7_75t_L u0 (.A(a), .Y(n0));
  cls_slice u_slice_nw (.a(n0), .y(y));
endmodule
