module tl1_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic hold,
  output logic reset
);

  logic meta_n;
  logic hold_n;
  logic reset_n;

  // both edges of rst_n are synchronized, because every register behind
  // this block has a synchronous reset
  // The stages hold the active-low level, so registers that start at zero
  // start in reset.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    hold_n <= meta_n;
    reset_n <= hold_n;
  end

  assign hold = ~hold_n;
  assign reset = ~reset_n;

endmodule
