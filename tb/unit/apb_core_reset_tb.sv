`timescale 1ns/1ps
// APB slave, register file and the core reset synchronizers, wired as in fmw_top
module apb_core_reset_unit
  import fmw_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // resets
  logic rst_n;
  logic apb_rst_n;
  logic core_up_apb;

  fmw_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  fmw_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  fmw_reset_sync #(.ASSERT_AT_EDGE(1'b1)) u_core_reset_apb (
    .clk       (pclk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_up_apb)
  );

  // APB and registers
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        rail_access;
  logic        irq_core;
  logic        apb_irq;

  logic [NUM_WINDOWS-1:0]       win_enable;
  logic [NUM_WINDOWS-1:0][41:0] win_base;
  logic [NUM_WINDOWS-1:0][41:0] win_limit;
  logic [NUM_WINDOWS-1:0][31:0] win_seed;
  logic [NUM_WINDOWS-1:0][15:0] win_node_base;
  logic [NUM_WINDOWS-1:0][15:0] win_node_count;
  logic [RAILS-1:0]             rail_enable;
  logic [31:0]                  fence_timeout;
  logic [WINDOW_BITS-1:0]       status_window;

  fmw_apb_slave u_apb (
    .pclk         (pclk),
    .pclk_rst_n   (apb_rst_n),
    .core_up_pclk (core_up_apb),
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .reg_access   (reg_access),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .rail_access  (rail_access),
    .rail_enable  (rail_enable),
    .irq_core     (irq_core)
  );

  fmw_regs u_regs (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .rail_access        (rail_access),
    .win_enable         (win_enable),
    .win_base           (win_base),
    .win_limit          (win_limit),
    .win_seed           (win_seed),
    .win_node_base      (win_node_base),
    .win_node_count     (win_node_count),
    .rail_enable        (rail_enable),
    .fence_timeout      (fence_timeout),
    .status_window      (status_window),
    .status_outstanding (16'd0),
    .no_window          (1'b0),
    .fence_timed_out    (1'b0),
    .ack_underflow      (1'b0),
    .puts_lost          ('0),
    .crc_error          ('0),
    .irq                (irq_core)
  );

endmodule

// Unit bench of the APB side's view of a core reset. We run three copies of the blocks from one
// stimulus, with core_rst_n falling 1 ps before a chosen pclk edge in the early copy and 1 ps after
// it in the late and mixed copies. Just after the edge, each register bit that differs between the
// early and late copies is set in the mixed copy from one of them, as flops that resolve apart
// would leave them. Every combination is a new run from reset, and the mixed copy is checked.
module apb_core_reset_tb;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime EVENT_OFFSET = 0.001;
  localparam realtime CORE_RESET_LOW = 45.0;
  localparam int TIMEOUT_CYCLES = 1000;
  localparam int MAX_BITS = 1024;
  localparam int MAX_PRINTED = 8;
  localparam bit [31:0] ID_VALUE = 32'h00100C04;  // 16 credits, 12 pool entries, 4 windows

  // cases
  localparam int WRITE_FIRST_SAMPLE = 0;
  localparam int READ_ANSWER = 1;
  localparam int CASES = 2;

  // slave states
  localparam int IDLE_STATE = 0;
  localparam int REQUEST_STATE = 1;

  logic pclk = 0;
  logic core_clk = 0;
  logic presetn = 0;
  logic [2:0] core_rst_n = '0;

  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata [3];
  logic [2:0]  apb_pready;
  logic [2:0]  apb_pslverr;

  // Every core_clk edge lies 250 ps from a pclk edge, so only pclk flops can see the event.
  initial forever #(PCLK_PERIOD / 2) pclk = ~pclk;

  initial begin
    #(0.75);
    forever begin
      core_clk = 1;
      #(CORE_PERIOD / 2);
      core_clk = 0;
      #(CORE_PERIOD / 2);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_copy
    apb_core_reset_unit u_unit (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n[c]),
      .pclk        (pclk),
      .presetn     (presetn),
      .apb_psel    (apb_psel),
      .apb_penable (apb_penable),
      .apb_pwrite  (apb_pwrite),
      .apb_paddr   (apb_paddr),
      .apb_pwdata  (apb_pwdata),
      .apb_prdata  (apb_prdata[c]),
      .apb_pready  (apb_pready[c]),
      .apb_pslverr (apb_pslverr[c])
    );
  end

  `include "register_split.svh"

  task automatic visit_registers();
    // reset synchronizers
    `REGISTER(u_core_reset.stage1)
    `REGISTER(u_core_reset.stage2)
    `REGISTER(u_apb_reset.stage1)
    `REGISTER(u_apb_reset.stage2)
    `REGISTER(u_core_reset_apb.stage1)
    `REGISTER(u_core_reset_apb.stage2)

    // APB slave, pclk side
    `ENUM_REGISTER(u_apb.state)
    `REGISTER(u_apb.request)
    `REGISTER(u_apb.pready_q)
    `REGISTER(u_apb.pslverr_q)
    `REGISTER(u_apb.prdata_q)
    `REGISTER(u_apb.reg_write)
    `REGISTER(u_apb.reg_addr)
    `REGISTER(u_apb.reg_wdata)
    `REGISTER(u_apb.u_ack_sync.stage1)
    `REGISTER(u_apb.u_ack_sync.q)
    `REGISTER(u_apb.u_irq_sync.stage1)
    `REGISTER(u_apb.u_irq_sync.q)

    // APB slave, core side
    `REGISTER(u_apb.u_request_sync.stage1)
    `REGISTER(u_apb.u_request_sync.q)
    `REGISTER(u_apb.request_seen)
    `REGISTER(u_apb.ack)
    `REGISTER(u_apb.answer_data)
    `REGISTER(u_apb.answer_error)

    // register file
    `REGISTER(u_regs.access_addr)
    `REGISTER(u_regs.win_enable)
    `REGISTER(u_regs.win_base)
    `REGISTER(u_regs.win_limit)
    `REGISTER(u_regs.win_seed)
    `REGISTER(u_regs.win_node_base)
    `REGISTER(u_regs.win_node_count)
    `REGISTER(u_regs.window_lost)
    `REGISTER(u_regs.fence_timeout)
    `REGISTER(u_regs.irq_status)
    `REGISTER(u_regs.irq_enable)
    `REGISTER(u_regs.irq)
    `REGISTER(u_regs.rail_enable)
    `REGISTER(u_regs.crc_seen)
    `REGISTER(u_regs.crc_count)
  endtask

  // APB requester on the shared bus, judged by the mixed copy's answer
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit done,
                            output bit error, output bit [31:0] read_data);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1;

    done = 0;
    error = 0;
    read_data = '0;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !done; cycle++) begin
      @(posedge pclk);
      if (apb_pready[MIXED] === 1'b1) begin
        done = 1;
        error = apb_pslverr[MIXED];
        read_data = apb_prdata[MIXED];
      end
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // The edge of the case: the slave in IDLE first samples the access phase, or in REQUEST first
  // samples the acknowledge. core_rst_n is released halfway between pclk edges in all copies at
  // once, so the release is no second crossing.
  task automatic place_event(input int test_case, input int run, output bit placed, output string problem);
    placed = 0;
    problem = "";
    for (int cycle = 0; cycle < 20 && !placed; cycle++) begin
      @(negedge pclk);
      if (test_case == WRITE_FIRST_SAMPLE)
        placed = g_copy[LATE].u_unit.u_apb.state == IDLE_STATE && apb_psel && apb_penable;
      else
        placed = g_copy[LATE].u_unit.u_apb.state == REQUEST_STATE && g_copy[LATE].u_unit.u_apb.ack_pclk;
    end
    if (!placed)
      return;

    #(PCLK_PERIOD / 2 - 2 * EVENT_OFFSET);
    check_in_step(problem);
    #(EVENT_OFFSET);
    core_rst_n[EARLY] = 0;
    #(2 * EVENT_OFFSET);
    core_rst_n[LATE] = 0;
    core_rst_n[MIXED] = 0;
    #(EVENT_OFFSET);
    if (problem == "")
      split_copies(run, problem);

    #(CORE_RESET_LOW - 2 * EVENT_OFFSET);
    core_rst_n = '1;
  endtask

  function automatic string case_name(int test_case);
    return test_case == WRITE_FIRST_SAMPLE ? "write_first_sample" : "read_answer";
  endfunction

  task automatic run_case(input int test_case, input int run, output string failure);
    bit placed;
    string problem;
    bit done;
    bit error;
    bit [31:0] read_data;

    failure = "";

    // reset, and one state in all copies
    presetn = 0;
    core_rst_n = '0;
    repeat (4) @(posedge pclk);
    #2;
    align_copies();
    presetn = 1;
    core_rst_n = '1;
    repeat (10) @(posedge pclk);

    // the access with the core reset at its edge
    fork
      place_event(test_case, run, placed, problem);
      if (test_case == WRITE_FIRST_SAMPLE)
        apb_access(1, 12'h020, 32'hBBBB0002, done, error, read_data);
      else
        apb_access(0, 12'h400, '0, done, error, read_data);
    join

    if (!placed)
      failure = "the edge of the case was never reached";
    else if (problem != "")
      failure = problem;
    else if (!done)
      failure = $sformatf("%s got no apb_pready within 1,000 pclk cycles",
                          test_case == WRITE_FIRST_SAMPLE ? "write of 0x020" : "read of 0x400");
    else if (test_case == READ_ANSWER && error && read_data != 0)
      failure = $sformatf("read of 0x400 ended with apb_pslverr and data 0x%08h, expected 0", read_data);
    else if (test_case == READ_ANSWER && !error && read_data != ID_VALUE)
      failure = $sformatf("read of 0x400 ended without apb_pslverr and with data 0x%08h, expected 0x%08h",
                          read_data, ID_VALUE);
    if (failure != "")
      return;

    // The next access must complete. 0x020 reads its reset value, because the write was refused
    // or made before the core reset.
    repeat (10) @(posedge pclk);
    if (test_case == WRITE_FIRST_SAMPLE) begin
      apb_access(0, 12'h020, '0, done, error, read_data);
      if (!done)
        failure = "read of 0x020 after the core reset got no apb_pready within 1,000 pclk cycles";
      else if (error)
        failure = "read of 0x020 after the core reset ended with apb_pslverr";
      else if (read_data != 0)
        failure = $sformatf("read of 0x020 after the core reset returned 0x%08h, so the refused write was made",
                            read_data);
    end else begin
      apb_access(0, 12'h400, '0, done, error, read_data);
      if (!done)
        failure = "read of 0x400 after the core reset got no apb_pready within 1,000 pclk cycles";
      else if (error || read_data != ID_VALUE)
        failure = $sformatf("read of 0x400 after the core reset ended with apb_pslverr %0d and data 0x%08h",
                            error, read_data);
    end
  endtask

  initial begin
    string failure;
    int failed;
    int total_failed;

    total_failed = 0;
    for (int test_case = 0; test_case < CASES; test_case++) begin
      failed = 0;
      combinations = 1;
      for (int run = 0; run < combinations; run++) begin
        run_case(test_case, run, failure);
        if (failure != "") begin
          failed++;
          if (failed <= MAX_PRINTED)
            $display("FAIL %s combination %0d (early copy: %s; late copy: %s): %s", case_name(test_case), run,
                     bit_list(1), bit_list(0), failure);
          if (split_bits.size() == 0 || split_bits != first_split)
            break;
        end
      end
      $display("CASE %s: %0d of %0d register bits differ at the edge (%s), %0d combinations run, %0d failed",
               case_name(test_case), first_split.size(), cursor, split_list(first_split), combinations, failed);
      total_failed += failed;
    end

    if (total_failed == 0)
      $display("UNIT PASS apb_core_reset");
    else
      $display("UNIT FAIL apb_core_reset (%0d failed combinations)", total_failed);
    $finish;
  end

endmodule
