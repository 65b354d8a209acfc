// Reset synchronizer: asserts at once, releases two edges after the input rises
// With ASSERT_AT_EDGE the second stage has no asynchronous clear, so the output also asserts at
// an edge, the first or second after the input falls. Logic that takes the reset of another
// domain as data uses that form, so the level never changes between its own edges.
module fmw_reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stage1 <= 1'b0;
    else
      stage1 <= 1'b1;
  end

  if (ASSERT_AT_EDGE) begin : g_edge
    always_ff @(posedge clk)
      stage2 <= stage1;
  end else begin : g_async
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n)
        stage2 <= 1'b0;
      else
        stage2 <= stage1;
    end
  end

  // Held deasserted in test mode so that scan shift and capture see no reset.
  assign rst_n = stage2 | test_mode;

endmodule
