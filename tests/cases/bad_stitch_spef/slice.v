module zrb_slice (a, b, c, y, z);
  input a;
  input [1:0] b;
  input c;
  output y;
  output z;
  wire n1, n2;
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  AND2x2_ASAP7_75t_R u2 (.A(n1), .B(b[0]), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(y));
  BUFx2_ASAP7_75t_R u4 (.A(b[1]), .Y(z));
endmodule
