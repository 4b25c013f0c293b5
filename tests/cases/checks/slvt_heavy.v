module slvt_heavy(a, b, y);
  input a;
  input b;
  output [2:0] y;
  INVx1_ASAP7_75t_SL u_fast0 (
    .A(a),
    .Y(y[0])
  );
  NAND2xp5_ASAP7_75t_SL u_fast1 (
    .A(a),
    .B(b),
    .Y(y[1])
  );
  INVx1_ASAP7_75t_R u_regular (
    .A(b),
    .Y(y[2])
  );
endmodule
