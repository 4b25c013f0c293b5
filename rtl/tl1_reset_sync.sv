module tl1_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic hold,
  output logic reset
);

  logic meta;

  // both edges of rst_n are synchronized, because every register behind
  // this block has a synchronous reset
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    hold <= meta;
    reset <= hold;
  end

endmodule
