// Latch-based clock gate; synthesis puts the library's gate cell in its place
module fmw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch
    if (!clk)
      enable_latch = enable | test_enable;

  assign gated_clk = clk & enable_latch;

  // Each gated edge is an edge of clk whose enable was high before it: both are sampled before the
  // edge's time step, as the latch holds them, so an enable that flops change at the edge counts
  // from the next edge. Unknown values, as before reset in four-state runs, pass.
  assert property (@(posedge gated_clk) clk !== 1'b1 && (enable | test_enable) !== 1'b0);

  // A gated pulse ends with clk, judged once the time step has settled, so a gate that cuts a
  // pulse short fails as well.
  always @(negedge gated_clk)
    assert final (clk !== 1'b1);

endmodule
