// Fence completion. After the walk of a window is done, we wait until that window has no put in the
// pool and none unacknowledged on any rail. While only acknowledgments are missing, a timer runs and
// on reaching the programmed timeout clears the window's sent counts and ends the fence with an
// error. A fence that names no window ends at once with an error.
module fmw_fence_ctrl
  import fmw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   walk_done,
  input  logic [WINDOW_BITS-1:0] walk_window,
  input  logic [NUM_WINDOWS-1:0] pool_empty,
  input  logic [NUM_WINDOWS-1:0] sent_empty,
  input  logic [31:0]            timeout_cycles,

  output logic                   fence_done,
  output logic                   fence_error,
  output logic [WINDOW_BITS-1:0] fence_window,
  output logic                   timed_out
);

  logic        waiting;
  logic [31:0] timer;
  logic        window_pool_empty;
  logic        window_sent_empty;
  logic        timeout_reached;

  always_comb begin
    window_pool_empty = 1'b0;
    window_sent_empty = 1'b0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (fence_window == WINDOW_BITS'(w)) begin
        window_pool_empty = pool_empty[w];
        window_sent_empty = sent_empty[w];
      end
    end
  end

  // The timer only runs while the pool holds nothing of the window, and a put can only leave from
  // the pool, so every put that leaves has restarted it.
  assign timeout_reached = window_pool_empty && timeout_cycles != '0 && timer >= timeout_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      timer <= '0;
      fence_done <= 1'b0;
      fence_error <= 1'b0;
      fence_window <= '0;
      timed_out <= 1'b0;
    end else begin
      fence_done <= 1'b0;
      timed_out <= 1'b0;

      if (walk_done) begin
        fence_window <= walk_window;
        timer <= '0;
        if (32'(walk_window) >= NUM_WINDOWS) begin
          fence_done <= 1'b1;
          fence_error <= 1'b1;
        end else begin
          waiting <= 1'b1;
        end
      end else if (waiting) begin
        if (window_pool_empty && window_sent_empty) begin
          waiting <= 1'b0;
          fence_done <= 1'b1;
          fence_error <= 1'b0;
        end else if (timeout_reached) begin
          waiting <= 1'b0;
          fence_done <= 1'b1;
          fence_error <= 1'b1;
          timed_out <= 1'b1;
        end else if (window_pool_empty) begin
          timer <= timer + 32'd1;
        end else begin
          timer <= '0;
        end
      end
    end
  end

endmodule
