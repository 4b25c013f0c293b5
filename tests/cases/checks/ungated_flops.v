module ungated_flops(clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  ICGx1_ASAP7_75t_R u_gate (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \held[0]$_DFF_P_  (
    .CLK(gated_clk),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_R \free[0]$_DFF_P_  (
    .CLK(clk),
    .D(d[1]),
    .QN(q[1])
  );
endmodule
