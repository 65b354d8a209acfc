// Fence walk: once the stores ahead of a fence have left, one operation per set and way into I2
module fmw_fence_walk
  import fmw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // fence in I0
  input  logic                   fence_taken,
  input  logic [WINDOW_BITS-1:0] fence_id,

  // pipeline state
  input  logic                   pipe_busy,
  input  logic                   pool_room,
  input  logic                   i5_last,

  // walk operation into I2
  output logic                   walk_valid,
  output logic [5:0]             walk_set,
  output logic [1:0]             walk_way,
  output logic [WINDOW_BITS-1:0] walk_window,
  output logic                   walk_last,

  // to the back end
  output logic                   fence_walk_done,
  output logic [WINDOW_BITS-1:0] fence_walk_window
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WALK
  } state_t;

  state_t     state;
  logic [7:0] walk_index;

  // Every set gets four operations, ways 0 to 3, so a set with several lines of the window
  // gives one victim per operation and the walk keeps its order.
  assign walk_valid = state == WALK && pool_room;
  assign walk_set = walk_index[7:2];
  assign walk_way = walk_index[1:0];
  assign walk_last = walk_index == 8'hFF;
  assign walk_window = fence_walk_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      walk_index <= '0;
      fence_walk_window <= '0;
      fence_walk_done <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (fence_taken) begin
            fence_walk_window <= fence_id;
            if (fence_id < WINDOW_BITS'(NUM_WINDOWS))
              state <= DRAIN;
          end
        DRAIN:
          if (!pipe_busy) begin
            walk_index <= '0;
            state <= WALK;
          end
        default:
          if (walk_valid) begin
            walk_index <= walk_index + 1'b1;
            if (walk_last)
              state <= IDLE;
          end
      endcase

      // The walk is done when its last operation reaches I6, together with any victim it carries.
      fence_walk_done <= i5_last || (fence_taken && fence_id >= WINDOW_BITS'(NUM_WINDOWS));
    end
  end

endmodule
