`timescale 1ns/1ps
// Self-checking testbench of fmw_top
module fmw_tb;
  import fmw_tb_pkg::*;

  localparam realtime PORT_PERIOD = 1.28;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime PORT_RESET_NS = 20.0;
  localparam realtime APB_RESET_NS = 40.0;
  localparam realtime QUIET_NS = ACK_QUIET_CYCLES * PORT_PERIOD + 30.0;
  localparam int SCAN_CHAINS = 31;

  // clocks and resets
  logic core_clk = 0;
  logic [3:0] port_clk = 0;
  logic pclk = 0;
  logic core_rst_n = 1;
  logic [3:0] port_rst_n = 4'hF;
  logic presetn = 1;
  realtime core_period;
  realtime core_high;

  // host port
  logic host_valid;
  logic host_ready;
  logic [47:0] host_addr;
  logic [127:0] host_data;
  logic [15:0] host_be;
  logic host_fence;
  logic host_fence_done;
  logic host_fence_error;
  logic [3:0] host_fence_window;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  // rails
  logic [3:0] tx_valid;
  logic [255:0] tx_flit[4];
  logic [3:0] rx_valid;
  logic [255:0] rx_flit[4];

  // test
  logic [SCAN_CHAINS-1:0] scan_out;

  // helper process
  typedef enum {
    HELP_CHECK_STATUS,
    HELP_FENCE
  } helper_t;

  helper_t helper_kind;
  int helper_argument;
  bit helper_flag;
  int helper_requests = 0;
  int helper_completed = 0;

  string test_name;
  bit [63:0] test_seed;
  bit traffic_on;
  int traffic_windows = 2;
  bit [41:0] window_first[NUM_WINDOWS];
  bit [41:0] window_lines[NUM_WINDOWS];
  bit [47:0] recent[NUM_WINDOWS][16];
  int recent_next[NUM_WINDOWS];

  // Resets fall just after time 0, before the first clock edge, so that the reset synchronizers
  // see a falling edge whatever state they start in.
  initial begin
    #0.05;
    core_rst_n = 0;
    port_rst_n = 4'h0;
    presetn = 0;
  end

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    core_high = $floor(core_period * 500.0) / 1000.0;
    #0.2;
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_port_clock
    initial begin
      #(0.13 + 0.31 * r);
      forever begin
        port_clk[r] = 1;
        #(PORT_PERIOD / 2);
        port_clk[r] = 0;
        #(PORT_PERIOD / 2);
      end
    end
  end

  initial begin
    #0.7;
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2);
      pclk = 0;
      #(PCLK_PERIOD / 2);
    end
  end

  // design
  fmw_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .port_clk0         (port_clk[0]),
    .port_clk1         (port_clk[1]),
    .port_clk2         (port_clk[2]),
    .port_clk3         (port_clk[3]),
    .port_rst_n0       (port_rst_n[0]),
    .port_rst_n1       (port_rst_n[1]),
    .port_rst_n2       (port_rst_n[2]),
    .port_rst_n3       (port_rst_n[3]),
    .pclk              (pclk),
    .presetn           (presetn),
    .host_valid        (host_valid),
    .host_ready        (host_ready),
    .host_addr         (host_addr),
    .host_data         (host_data),
    .host_be           (host_be),
    .host_fence        (host_fence),
    .host_fence_done   (host_fence_done),
    .host_fence_error  (host_fence_error),
    .host_fence_window (host_fence_window),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .rail0_tx_valid    (tx_valid[0]),
    .rail0_tx_flit     (tx_flit[0]),
    .rail0_rx_valid    (rx_valid[0]),
    .rail0_rx_flit     (rx_flit[0]),
    .rail1_tx_valid    (tx_valid[1]),
    .rail1_tx_flit     (tx_flit[1]),
    .rail1_rx_valid    (rx_valid[1]),
    .rail1_rx_flit     (rx_flit[1]),
    .rail2_tx_valid    (tx_valid[2]),
    .rail2_tx_flit     (tx_flit[2]),
    .rail2_rx_valid    (rx_valid[2]),
    .rail2_rx_flit     (rx_flit[2]),
    .rail3_tx_valid    (tx_valid[3]),
    .rail3_tx_flit     (tx_flit[3]),
    .rail3_rx_valid    (rx_valid[3]),
    .rail3_rx_flit     (rx_flit[3]),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // bench components
  fmw_tb_host u_host (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .host_valid        (host_valid),
    .host_ready        (host_ready),
    .host_addr         (host_addr),
    .host_data         (host_data),
    .host_be           (host_be),
    .host_fence        (host_fence),
    .host_fence_done   (host_fence_done),
    .host_fence_error  (host_fence_error),
    .host_fence_window (host_fence_window)
  );

  fmw_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  for (genvar r = 0; r < 4; r++) begin : g_rail
    fmw_tb_rail #(
      .RAIL (r)
    ) u_rail (
      .port_clk   (port_clk[r]),
      .port_rst_n (port_rst_n[r]),
      .core_rst_n (core_rst_n),
      .tx_valid   (tx_valid[r]),
      .tx_flit    (tx_flit[r]),
      .rx_valid   (rx_valid[r]),
      .rx_flit    (rx_flit[r])
    );
  end

  // checks and reports

  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", u_host.cycle);
    $display("stores %0d (dropped %0d), fences %0d, puts evicted %0d, received %0d %0d %0d %0d, reordered %0d, lost %0d, overtaken by their own line %0d",
             scoreboard.stores_taken, scoreboard.stores_dropped, scoreboard.fences_taken, scoreboard.puts_evicted,
             scoreboard.puts_received[0], scoreboard.puts_received[1], scoreboard.puts_received[2],
             scoreboard.puts_received[3], scoreboard.puts_reordered, scoreboard.puts_lost, scoreboard.puts_overtaken);
    if (scoreboard.errors != 0) begin
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
      $fatal(1, "test %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // APB access helpers

  task automatic apb_wait(int ticket);
    wait (u_apb.completed >= ticket);
  endtask

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                            output bit error, output bit dropped);
    int ticket;
    apb_transfer_t transfer;
    ticket = u_apb.submit(write, address, data, APB_EITHER, 0);
    apb_wait(ticket);
    transfer = u_apb.result(ticket);
    read_data = transfer.data;
    error = transfer.error;
    dropped = transfer.dropped;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    apb_wait(u_apb.submit(1'b1, address, data, APB_OKAY, 0));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    int ticket;
    apb_transfer_t transfer;
    ticket = u_apb.submit(1'b0, address, 0, APB_OKAY, 0);
    apb_wait(ticket);
    transfer = u_apb.result(ticket);
    data = transfer.data;
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] mask = 32'hFFFFFFFF);
    apb_wait(u_apb.submit(1'b0, address, 0, APB_OKAY, mask));
  endtask

  // A read that may end in any way, for accesses cut by a reset
  task automatic reg_read_any(bit [11:0] address);
    apb_wait(u_apb.submit(1'b0, address, 0, APB_EITHER, 0));
  endtask

  task automatic reg_expect_error(bit write, bit [11:0] address);
    apb_wait(u_apb.submit(write, address, random.next(), APB_SLVERR, 0));
  endtask

  // Disables the window, writes its fields and enables it again.
  task automatic write_window(int w, bit [47:0] base, bit [47:0] limit, bit [31:0] seed, bit [15:0] node_base,
                              bit [15:0] node_count);
    bit [31:0] values[8];
    int order[8];
    values = '{base[31:0], {16'd0, base[47:32]}, limit[31:0], {16'd0, limit[47:32]}, seed, {node_count, node_base}, 1, 0};
    order = '{WIN_CTRL, WIN_BASE_LO, WIN_BASE_HI, WIN_LIMIT_LO, WIN_LIMIT_HI, WIN_SEED, WIN_NODES, WIN_CTRL};
    foreach (order[i])
      reg_write(12'(32 * w + 4 * order[i]), i == 0 ? 0 : values[order[i]]);
  endtask

  task automatic program_window(int w, bit [41:0] first, bit [41:0] lines, bit [31:0] seed, bit [15:0] node_base,
                                bit [15:0] node_count);
    bit [47:0] base;
    bit [47:0] limit;
    base = {first, 6'd0};
    limit = {first + lines - 1, 6'h3F};
    window_first[w] = first;
    window_lines[w] = lines;
    for (int i = 0; i < 16; i++)
      recent[w][i] = 0;
    write_window(w, base, limit, seed, node_base, node_count);
  endtask

  // Windows 0 to 3 of most tests: 4,096 lines each, so that lines are hit again
  task automatic program_standard_windows(int count = 4);
    bit [41:0] first[4] = '{42'h0_0040_0000, 42'h0_0080_0000, 42'h3_0000_0000, 42'h0_00C0_0000};
    bit [31:0] seeds[4] = '{32'h9E3779B9, 32'h7F4A7C15, 32'h2545F491, 32'hDEADBEEF};
    bit [15:0] node_base[4] = '{16'd100, 16'd7, 16'd60000, 16'd0};
    bit [15:0] node_count[4] = '{16'd64, 16'd1000, 16'd3, 16'd65535};
    for (int w = 0; w < count; w++)
      program_window(w, first[w], 4096, seeds[w], node_base[w], node_count[w]);
  endtask

  // Reads IRQ_STATUS, CRC_ERRORS and every WIN_STATUS, and checks apb_irq.
  task automatic check_status();
    run_helper(HELP_CHECK_STATUS, 0, 0);
  endtask

  task automatic check_status_now();
    bit [31:0] value;
    bit [4:0] known;
    reg_read(REG_IRQ_STATUS, value);
    known = ~scoreboard.irq_unknown;
    if (value[31:5] != 0 || ((value[4:0] ^ scoreboard.irq_status) & known) != 0)
      fail($sformatf("IRQ_STATUS reads 0x%02h, expected 0x%02h (bits 0x%02h either way)", value, scoreboard.irq_status,
                     scoreboard.irq_unknown));
    scoreboard.irq_status = (scoreboard.irq_status & known) | (value[4:0] & ~known);
    scoreboard.irq_unknown = 0;
    reg_check(REG_CRC_ERRORS);
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      reg_read(12'(32 * w + 4 * WIN_STATUS), value);
      if (!scoreboard.window_lost_unknown[w] && value[0] != scoreboard.window_lost[w])
        fail($sformatf("WIN_STATUS of window %0d reads 0x%08h, expected bit 0 at %0d", w, value, scoreboard.window_lost[w]));
      if (value[15:1] != 0)
        fail($sformatf("WIN_STATUS of window %0d reads 0x%08h, bits [15:1] are not 0", w, value));
      scoreboard.window_lost[w] = value[0];
      scoreboard.window_lost_unknown[w] = 0;
    end
    repeat (6)
      @(posedge pclk);
    if (apb_irq !== |(scoreboard.irq_status & scoreboard.irq_enable))
      fail($sformatf("apb_irq is %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", apb_irq, scoreboard.irq_status,
                     scoreboard.irq_enable));
  endtask

  task automatic clear_status();
    reg_write(REG_IRQ_STATUS, 32'h1F);
    for (int w = 0; w < NUM_WINDOWS; w++)
      reg_write(12'(32 * w + 4 * WIN_STATUS), 1);
  endtask

  // Outstanding counts of WIN_STATUS, when no put or acknowledgment is in flight
  task automatic check_outstanding();
    bit [31:0] value;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      reg_read(12'(32 * w + 4 * WIN_STATUS), value);
      if (value[31:16] != scoreboard.unacked[w].size())
        fail($sformatf("WIN_STATUS of window %0d counts %0d outstanding puts, expected %0d", w, value[31:16],
                       scoreboard.unacked[w].size()));
    end
  endtask

  // traffic helpers

  function automatic bit [15:0] random_enables();
    int choice;
    choice = random.range(0, 99);
    if (choice < 40)
      return 16'hFFFF;
    if (choice < 60)
      return random.chance(50) ? 16'h00FF : 16'hFF00;
    if (choice < 97)
      return 16'(random.next());
    return 16'h0000;
  endfunction

  function automatic bit [47:0] random_address(int w);
    bit [41:0] line;
    line = window_first[w] + 42'(random.next64() % 64'(window_lines[w]));
    return {line, 6'(random.next())};
  endfunction

  // A line of window w in the given set
  function automatic bit [47:0] set_address(int w, int set, int index);
    bit [41:0] line;
    line = {window_first[w][41:6] + 36'(index), 6'(set)};
    return {line, 6'(random.next())};
  endfunction

  // A third of the stores go back to a recent line, so that hits are common.
  function automatic void random_store(int w);
    bit [47:0] address;
    int index;
    address = random_address(w);
    index = random.range(0, 15);
    if (random.chance(30) && recent[w][index] != 0) begin
      address = recent[w][index];
      address[5:0] = 6'(random.next());
    end
    recent[w][recent_next[w]] = address;
    recent_next[w] = (recent_next[w] + 1) % 16;
    u_host.store(address, {random.next64(), random.next64()}, random_enables());
  endfunction

  function automatic void random_miss_store();
    u_host.store({random.next64()}, {random.next64(), random.next64()}, random_enables());
  endfunction

  // Keeps the host port busy with stores to windows 0 and 1, or to the first traffic_windows.
  task automatic traffic();
    while (traffic_on) begin
      if (u_host.pending() < 4)
        random_store(random.range(0, traffic_windows - 1));
      @(posedge core_clk);
    end
  endtask

  task automatic set_ack_delay(int rail, int low, int high);
    ack_delay_min[rail] = low;
    ack_delay_max[rail] = high;
  endtask

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic fence(int w, bit expect_error = 0);
    run_helper(HELP_FENCE, w, expect_error);
  endtask

  task automatic fence_now(int w, bit expect_error);
    int completed;
    completed = u_host.fences_completed;
    u_host.fence(4'(w));
    u_host.wait_idle();
    if (u_host.fences_completed != completed + 1)
      fail($sformatf("fence of window %0d did not complete", w));
    else if (expect_error && !u_host.last_fence_error)
      fail($sformatf("fence of window %0d completed without host_fence_error", w));
    else if (!expect_error && u_host.last_fence_error)
      fail($sformatf("fence of window %0d completed with host_fence_error", w));
  endtask

  task automatic wait_delivered();
    realtime start;
    start = $realtime;
    while (scoreboard.expected[0].size() + scoreboard.expected[1].size() + scoreboard.expected[2].size()
           + scoreboard.expected[3].size() != 0 && $realtime - start < 5000.0)
      @(posedge core_clk);
  endtask

  // Fences every window and checks that nothing is left.
  task automatic drain();
    traffic_on = 0;
    u_host.wait_idle();
    for (int w = 0; w < NUM_WINDOWS; w++)
      fence(w);
    wait_ns(200);
    check_outstanding();
    check_status();
    scoreboard.finish();
  endtask

  // resets

  task automatic core_reset(realtime length);
    int reset_event;
    core_rst_n = 0;
    reset_event = scoreboard.core_reset_asserted();
    u_host.flush_queue();
    #10;
    scoreboard.core_reset_settled(reset_event);
    #(length - 10);
    core_rst_n = 1;
  endtask

  task automatic port_reset(int rail, realtime length);
    port_rst_n[rail] = 0;
    void'(scoreboard.port_reset_asserted(rail, 20.0));
    #(length);
    port_rst_n[rail] = 1;
  endtask

  task automatic apb_reset(realtime length);
    presetn = 0;
    #(length);
    presetn = 1;
  endtask

  task automatic startup();
    for (int r = 0; r < RAILS; r++) begin
      set_ack_delay(r, 4, 60);
      ack_hold[r] = 0;
      ack_bad_next[r] = 0;
    end
    #100;
    presetn = 1;
    core_rst_n = 1;
    port_rst_n = 4'hF;
    repeat (4)
      @(posedge pclk);
    reg_check(REG_ID);
  endtask

  task automatic port_edge(int rail);
    case (rail)
      0: @(posedge port_clk[0]);
      1: @(posedge port_clk[1]);
      2: @(posedge port_clk[2]);
      default: @(posedge port_clk[3]);
    endcase
  endtask

  // Waits for a cycle of a transfer of the given kind, then for a random part of a cycle:
  // a store taken, an APB access, a put starting on a rail or an acknowledgment on a rail.
  task automatic wait_transfer(int kind, int offset, int rail);
    longint taken;
    int run;
    int idle;
    case (kind)
      0: begin
        taken = u_host.taken_cycle;
        while (u_host.taken_cycle == taken)
          @(posedge core_clk);
        repeat (offset)
          @(posedge core_clk);
      end
      1: begin
        fork
          reg_read_any(REG_FENCE_TIMEOUT);
        join_none
        @(posedge pclk);
        repeat (offset)
          @(posedge pclk);
      end
      2: begin
        run = -1;
        idle = 0;
        while (idle < 2000) begin
          port_edge(rail);
          idle++;
          if (tx_valid[rail] !== 1'b1)
            run = 0;
          else if (run >= 0 && run % 3 == 0)
            break;
          else if (run >= 0)
            run++;
        end
        repeat (offset)
          port_edge(rail);
      end
      default: begin
        idle = 0;
        while (idle < 2000 && rx_valid[rail] !== 1'b1) begin
          port_edge(rail);
          idle++;
        end
        repeat (offset)
          port_edge(rail);
      end
    endcase
    #(real'(random.range(0, 900)) / 1000.0);
  endtask

  // Long helpers run in a process of their own, so that each is compiled once and not at every call.
  task automatic run_helper(helper_t kind, int argument, bit flag);
    int ticket;
    wait (helper_requests == helper_completed);
    helper_kind = kind;
    helper_argument = argument;
    helper_flag = flag;
    helper_requests++;
    ticket = helper_requests;
    wait (helper_completed >= ticket);
  endtask

  initial begin
    forever begin
      wait (helper_requests != helper_completed);
      case (helper_kind)
        HELP_CHECK_STATUS: check_status_now();
        default: fence_now(helper_argument, helper_flag);
      endcase
      helper_completed++;
    end
  end

  `include "fmw_tb_tests.svh"

  function automatic void split_list(string text, ref string items[$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "basic": test_basic();
      "vectors": test_vectors();
      "set_collide": test_set_collide();
      "fence": test_fence();
      "random": test_random();
      "crc": test_crc();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "reset_all": test_reset_all();
      "apb": test_apb();
      "workload": test_workload(0);
      "cycling": test_workload(1);
      "rail_masks": test_rail_masks();
      "rail_midtraffic": test_rail_midtraffic();
      "rail_zero": test_rail_zero();
      "rail_resets": test_rail_resets();
      "workload_rail": test_workload(0, 4'b1011);
      "rail_write_reset": test_rail_write_reset();
      "rail_write_cut": test_rail_write_cut();
      "rail_first_access": test_rail_first_access();
      "rail_node_zero": test_rail_node_zero();
      "rail_out": test_rail_out();
      "fence_port_reset": test_fence_port_reset();
      "window_overlap": test_window_overlap();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A later test of a run starts from a core reset, with its own seed and the bench's defaults.
  task automatic next_test(bit [63:0] seed);
    traffic_on = 0;
    u_host.wait_idle();
    core_reset(CORE_RESET_NS);
    random = new(seed);
    for (int r = 0; r < RAILS; r++) begin
      set_ack_delay(r, 4, 60);
      ack_hold[r] = 0;
      ack_bad_next[r] = 0;
    end
    u_host.gap_percent = 0;
    traffic_windows = 2;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      recent_next[w] = 0;
      for (int i = 0; i < 16; i++)
        recent[w][i] = 0;
    end
    repeat (4)
      @(posedge pclk);
    reg_check(REG_ID);
  endtask

  // Test selection and watchdog. A run may name several tests and seeds, separated by commas
  // (+test=basic,rail_masks +seed=1,13), so that the bench stays within its number of runs.
  initial begin
    realtime limit;
    realtime started;
    string seed_text;
    string names[$];
    string seeds[$];
    bit [63:0] seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%s", seed_text))
      seed_text = "1";
    split_list(test_name, names);
    split_list(seed_text, seeds);
    test_seed = 64'(seeds[0].atoi());
    random = new(test_seed);
    scoreboard = new(0.941);
    if (!$value$plusargs("period_ns=%f", scoreboard.core_period))
      scoreboard.core_period = 0.941;
    traffic_on = 0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      recent_next[w] = 0;
      for (int i = 0; i < 16; i++)
        recent[w][i] = 0;
    end
    $display("test %s seed %0d core_clk %0.3f ns", test_name, test_seed, scoreboard.core_period);
    limit = 200000.0 * names.size();
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        finish_bench();
      end
    join_none
    startup();
    foreach (names[k]) begin
      seed = test_seed + 64'(k);
      if (k < seeds.size())
        seed = 64'(seeds[k].atoi());
      if (k > 0) begin
        next_test(seed);
        $display("test %s seed %0d", names[k], seed);
      end
      started = $realtime;
      run_test(names[k]);
      if (names.size() > 1)
        $display("test %s ended at %0.1f ns, after %0.1f ns, with %0d errors so far", names[k], $realtime,
                 $realtime - started, scoreboard.errors);
    end
    finish_bench();
  end

endmodule
