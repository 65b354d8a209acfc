// Harness of the clock gate's glitch assertion, run by tests/test_clock_gate_glitch.py with the RTL's
// gate and with a copy that has no latch. Seven gates share one clock, each with its own way of moving
// its enable, at random over many cycles. The real gate passes every edge whose enable was high before
// it and the assertion stays quiet. The copy without a latch passes a glitch or an enable changed at the
// edge in u_edge_flop, u_edge_step, u_after_rise, u_test and u_anywhere, where the assertion must fire,
// and behaves like the real gate in u_low and u_fall, where it must not.
`timescale 1ns/1ps
module clock_gate_glitch_tb;

  localparam realtime PERIOD = 1.0;
  localparam realtime HIGH = 0.5;
  localparam int CYCLES = 4000;

  logic clk = 0;
  int unsigned cycles = 0;

  // a random time in whole picoseconds, from first to last
  function automatic realtime ps(int unsigned first, int unsigned last);
    return $urandom_range(last, first) * 0.001;
  endfunction

  initial begin
    #0.3;
    forever begin
      clk = 1;
      #(HIGH);
      clk = 0;
      #(PERIOD - HIGH);
    end
  end

  always @(posedge clk)
    cycles <= cycles + 1;

  // flop on the rising edge: the enable changes in the edge's own time step
  logic edge_flop_enable = 0;
  always @(posedge clk)
    edge_flop_enable <= 1'($urandom_range(1));

  // a process woken by the rising edge writes the enable at once, in the same time step
  logic edge_step_enable = 0;
  initial forever begin
    @(posedge clk);
    edge_step_enable = 1'($urandom_range(1));
  end

  // 1 ps after the rising edge, or later in the high phase, sometimes twice
  logic after_rise_enable = 0;
  initial forever begin
    @(posedge clk);
    #($urandom_range(1) == 1 ? 0.001 : ps(1, 499));
    after_rise_enable = 1'($urandom_range(1));
    if ($urandom_range(3) == 0) begin
      #(ps(1, 200));
      after_rise_enable = !after_rise_enable;
    end
  end

  // only in the low phase, one to three times, and at times 1 ps before the rising edge
  logic low_enable = 0;
  initial begin : b_low
    realtime elapsed, step;
    forever begin
      @(negedge clk);
      elapsed = 0;
      repeat ($urandom_range(3, 1)) begin
        step = ps(1, 160);
        #(step);
        elapsed += step;
        low_enable = 1'($urandom_range(1));
      end
      if ($urandom_range(1) == 1) begin
        #(PERIOD - HIGH - 0.001 - elapsed);
        low_enable = 1'($urandom_range(1));
      end
    end
  end

  // flop on the falling edge
  logic fall_enable = 0;
  always @(negedge clk)
    fall_enable <= 1'($urandom_range(1));

  // test_enable moved right after the rising edge or in the high phase, beside a flop's enable
  logic test_flop_enable = 0;
  logic test_enable = 0;
  always @(posedge clk)
    test_flop_enable <= $urandom_range(3) == 0;
  initial forever begin
    @(posedge clk);
    #($urandom_range(1) == 1 ? 0.001 : ps(1, 499));
    test_enable = 1'($urandom_range(1));
  end

  // enable and test_enable at any picosecond of the cycle but the rising edge's
  logic any_enable = 0;
  logic any_test_enable = 0;
  initial forever begin
    @(posedge clk);
    fork
      begin
        #(ps(1, 999));
        any_enable = 1'($urandom_range(1));
      end
      begin
        #(ps(1, 999));
        any_test_enable = $urandom_range(4) == 0;
      end
    join
  end

  logic [6:0] gated;

  fmw_clock_gate u_edge_flop (.clk(clk), .enable(edge_flop_enable), .test_enable(1'b0), .gated_clk(gated[0]));
  fmw_clock_gate u_edge_step (.clk(clk), .enable(edge_step_enable), .test_enable(1'b0), .gated_clk(gated[1]));
  fmw_clock_gate u_after_rise (.clk(clk), .enable(after_rise_enable), .test_enable(1'b0), .gated_clk(gated[2]));
  fmw_clock_gate u_low (.clk(clk), .enable(low_enable), .test_enable(1'b0), .gated_clk(gated[3]));
  fmw_clock_gate u_fall (.clk(clk), .enable(fall_enable), .test_enable(1'b0), .gated_clk(gated[4]));
  fmw_clock_gate u_test (.clk(clk), .enable(test_flop_enable), .test_enable(test_enable), .gated_clk(gated[5]));
  fmw_clock_gate u_anywhere (.clk(clk), .enable(any_enable), .test_enable(any_test_enable), .gated_clk(gated[6]));

  int unsigned edges [7];
  for (genvar g = 0; g < 7; g++) begin : g_count
    always @(posedge gated[g])
      edges[g]++;
  end

  initial begin
    wait (cycles == CYCLES);
    #(HIGH / 2);
    $display("HARNESS edges u_edge_flop %0d u_edge_step %0d u_after_rise %0d u_low %0d u_fall %0d u_test %0d u_anywhere %0d of %0d",
             edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], cycles);
    $display("HARNESS DONE");
    $finish;
  end

endmodule
