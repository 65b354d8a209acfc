`timescale 1ns/1ps
// Partition of rail 1 with the top's link sender, counts and core reset, wired as in fmw_top
module ack_port_reset_unit
  import fmw_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              port_clk,
  input  logic                              port_rst_n,
  input  logic                              rail_rx_valid,
  input  logic [255:0]                      rail_rx_flit,
  input  logic                              enter_valid,
  input  logic [WINDOW_BITS-1:0]            enter_window,
  input  logic [1:0]                        enter_rail,
  input  logic [RAILS-1:0]                  leave_valid,
  input  logic [RAILS-1:0][WINDOW_BITS-1:0] leave_window,
  output logic [NUM_WINDOWS-1:0]            sent_empty,
  output logic                              ack_underflow
);

  localparam int RAIL = 1;

  logic rst_n;

  fmw_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  // link of rail 1
  logic                   link_put_valid;
  logic [255:0]           link_put_data;
  logic                   link_put_credit;
  logic                   link_ack_valid;
  logic [WINDOW_BITS-1:0] link_ack_window;
  logic                   link_crc_error;
  logic                   link_port_reset;
  logic                   port_reset;
  logic [1:0]             head_beat;
  logic                   put_done;
  logic                   crc_error;

  fmw_link_tx u_link_tx (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .head_valid      (1'b0),
    .beat_data       ('0),
    .beat            (head_beat),
    .put_done        (put_done),
    .link_put_credit (link_put_credit),
    .link_port_reset (link_port_reset),
    .link_crc_error  (link_crc_error),
    .link_put_valid  (link_put_valid),
    .link_put_data   (link_put_data),
    .port_reset      (port_reset),
    .crc_error       (crc_error)
  );

  // counts, with the other rails idle
  logic [RAILS-1:0]                  ack_valid;
  logic [RAILS-1:0][WINDOW_BITS-1:0] ack_window;
  logic [RAILS-1:0]                  port_resets;
  logic [NUM_WINDOWS-1:0]            pool_empty;
  logic [NUM_WINDOWS-1:0]            puts_lost;
  logic [15:0]                       status_outstanding;

  always_comb begin
    ack_valid = '0;
    ack_window = '0;
    port_resets = '0;
    ack_valid[RAIL] = link_ack_valid;
    ack_window[RAIL] = link_ack_window;
    port_resets[RAIL] = port_reset;
  end

  fmw_put_counts u_counts (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .enter_valid        (enter_valid),
    .enter_window       (enter_window),
    .enter_rail         (enter_rail),
    .leave_valid        (leave_valid),
    .leave_window       (leave_window),
    .ack_valid          (ack_valid),
    .ack_window         (ack_window),
    .port_reset         (port_resets),
    .clear_valid        (1'b0),
    .clear_window       ('0),
    .status_window      ('0),
    .status_outstanding (status_outstanding),
    .pool_empty         (pool_empty),
    .sent_empty         (sent_empty),
    .puts_lost          (puts_lost),
    .ack_underflow      (ack_underflow)
  );

  logic                        rail_tx_valid;
  logic [255:0]                rail_tx_flit;
  logic [PORT_SCAN_CHAINS-1:0] scan_out;

  fmw_port u_port (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk),
    .port_rst_n      (port_rst_n),
    .link_put_valid  (link_put_valid),
    .link_put_data   (link_put_data),
    .link_put_credit (link_put_credit),
    .link_ack_valid  (link_ack_valid),
    .link_ack_window (link_ack_window),
    .link_crc_error  (link_crc_error),
    .link_port_reset (link_port_reset),
    .rail_tx_valid   (rail_tx_valid),
    .rail_tx_flit    (rail_tx_flit),
    .rail_rx_valid   (rail_rx_valid),
    .rail_rx_flit    (rail_rx_flit),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

endmodule

// Unit bench of an acknowledgment meeting a port reset. We count a put of window 2 as sent on
// rail 1 and return its acknowledgment on the rail, in three copies of the blocks. port_rst_n falls
// 1 ps before the core_clk edge that takes the acknowledgment from the partition's link register
// in the early copy and 1 ps after it in the late and mixed copies. Just after the edge, each
// register bit that differs between the early and late copies is set in the mixed copy from one of
// them, and every combination is a new run from reset, checked in the mixed copy.
module ack_port_reset_tb;
  import fmw_pkg::*;
  import fmw_tb_pkg::ack_crc;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime PORT_PERIOD = 1.28;
  localparam realtime EVENT_OFFSET = 0.001;
  localparam int RAIL = 1;
  localparam int WINDOW = 2;
  localparam int READY_TIMEOUT_CYCLES = 3000;
  localparam int ACK_TIMEOUT_CYCLES = 100;
  localparam int SETTLE_CYCLES = 40;
  localparam int MAX_BITS = 8192;
  localparam int MAX_PRINTED = 8;

  logic core_clk = 0;
  logic port_clk = 0;
  logic core_rst_n = 0;
  logic [2:0] port_rst_n = '0;

  logic                              rail_rx_valid = 0;
  logic [255:0]                      rail_rx_flit = '0;
  logic                              enter_valid = 0;
  logic [WINDOW_BITS-1:0]            enter_window = '0;
  logic [1:0]                        enter_rail = '0;
  logic [RAILS-1:0]                  leave_valid = '0;
  logic [RAILS-1:0][WINDOW_BITS-1:0] leave_window = '0;
  logic [NUM_WINDOWS-1:0]            sent_empty [3];
  logic [2:0]                        ack_underflow;

  // Rising core_clk edges come 0.5 ns past each nanosecond and rising port_clk edges 0.13 ns plus a
  // multiple of 40 ps past it, so no port_clk edge comes within 10 ps of a core_clk edge.
  initial begin
    #(0.5);
    forever begin
      core_clk = 1;
      #(CORE_PERIOD / 2);
      core_clk = 0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(0.13);
    forever begin
      port_clk = 1;
      #(PORT_PERIOD / 2);
      port_clk = 0;
      #(PORT_PERIOD / 2);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_copy
    ack_port_reset_unit u_unit (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .port_clk      (port_clk),
      .port_rst_n    (port_rst_n[c]),
      .rail_rx_valid (rail_rx_valid),
      .rail_rx_flit  (rail_rx_flit),
      .enter_valid   (enter_valid),
      .enter_window  (enter_window),
      .enter_rail    (enter_rail),
      .leave_valid   (leave_valid),
      .leave_window  (leave_window),
      .sent_empty    (sent_empty[c]),
      .ack_underflow (ack_underflow[c])
    );
  end

  `include "register_split.svh"

`define FIFO_ENTRY(fifo, entry) \
    `REGISTER(u_port.fifo.g_entry[entry].word) \
    `REGISTER(u_port.fifo.g_entry[entry].u_gate.enable_latch)

  task automatic visit_registers();
    // core reset of the top
    `REGISTER(u_core_reset.stage1)
    `REGISTER(u_core_reset.stage2)

    // partition reset sequencing
    `REGISTER(u_port.u_reset.u_core_link_sync.stage1)
    `REGISTER(u_port.u_reset.u_core_link_sync.stage2)
    `REGISTER(u_port.u_reset.u_port_link_sync.stage1)
    `REGISTER(u_port.u_reset.u_port_link_sync.stage2)
    `REGISTER(u_port.u_reset.u_link_sync.stage1)
    `REGISTER(u_port.u_reset.u_link_sync.stage2)
    `REGISTER(u_port.u_reset.quiet_count)
    `REGISTER(u_port.u_reset.port_ready)
    `REGISTER(u_port.u_reset.u_ready_sync.stage1)
    `REGISTER(u_port.u_reset.u_ready_sync.q)
    `REGISTER(u_port.u_reset.link_port_reset)

    // link receiver
    `REGISTER(u_port.u_link_rx.beat_write)
    `REGISTER(u_port.u_link_rx.beat_data)
    `REGISTER(u_port.u_link_rx.returned_pointer)
    `REGISTER(u_port.u_link_rx.credit)

    // put FIFO, core_clk side
    `REGISTER(u_port.u_put_fifo.write_pointer)
    `REGISTER(u_port.u_put_fifo.write_gray)
    `REGISTER(u_port.u_put_fifo.u_read_gray_sync.stage1)
    `REGISTER(u_port.u_put_fifo.u_read_gray_sync.q)
    `FIFO_ENTRY(u_put_fifo, 0)
    `FIFO_ENTRY(u_put_fifo, 1)
    `FIFO_ENTRY(u_put_fifo, 2)
    `FIFO_ENTRY(u_put_fifo, 3)
    `FIFO_ENTRY(u_put_fifo, 4)
    `FIFO_ENTRY(u_put_fifo, 5)
    `FIFO_ENTRY(u_put_fifo, 6)
    `FIFO_ENTRY(u_put_fifo, 7)
    `FIFO_ENTRY(u_put_fifo, 8)
    `FIFO_ENTRY(u_put_fifo, 9)
    `FIFO_ENTRY(u_put_fifo, 10)
    `FIFO_ENTRY(u_put_fifo, 11)
    `FIFO_ENTRY(u_put_fifo, 12)
    `FIFO_ENTRY(u_put_fifo, 13)
    `FIFO_ENTRY(u_put_fifo, 14)
    `FIFO_ENTRY(u_put_fifo, 15)

    // put FIFO, port_clk side
    `REGISTER(u_port.u_put_fifo.read_pointer)
    `REGISTER(u_port.u_put_fifo.read_gray)
    `REGISTER(u_port.u_put_fifo.u_write_gray_sync.stage1)
    `REGISTER(u_port.u_put_fifo.u_write_gray_sync.q)

    // framer
    `REGISTER(u_port.u_framer.read_index)
    `REGISTER(u_port.u_framer.beat_valid)
    `REGISTER(u_port.u_framer.beat_index)
    `REGISTER(u_port.u_framer.beat)
    `REGISTER(u_port.u_framer.crc_state)
    `REGISTER(u_port.u_framer.tx_valid)
    `REGISTER(u_port.u_framer.rail_tx_flit)

    // acknowledgment parser
    `REGISTER(u_port.u_ack_parser.rx_valid)
    `REGISTER(u_port.u_ack_parser.rx_flit)

    // acknowledgment FIFO, port_clk side
    `REGISTER(u_port.u_ack_fifo.write_pointer)
    `REGISTER(u_port.u_ack_fifo.write_gray)
    `REGISTER(u_port.u_ack_fifo.u_read_gray_sync.stage1)
    `REGISTER(u_port.u_ack_fifo.u_read_gray_sync.q)
    `FIFO_ENTRY(u_ack_fifo, 0)
    `FIFO_ENTRY(u_ack_fifo, 1)
    `FIFO_ENTRY(u_ack_fifo, 2)
    `FIFO_ENTRY(u_ack_fifo, 3)
    `FIFO_ENTRY(u_ack_fifo, 4)
    `FIFO_ENTRY(u_ack_fifo, 5)
    `FIFO_ENTRY(u_ack_fifo, 6)
    `FIFO_ENTRY(u_ack_fifo, 7)

    // acknowledgment FIFO, core_clk side
    `REGISTER(u_port.u_ack_fifo.read_pointer)
    `REGISTER(u_port.u_ack_fifo.read_gray)
    `REGISTER(u_port.u_ack_fifo.u_write_gray_sync.stage1)
    `REGISTER(u_port.u_ack_fifo.u_write_gray_sync.q)

    // link registers of the partition
    `REGISTER(u_port.u_link_ack.link_ack_valid)
    `REGISTER(u_port.u_link_ack.link_crc_error)
    `REGISTER(u_port.u_link_ack.link_ack_window)

    // link sender of the top
    `REGISTER(u_link_tx.credit_returned)
    `REGISTER(u_link_tx.port_reset_arrived)
    `REGISTER(u_link_tx.port_reset)
    `REGISTER(u_link_tx.crc_error)
    `REGISTER(u_link_tx.credits)
    `REGISTER(u_link_tx.beat)
    `REGISTER(u_link_tx.beat_valid)
    `REGISTER(u_link_tx.link_put_valid)
    `REGISTER(u_link_tx.link_put_data)

    // counts
    `REGISTER(u_counts.ack_arrived)
    `REGISTER(u_counts.ack_arrived_window)
    `REGISTER(u_counts.ack_seen)
    `REGISTER(u_counts.ack_seen_window)
    `REGISTER(u_counts.pool_count)
    `REGISTER(u_counts.sent_count)
    `REGISTER(u_counts.status_select)
    `REGISTER(u_counts.status_outstanding)
  endtask

  // A good acknowledgment of the window, its CRC stored inverted as the framer does
  function automatic logic [255:0] ack_flit(int window);
    logic [255:0] flit;
    for (int i = 0; i < 7; i++)
      flit[32 * i +: 32] = 32'hA5C3_0F10 + 32'(i);
    flit[3:0] = 4'(window);
    flit[255:224] = ack_crc(flit);
    return flit;
  endfunction

  // The edge at which the top's registers take the acknowledgment from the partition's link
  // register. port_rst_n stays low until the run ends.
  task automatic place_event(input int run, output bit placed, output string problem);
    placed = 0;
    problem = "";
    for (int cycle = 0; cycle < ACK_TIMEOUT_CYCLES && !placed; cycle++) begin
      @(negedge core_clk);
      placed = g_copy[LATE].u_unit.link_ack_valid === 1'b1;
    end
    if (!placed)
      return;

    #(CORE_PERIOD / 2 - 2 * EVENT_OFFSET);
    check_in_step(problem);
    #(EVENT_OFFSET);
    port_rst_n[EARLY] = 0;
    #(2 * EVENT_OFFSET);
    port_rst_n[LATE] = 0;
    port_rst_n[MIXED] = 0;
    #(EVENT_OFFSET);
    if (problem == "")
      split_copies(run, problem);
  endtask

  task automatic run_case(input int run, output string failure);
    bit placed;
    bit ready;
    bit underflow;
    string problem;

    failure = "";

    // reset, and one state in all copies
    core_rst_n = 0;
    port_rst_n = '0;
    rail_rx_valid = 0;
    enter_valid = 0;
    leave_valid = '0;
    repeat (40) @(posedge core_clk);
    #(0.25);
    align_copies();
    core_rst_n = 1;
    port_rst_n = '1;

    // until the partition takes acknowledgments and the top sends puts
    ready = 0;
    for (int cycle = 0; cycle < READY_TIMEOUT_CYCLES && !ready; cycle++) begin
      @(negedge core_clk);
      ready = g_copy[LATE].u_unit.u_port.port_quiet === 1'b0 && g_copy[LATE].u_unit.port_reset === 1'b0;
    end
    if (!ready) begin
      failure = "the partition never left its quiet period";
      return;
    end
    repeat (4) @(negedge core_clk);

    // one put of the window leaves on the rail
    enter_valid = 1;
    enter_window = WINDOW_BITS'(WINDOW);
    enter_rail = 2'(RAIL);
    @(negedge core_clk);
    enter_valid = 0;
    repeat (2) @(negedge core_clk);
    leave_valid[RAIL] = 1;
    leave_window[RAIL] = WINDOW_BITS'(WINDOW);
    @(negedge core_clk);
    leave_valid = '0;
    @(negedge core_clk);
    if (sent_empty[LATE][WINDOW] !== 1'b0) begin
      failure = "the put was not counted as sent";
      return;
    end

    // its acknowledgment, with the port reset at the edge that takes it into the top
    underflow = 0;
    fork
      place_event(run, placed, problem);
      begin
        @(negedge port_clk);
        rail_rx_valid = 1;
        rail_rx_flit = ack_flit(WINDOW);
        @(negedge port_clk);
        rail_rx_valid = 0;
      end
    join
    if (!placed) begin
      failure = "the acknowledgment never reached the partition's link register";
      return;
    end
    if (problem != "") begin
      failure = problem;
      return;
    end

    for (int cycle = 0; cycle < SETTLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (ack_underflow[MIXED] !== 1'b0)
        underflow = 1;
    end
    if (underflow)
      failure = "ack_underflow pulsed, though the acknowledgment matched a put of its window";
    else if (sent_empty[MIXED][WINDOW] !== 1'b1)
      failure = "the window's sent count on rail 1 was neither decremented nor cleared";
  endtask

  initial begin
    string failure;
    int failed;

    failed = 0;
    combinations = 1;
    for (int run = 0; run < combinations; run++) begin
      run_case(run, failure);
      if (failure != "") begin
        failed++;
        if (failed <= MAX_PRINTED)
          $display("FAIL ack_at_port_reset combination %0d (early copy: %s; late copy: %s): %s", run,
                   bit_list(1), bit_list(0), failure);
        if (split_bits.size() == 0 || split_bits != first_split)
          break;
      end
    end
    $display("CASE ack_at_port_reset: %0d of %0d register bits differ at the edge (%s), %0d combinations run, %0d failed",
             first_split.size(), cursor, split_list(first_split), combinations, failed);

    if (failed == 0)
      $display("UNIT PASS ack_port_reset");
    else
      $display("UNIT FAIL ack_port_reset (%0d failed combinations)", failed);
    $finish;
  end

endmodule
