// Probe of the tag stage's reservation, simulated as a second top beside the
// testbench (make probe-reserve). It reads the counter of the assertion
// reserve_progress and prints the longest run of cycles in which the
// reserved line stayed unresolved although a way of its set was held only
// until grants (by no miss table entry, no slot that was not eligible and no
// enter register with a wait) while a slot and, where needed, a miss table
// entry were free, and the longest time that one port held the reservation. It is not part of sign-off's bench, which may
// not reach inside the design.
module tl1_reserve_probe;
  int unsigned longest_wait = 0;
  int unsigned longest_hold = 0;
  int unsigned hold = 0;
  int unsigned reservations = 0;

  always @(posedge tl1_tb.dut.clk) begin
    if (tl1_tb.dut.u_tag_stage.reserve_wait > longest_wait)
      longest_wait = tl1_tb.dut.u_tag_stage.reserve_wait;
    if (tl1_tb.dut.u_tag_stage.reserve_valid === 1'b1) begin
      if (hold == 0)
        reservations++;
      hold++;
      if (hold > longest_hold)
        longest_hold = hold;
    end else begin
      hold = 0;
    end
  end

  final
    $display("PROBE reservations %0d, longest held %0d cycles, longest wait with a way held only until grants %0d cycles",
             reservations, longest_hold, longest_wait);
endmodule
