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

endmodule
