// Clock gate for the equivalence proofs, in place of the kit's ICG
module elara_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's latch holds the enable through the high phase, so with an
  // enable from flops of the same clock this AND loads a register exactly in
  // the cycles where the ICG does. prepare.py turns every register on such an
  // AND into an enabled register on clk.
  assign gated_clk = clk & (enable | test_enable);

endmodule
