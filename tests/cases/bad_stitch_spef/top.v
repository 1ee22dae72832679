module zrb_top (in, in2, out, out2);
  input in;
  input in2;
  output out;
  output out2;
  wire w, w2, w3, w4, w5, w6;
  BUFx2_ASAP7_75t_R ub (.A(in), .Y(w));
  BUFx2_ASAP7_75t_R ub2 (.A(in2), .Y(w3));
  zrb_slice u_slice0 (.a(w), .b({w3, w}), .c(w3), .y(w2), .z(w4));
  zrb_slice u_slice1 (.a(w2), .b({w4, w3}), .c(w3), .y(w5), .z(w6));
  BUFx2_ASAP7_75t_R uo (.A(w5), .Y(out));
  AND2x2_ASAP7_75t_R uo2 (.A(w6), .B(w4), .Y(out2));
endmodule
