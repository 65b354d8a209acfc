`timescale 1ns/1ps
// Host store port driver and monitor
module fmw_tb_host (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         host_valid,
  input  logic         host_ready,
  output logic [47:0]  host_addr,
  output logic [127:0] host_data,
  output logic [15:0]  host_be,
  output logic         host_fence,
  input  logic         host_fence_done,
  input  logic         host_fence_error,
  input  logic [3:0]   host_fence_window
);
  import fmw_tb_pkg::*;

  typedef struct {
    bit fence;
    bit [47:0] address;
    bit [127:0] data;
    bit [15:0] enables;
  } host_op_t;

  host_op_t queue[$];
  int gap_percent;
  longint cycle;
  longint taken_cycle;
  bit fence_blocking;
  int fences_completed;
  bit last_fence_error;
  bit done_seen;
  bit started;
  int edges_since_reset;
  bit reset_before_edge;

  initial begin
    host_valid = 0;
    host_addr = 0;
    host_data = 0;
    host_be = 0;
    host_fence = 0;
    gap_percent = 0;
    cycle = 0;
    taken_cycle = 0;
    fence_blocking = 0;
    fences_completed = 0;
    last_fence_error = 0;
    done_seen = 0;
    started = 0;
    edges_since_reset = 0;
  end

  function void store(bit [47:0] address, bit [127:0] data, bit [15:0] enables);
    host_op_t op;
    op.fence = 0;
    op.address = address;
    op.data = data;
    op.enables = enables;
    queue.push_back(op);
  endfunction

  function void fence(bit [3:0] window);
    host_op_t op;
    op.fence = 1;
    op.address = {random.next64()} & 48'hFFFF_FFFF_FFF0 | 48'(window);
    op.data = {random.next64(), random.next64()};
    op.enables = 16'(random.next());
    queue.push_back(op);
  endfunction

  function int pending();
    return queue.size();
  endfunction

  function bit idle();
    return queue.size() == 0 && !host_valid && !fence_blocking;
  endfunction

  // Offers that a core reset caught are taken again after it, except the one on the port.
  function void flush_queue();
    while (queue.size() > 1)
      void'(queue.pop_back());
    if (!host_valid)
      queue.delete();
  endfunction

  task automatic wait_idle();
    while (!idle())
      @(posedge core_clk);
  endtask

  task automatic wait_queue_below(int count);
    while (queue.size() >= count)
      @(posedge core_clk);
  endtask

  always @(negedge core_clk)
    reset_before_edge = core_rst_n !== 1'b1;

  always @(posedge core_clk) begin
    bit taken;
    cycle++;

    // Ready rules of the reset. The reset level is taken from the falling edge before, so
    // that a reset asserted at this very edge is not judged.
    if (core_rst_n !== 1'b1) begin
      edges_since_reset = 0;
      fence_blocking = 0;
      started = 1;
      if (reset_before_edge && host_ready !== 1'b0)
        scoreboard.fail("host_ready is not 0 during the core reset");
    end else begin
      edges_since_reset++;
      if (edges_since_reset <= 2 && host_ready !== 1'b0)
        scoreboard.fail("host_ready is not 0 in the first cycle after the core reset");
    end

    // fence completion
    if (started && core_rst_n === 1'b1 && edges_since_reset > 2) begin
      if ($isunknown({host_ready, host_fence_done}))
        scoreboard.fail("host_ready or host_fence_done is unknown");
      if (host_fence_done === 1'b1) begin
        if (done_seen)
          scoreboard.fail("host_fence_done is high for more than one cycle");
        if (fence_blocking && host_ready !== 1'b0)
          scoreboard.fail("host_ready is 1 in the cycle of host_fence_done");
        scoreboard.fence_done(host_fence_window, host_fence_error === 1'b1);
        fences_completed++;
        last_fence_error = host_fence_error === 1'b1;
        fence_blocking = 0;
      end else if (fence_blocking && host_ready !== 1'b0) begin
        scoreboard.fail("host_ready is 1 while a fence is pending");
      end
      done_seen = host_fence_done === 1'b1;
    end

    // transfer
    taken = host_valid && host_ready === 1'b1 && core_rst_n === 1'b1;
    if (taken) begin
      host_op_t op;
      op = queue.pop_front();
      taken_cycle = cycle;
      if (op.fence) begin
        scoreboard.take_fence(op.address[3:0]);
        fence_blocking = 1;
      end else begin
        scoreboard.take_store(op.address, op.data, op.enables);
      end
    end

    // next offer; an offer stays until it is taken
    if (taken || !host_valid) begin
      if (queue.size() != 0 && !random.chance(gap_percent)) begin
        host_valid <= 1'b1;
        host_fence <= queue[0].fence;
        host_addr <= queue[0].address;
        host_data <= queue[0].data;
        host_be <= queue[0].enables;
      end else begin
        host_valid <= 1'b0;
        host_fence <= 1'b0;
        host_addr <= {random.next64()};
        host_data <= {random.next64(), random.next64()};
        host_be <= 16'(random.next());
      end
    end
  end

endmodule
