module tl1_top (clk);
  input clk;
endmodule
