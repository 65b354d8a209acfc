// Test sequences of fmw_tb, included in its body

  // Directed stores, hits, misses, evictions, two windows and fences
  task automatic test_basic();
    bit [47:0] line_a;
    for (int address = REG_ID; address <= REG_CRC_ERRORS; address += 4)
      reg_check(12'(address));
    program_standard_windows();
    u_host.gap_percent = 30;

    // merges into one line, then its eviction by the fifth line of its set
    line_a = set_address(0, 5, 0);
    u_host.store({line_a[47:6], 2'd0, 4'd0}, {random.next64(), random.next64()}, 16'h00FF);
    u_host.store({line_a[47:6], 2'd0, 4'd9}, {random.next64(), random.next64()}, 16'h0FF0);
    u_host.store({line_a[47:6], 2'd3, 4'd0}, {random.next64(), random.next64()}, 16'hF00F);
    u_host.store(set_address(1, 5, 1), {random.next64(), random.next64()}, 16'hFFFF);
    u_host.store(set_address(0, 5, 2), {random.next64(), random.next64()}, 16'h0F0F);
    u_host.store(set_address(1, 5, 3), {random.next64(), random.next64()}, 16'h0000);
    u_host.store(set_address(0, 5, 4), {random.next64(), random.next64()}, 16'hFFFF);
    u_host.store({line_a[47:6], 2'd1, 4'd0}, {random.next64(), random.next64()}, 16'h8001);

    // a store that matches no window
    u_host.store(48'hFFFF_0000_0040, {random.next64(), random.next64()}, 16'hFFFF);

    repeat (400)
      random_store(random.range(0, 3));
    u_host.wait_idle();
    wait_delivered();
    fence(0);
    fence(1);
    check_status();
    clear_status();

    // window ids of NUM_WINDOWS or more, and a window with no line
    fence(9, 1);
    fence(NUM_WINDOWS, 1);
    fence(1);
    repeat (300)
      random_store(random.range(0, 3));
    drain();
  endtask

  // Back-to-back stores to one set, with an eviction in every cycle
  task automatic test_set_collide();
    int set;
    int w;
    int distance;
    int index;
    bit [47:0] pool[12];
    bit [35:0] tag;
    bit [35:0] tags[8];
    bit [35:0] tag_flips[8] = '{36'h0, 36'h2_0000_0000, 36'h8_0000_0000, 36'h4_0000_0000, 36'hA_0000_0000,
                                36'h1_0000_0000, 36'h2_0000_0001, 36'h2_0010_0000};
    program_standard_windows();
    u_host.gap_percent = 0;
    for (int r = 0; r < RAILS; r++)
      set_ack_delay(r, 4, 30);

    // Store A hits the oldest line and store B, taken 1 to 3 cycles later, evicts it.
    for (int round = 0; round < 24; round++) begin
      set = (5 * round) % SETS;
      w = round % 4;
      distance = round % 3 + 1;
      for (int k = 0; k < 4; k++)
        u_host.store(set_address(w, set, k), {random.next64(), random.next64()}, random_enables());
      for (int k = 0; k < 8; k++) begin
        u_host.store(set_address(w, set, k), {random.next64(), random.next64()}, 16'(random.next()) | 16'h0001);
        for (int filler = 1; filler < distance; filler++)
          u_host.store(set_address(w, (set + 32) % SETS, 8 * round + 2 * k + filler), {random.next64(), random.next64()},
                       16'hFFFF);
        u_host.store(set_address(w, set, k + 4), {random.next64(), random.next64()}, random_enables());
      end
    end

    // stores in every cycle to six lines in each of two sets
    for (int i = 0; i < 12; i++)
      pool[i] = set_address(i % 2, i < 6 ? 7 : 40, i);
    repeat (800)
      u_host.store(pool[random.range(0, 11)], {random.next64(), random.next64()}, random_enables());

    // Lines of one set that differ only in high tag bits (bit 33 is address bit 45), in every
    // cycle, so that a store right behind a new line meets that line's forwarded tag entry. Tag
    // bits 35 and 34 are never both cleared, which keeps every line above windows 0 to 2.
    fence(3);
    program_window(3, 0, 42'h3FF_FFFF_FFFF, 32'h5851F42D, 9000, 777);
    for (int round = 0; round < 16; round++) begin
      tag = {2'b11, 34'(random.next64())};
      set = random.range(0, SETS - 1);
      for (int k = 0; k < 8; k++)
        tags[k] = tag ^ tag_flips[k];
      index = 0;
      repeat (48) begin
        if (!random.chance(30))
          index = random.range(0, 7);
        u_host.store({tags[index], 6'(set), 6'(random.next())}, {random.next64(), random.next64()},
                     random_enables());
      end
    end
    drain();
  endtask

  // Fences in mid-traffic and behind a credit-starved rail
  task automatic test_fence();
    bit [47:0] address;
    realtime start;
    int found;
    program_standard_windows();
    u_host.gap_percent = 0;

    // Stores queued behind a fence are offered in every cycle around it.
    for (int i = 0; i < 12; i++) begin
      repeat (random.range(10, 80))
        random_store(random.range(0, 3));
      u_host.fence(4'(random.range(0, 3)));
      repeat (20)
        random_store(random.range(0, 3));
    end
    u_host.wait_idle();

    // Window 3 is moved to send every put on rail 0 (NODE_COUNT 0), whose acknowledgments are slow.
    // The victims of the fence of window 1 then queue behind its puts for rail 0.
    fence(3);
    program_window(3, 42'h1_0000_0000, 42'h10_0000, 32'h0BAD_CAFE, 500, 0);
    set_ack_delay(0, 900, 1000);
    repeat (300)
      random_store(3);
    found = 0;
    while (found < 6) begin
      address = random_address(1);
      if (scoreboard.rail_of(address[47:6], 1) == 0) begin
        u_host.store(address, {random.next64(), random.next64()}, 16'hFFFF);
        found++;
      end
    end
    u_host.fence(1);
    u_host.wait_idle();

    // A fence that waits for acknowledgments held back on rail 0
    repeat (200)
      random_store(3);
    u_host.wait_idle();
    ack_hold[0] = 1;
    fork
      begin
        wait_ns(3000);
        ack_hold[0] = 0;
      end
    join_none
    start = $realtime;
    fence(3);
    if ($realtime - start < 3000.0)
      fail("fence of window 3 completed while rail 0 held its acknowledgments");
    set_ack_delay(0, 4, 60);

    // a window with no line, and window ids of NUM_WINDOWS or more
    fence(3);
    fence(5, 1);
    fence(12, 1);
    drain();
  endtask

  // Random traffic, back-pressure, acknowledgment delays, windows and fences
  task automatic test_random();
    bit [15:0] node_counts[6] = '{16'd0, 16'd1, 16'd7, 16'd300, 16'd65535, 16'd1000};
    for (int w = 0; w < 4; w++)
      program_window(w, {4'(w + 1), 32'(random.next()) & 32'hFFFF_FFC0, 6'd0}, 42'(random.range(256, 8192)),
                     random.next(), 16'(random.next()), node_counts[random.range(0, 5)]);
    for (int round = 0; round < 25; round++) begin
      u_host.gap_percent = random.range(0, 60);
      for (int r = 0; r < RAILS; r++)
        set_ack_delay(r, random.range(1, 50), random.range(50, 1000));
      repeat (random.range(50, 200)) begin
        if (random.chance(2))
          random_miss_store();
        else
          random_store(random.range(0, 3));
      end
      if (random.chance(60))
        u_host.fence(4'(random.range(0, NUM_WINDOWS)));
      u_host.wait_queue_below(20);
    end
    drain();
  endtask

  // Acknowledgments with a bad CRC, a fence timeout, and a later fence of the same window
  task automatic test_crc();
    program_standard_windows();
    reg_write(REG_FENCE_TIMEOUT, 2000);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    ack_bad_next[1] = 2;
    ack_bad_next[2] = 1;
    repeat (300)
      random_store(0);
    fence(0, 1);
    if (ack_bad_next[1] != 0 || ack_bad_next[2] != 0)
      fail("window 0 sent too few puts on rails 1 and 2 to use the bad acknowledgments");
    check_status();
    clear_status();

    // acknowledgments that meet a count of zero or name a window of NUM_WINDOWS or more
    ack_inject[3].push_back({2'b00, 4'd2});
    wait_ns(100);
    check_status();
    clear_status();
    ack_inject[3].push_back({2'b00, 4'(NUM_WINDOWS)});
    wait_ns(100);
    check_status();
    clear_status();
    ack_inject[3].push_back({2'b00, 4'd9});
    wait_ns(100);
    check_status();
    clear_status();
    ack_inject[3].push_back({2'b00, 4'd15});
    wait_ns(100);
    check_status();
    clear_status();

    // no stale count is left in window 0
    repeat (300)
      random_store(0);
    fence(0);

    // CRC_ERRORS saturates
    repeat (260)
      ack_inject[3].push_back({2'b01, 4'd0});
    wait_ns(600);
    check_status();
    clear_status();
    drain();
  endtask

  // An access on every port in the first cycle after a core reset
  task automatic accesses_after_core_reset();
    bit [31:0] value;
    bit error;
    bit dropped;
    for (int r = 0; r < RAILS; r++)
      ack_hold[r] = 0;
    apb_access(1'b0, REG_FENCE_TIMEOUT, 0, value, error, dropped);
    if (dropped)
      fail("read of FENCE_TIMEOUT in the first cycle after the core reset got no response");
    else if (!error && value != FENCE_TIMEOUT_RESET)
      fail($sformatf("FENCE_TIMEOUT reads 0x%08h after the core reset", value));
  endtask

  // After a core reset, puts wait out the quiet period, registers hold their reset values, and
  // the window counts hold nothing stale.
  task automatic check_after_core_reset();
    program_standard_windows(1);
    repeat (40)
      random_store(0);
    fence(0);
    for (int index = 0; index < 8; index++)
      reg_check(12'(32 + 4 * index));
    reg_check(REG_FENCE_TIMEOUT);
    reg_check(REG_IRQ_ENABLE);
    check_status();
    clear_status();
    program_standard_windows(2);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
  endtask

  // Opens WAYS lines of window w in an empty set, the first on the given rail, and count lines
  // more, so that count puts leave and the first goes to that rail.
  task automatic evicting_stores(int w, int set, int count, int rail);
    int first;
    bit [47:0] address;
    first = 0;
    address = set_address(w, set, first);
    while (first < 63 && scoreboard.rail_of(address[47:6], w) != 2'(rail)) begin
      first++;
      address = set_address(w, set, first);
    end
    u_host.store(address, {random.next64(), random.next64()}, random_enables());
    for (int index = 0; index < WAYS + count; index++) begin
      if (index != first)
        u_host.store(set_address(w, set, index), {random.next64(), random.next64()}, random_enables());
    end
  endtask

  // WIN_STATUS counts the puts of its own window on every rail, in the pool or sent. Rail 1 is held
  // in reset meanwhile, so that the first put of each window waits in the pool.
  task automatic outstanding_every_window();
    for (int r = 0; r < RAILS; r++)
      ack_hold[r] = 1;
    fork
      port_reset(1, 5000);
    join_none
    wait_ns(100);
    for (int w = 0; w < NUM_WINDOWS; w++)
      evicting_stores(w, 9 + 13 * w, w + 2, 1);
    u_host.wait_idle();
    wait_core(20);
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (scoreboard.unacked[w].size() < w + 2)
        fail($sformatf("window %0d has %0d puts outstanding, at least %0d were meant", w,
                       scoreboard.unacked[w].size(), w + 2));
    end
    check_outstanding();
    while (port_rst_n[1] !== 1'b1)
      @(posedge core_clk);
    wait_ns(QUIET_NS);
    wait_delivered();
    check_outstanding();
    for (int r = 0; r < RAILS; r++)
      ack_hold[r] = 0;
    for (int w = 0; w < NUM_WINDOWS; w++)
      fence(w);
    check_outstanding();
  endtask

  // Puts held unacknowledged in every window across a core reset of minimum length. Every count
  // reads 0 after it, and a fence of every window completes at once.
  task automatic counts_across_core_reset();
    realtime start;
    u_host.wait_idle();
    for (int w = 0; w < NUM_WINDOWS; w++)
      fence(w);
    program_standard_windows();
    for (int r = 0; r < RAILS; r++)
      ack_hold[r] = 1;
    for (int w = 0; w < NUM_WINDOWS; w++)
      evicting_stores(w, 20 + 11 * w, 2 * w + 1, w);
    u_host.wait_idle();
    wait_delivered();
    wait_core(20);
    check_outstanding();
    core_reset(CORE_RESET_NS);
    wait_ns(50);
    check_outstanding();
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      start = $realtime;
      fence(w);
      if ($realtime - start > 400.0)
        fail($sformatf("fence of window %0d took %0.1f ns after the core reset", w, $realtime - start));
    end
    for (int r = 0; r < RAILS; r++)
      ack_hold[r] = 0;
    check_status();
  endtask

  // One APB access to WIN_SEED of window 3, and a core reset that asserts delay ns after the access
  // is submitted (before it when negative). The access ends with apb_pslverr, or with its normal
  // result when it was answered before the reset or began after it, and nothing else changes the register.
  task automatic apb_across_core_reset(bit write, realtime delay);
    bit [11:0] address;
    bit [31:0] seed_value;
    int ticket;
    apb_transfer_t transfer;
    realtime reset_start;
    realtime reset_end;
    string kind;
    address = 12'(32 * 3 + 4 * WIN_SEED);
    seed_value = random.next() | 1;
    reg_write(address, seed_value);
    @(posedge pclk);
    #(0.5);
    fork
      begin
        if (delay > 0)
          wait_ns(delay);
        reset_start = $realtime;
        core_reset(CORE_RESET_NS);
        reset_end = $realtime;
      end
      begin
        if (delay < 0)
          wait_ns(-delay);
        ticket = u_apb.submit(write, address, random.next(), APB_EITHER, 0);
        apb_wait(ticket);
      end
    join
    transfer = u_apb.result(ticket);
    kind = write ? "write" : "read";

    if (transfer.dropped) begin
      fail($sformatf("%s of WIN_SEED across the core reset got no response", kind));
    end else if (transfer.error) begin
      // The APB side sees the end of the core reset up to two pclk edges late.
      if (transfer.finished < reset_start || transfer.started > reset_end + 2.5 * PCLK_PERIOD)
        fail($sformatf("%s of WIN_SEED from %0.1f to %0.1f ns ended with apb_pslverr, the core reset lasted from %0.1f to %0.1f ns",
                       kind, transfer.started, transfer.finished, reset_start, reset_end));
    end else if (transfer.finished < reset_start + PCLK_PERIOD) begin
      if (!write && transfer.data != seed_value)
        fail($sformatf("read of WIN_SEED answered before the core reset returned 0x%08h, expected 0x%08h",
                       transfer.data, seed_value));
      // The reset clears a write answered before it, also when the bench judged it a little later.
      if (write)
        scoreboard.window_regs[3][WIN_SEED] = 0;
    end else if (transfer.started > reset_end - PCLK_PERIOD) begin
      if (!write && transfer.data != 0)
        fail($sformatf("read of WIN_SEED after the core reset returned 0x%08h, expected 0", transfer.data));
    end else begin
      fail($sformatf("%s of WIN_SEED from %0.1f to %0.1f ns ended without apb_pslverr, the core reset lasted from %0.1f to %0.1f ns",
                     kind, transfer.started, transfer.finished, reset_start, reset_end));
    end

    // first access once the core side is out of reset
    if ($realtime < reset_end + 3 * PCLK_PERIOD)
      wait_ns(reset_end + 3 * PCLK_PERIOD - $realtime);
    reg_check(address);
  endtask

  task automatic test_reset_core();
    int kind;
    int rail;
    program_standard_windows(2);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    for (int i = 0; i < 5; i++) begin
      kind = i % 3;
      rail = random.range(0, 3);
      u_host.gap_percent = 10;
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_ns(random.range(200, 600));
      for (int r = 0; r < RAILS; r++)
        ack_hold[r] = 1;
      wait_ns(random.range(50, 200));
      wait_transfer(kind, i, rail);
      traffic_on = 0;

      // A store is offered from the first cycle after the reset.
      fork
        begin
          wait_ns(CORE_RESET_NS - 5);
          if (u_host.pending() == 0)
            random_store(0);
        end
      join_none
      core_reset(CORE_RESET_NS);
      accesses_after_core_reset();
      check_after_core_reset();
    end

    // every access while the core side is in reset ends with apb_pslverr
    u_host.wait_idle();
    fork
      core_reset(400);
      begin
        wait_ns(60);
        reg_expect_error(1'b0, REG_ID);
        reg_expect_error(1'b1, REG_IRQ_ENABLE);
        reg_expect_error(1'b0, 12'h000);
      end
    join
    accesses_after_core_reset();
    check_after_core_reset();
    counts_across_core_reset();

    // APB accesses around a core reset, from well before it to after its end
    for (int phase = 0; phase < 24; phase++)
      apb_across_core_reset(phase % 2, -50.0 + 6.5 * real'(phase) + real'(random.range(0, 999)) / 1000.0);
    drain();
  endtask

  task automatic test_reset_port();
    int kind;
    int rail;
    program_standard_windows(2);
    for (int i = 0; i < 8; i++) begin
      rail = i % 4;
      kind = 2 + (i / 4) % 2;
      u_host.gap_percent = 0;
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_ns(random.range(200, 400));
      if (kind == 2) begin
        ack_hold[rail] = 1;
        wait_ns(random.range(50, 300));
      end
      wait_transfer(kind, i % 6, rail);
      port_reset(rail, PORT_RESET_NS);

      // Acknowledgments well inside the quiet period, one good and one with a bad CRC, must be
      // ignored like those from before the reset, while puts for the rail wait to leave.
      fork
        begin
          repeat (random.range(600, 1000))
            port_edge(rail);
          ack_inject[rail].push_back({2'b10, 4'(random.range(0, 2))});
          ack_inject[rail].push_back({2'b11, 4'(random.range(0, 1))});
        end
      join_none

      // acknowledgments from before the reset arrive in its first cycle and must be ignored
      ack_hold[rail] = 0;
      reg_check(REG_IRQ_STATUS, ~32'(IRQ_PUTS_LOST));
      wait_ns(QUIET_NS + random.range(100, 400));
      traffic_on = 0;
      u_host.wait_idle();
      fence(0);
      fence(1);
      check_status();
      clear_status();
    end
    drain();
  endtask

  task automatic test_reset_all();
    int reset_event;
    int kind;
    int rail;
    bit [31:0] value;
    bit error;
    bit dropped;
    program_standard_windows(2);
    reg_write(REG_FENCE_TIMEOUT, 70001);
    reg_write(REG_IRQ_ENABLE, 32'h1B);

    // APB reset alone, in each cycle of an access
    for (int i = 0; i < 5; i++) begin
      u_host.gap_percent = 20;
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_ns(random.range(100, 400));
      fork
        reg_read_any(REG_FENCE_TIMEOUT);
      join_none
      repeat (i + 1)
        @(posedge pclk);
      #(real'(random.range(0, 9000)) / 1000.0);
      apb_reset(APB_RESET_NS);
      apb_access(1'b0, REG_FENCE_TIMEOUT, 0, value, error, dropped);
      if (dropped)
        fail("read in the first cycle after the APB reset got no response");
      else if (!error && value != 70001)
        fail($sformatf("FENCE_TIMEOUT reads 0x%08h after the APB reset", value));
      reg_check(REG_FENCE_TIMEOUT);
      reg_check(REG_IRQ_ENABLE);
      reg_check(12'(32 * random.range(0, 1) + 4 * WIN_SEED));
      wait_ns(random.range(100, 400));
      traffic_on = 0;
      u_host.wait_idle();
      fence(random.range(0, 1));
    end
    check_status();

    // every reset at once
    for (int i = 0; i < 3; i++) begin
      kind = i;
      rail = random.range(0, 3);
      u_host.gap_percent = 10;
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_ns(random.range(200, 600));
      for (int r = 0; r < RAILS; r++)
        ack_hold[r] = 1;
      wait_ns(random.range(50, 200));
      wait_transfer(kind, i + 2, rail);
      traffic_on = 0;
      core_rst_n = 0;
      presetn = 0;
      port_rst_n = 0;
      reset_event = scoreboard.core_reset_asserted();
      u_host.flush_queue();
      wait_ns(10);
      scoreboard.core_reset_settled(reset_event);
      wait_ns(PORT_RESET_NS - 10);
      port_rst_n = 4'hF;
      wait_ns(CORE_RESET_NS - PORT_RESET_NS - 5);
      if (u_host.pending() == 0)
        random_store(0);
      wait_ns(5);
      core_rst_n = 1;
      presetn = 1;
      accesses_after_core_reset();
      check_after_core_reset();
    end
    drain();
  endtask

  // Every register, apb_pslverr, the outstanding count and a window changed between fences
  task automatic test_apb();
    bit [11:0] holes[9] = '{12'h200, 12'h3FC, 12'h414, 12'h418, 12'h7FC, 12'h800, 12'hFFC, 12'h002, 12'h401};
    bit [31:0] value;
    bit error;
    bit dropped;

    // reset values
    for (int address = 0; address < WINDOW_SPACE; address += 4)
      reg_check(12'(address));
    for (int address = REG_ID; address <= REG_CRC_ERRORS; address += 4)
      reg_check(12'(address));

    // every field
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      for (int index = 0; index < 7; index++) begin
        reg_write(12'(32 * w + 4 * index), random.next());
        reg_check(12'(32 * w + 4 * index));
      end
      reg_write(12'(32 * w + 4 * WIN_STATUS), 32'hFFFFFFFF);
      reg_check(12'(32 * w + 4 * WIN_STATUS));
    end
    reg_write(REG_FENCE_TIMEOUT, random.next());
    reg_check(REG_FENCE_TIMEOUT);
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_check(REG_IRQ_ENABLE);
    reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
    reg_check(REG_IRQ_STATUS);

    // read-only registers and holes in the map
    reg_expect_error(1'b1, REG_ID);
    reg_check(REG_ID);
    reg_expect_error(1'b1, REG_CRC_ERRORS);
    reg_check(REG_CRC_ERRORS);
    foreach (holes[i]) begin
      reg_expect_error(1'b0, holes[i]);
      reg_expect_error(1'b1, holes[i]);
    end

    // the blocks of windows NUM_WINDOWS to 15 are unmapped, and reads there return 0
    for (int address = WINDOW_SPACE; address < 12'h200; address += 4) begin
      apb_access(1'b0, 12'(address), 0, value, error, dropped);
      if (dropped || !error || value != 0)
        fail($sformatf("read of unmapped 0x%03h: apb_pslverr %b, data 0x%08h", address, error, value));
      reg_expect_error(1'b1, 12'(address));
    end
    for (int address = 0; address < WINDOW_SPACE; address += 4)
      reg_check(12'(address));
    reg_check(REG_FENCE_TIMEOUT);
    reg_check(REG_IRQ_ENABLE);

    // window 2 spans window 0 on both sides, and window 0 wins where they meet
    for (int w = 0; w < NUM_WINDOWS; w++)
      reg_write(12'(32 * w + 4 * WIN_CTRL), 0);
    reg_write(REG_FENCE_TIMEOUT, FENCE_TIMEOUT_RESET);
    program_window(0, 42'h0_0040_0000, 4096, 32'h9E3779B9, 100, 64);
    program_window(2, 42'h0_0040_0000 - 2048, 8192, 32'h2545F491, 60000, 3);
    for (int r = 0; r < RAILS; r++)
      ack_hold[r] = 1;
    repeat (600)
      random_store(2);
    u_host.wait_idle();
    wait_delivered();
    wait_ns(100);
    check_outstanding();
    for (int r = 0; r < RAILS; r++)
      ack_hold[r] = 0;
    wait_ns(1000);
    check_outstanding();

    // a window changed between its fences
    fence(0);
    reg_write(12'(4 * WIN_CTRL), 0);
    repeat (200)
      random_store(0);
    u_host.wait_idle();
    fence(0);
    fence(2);
    program_window(0, 42'h0_0100_0000, 2048, 32'h0BAD_F00D, 40000, 40000);
    repeat (300)
      random_store(random.chance(50) ? 0 : 2);
    u_host.wait_idle();
    fence(0);
    fence(2);

    // every window's outstanding count, with puts in the pool for rail 1
    program_standard_windows();
    outstanding_every_window();

    // IRQ_STATUS is write-one-to-clear and apb_irq follows IRQ_ENABLE
    random_miss_store();
    u_host.wait_idle();
    wait_core(20);
    reg_write(REG_IRQ_ENABLE, 0);
    check_status();
    reg_write(REG_IRQ_ENABLE, 32'h01);
    check_status();
    reg_write(REG_IRQ_STATUS, 32'h1E);
    check_status();
    reg_write(REG_IRQ_STATUS, 32'h01);
    check_status();

    // an APB reset in mid-access keeps the core registers
    reg_write(REG_FENCE_TIMEOUT, 12345);
    fork
      reg_read_any(REG_FENCE_TIMEOUT);
    join_none
    repeat (2)
      @(posedge pclk);
    apb_reset(APB_RESET_NS);
    reg_check(REG_FENCE_TIMEOUT);
    reg_check(REG_IRQ_ENABLE);
    fence(0);
    fence(2);

    // accesses while the core side is in reset end with apb_pslverr
    fork
      core_reset(400);
      begin
        wait_ns(60);
        reg_expect_error(1'b0, REG_ID);
        reg_expect_error(1'b1, REG_IRQ_ENABLE);
        reg_expect_error(1'b0, 12'h000);
      end
    join
    accesses_after_core_reset();
    reg_check(12'(32 * 2 + 4 * WIN_CTRL));
    reg_check(REG_FENCE_TIMEOUT);
    drain();
  endtask

  // Model vectors: window settings, stores and fences in, exact flits on every rail out
  task automatic run_vector_file(string name);
    int stim;
    int flits;
    int rail;
    int count;
    int expected_count[RAILS];
    string line;
    string command;
    bit [47:0] address;
    bit [47:0] limit;
    bit [127:0] data;
    bit [15:0] enables;
    bit [31:0] seed;
    int w;
    int node_base;
    int node_count;
    bit [255:0] flit;
    bit ended;

    stim = $fopen({"tests/cases/vectors/", name, ".stim"}, "r");
    flits = $fopen({"tests/cases/vectors/", name, ".flits"}, "r");
    if (stim == 0 || flits == 0) begin
      fail($sformatf("cannot open tests/cases/vectors/%s.stim or .flits", name));
      return;
    end

    // expected flits, one queue a rail
    for (int r = 0; r < RAILS; r++)
      expected_count[r] = 0;
    void'($fgets(line, flits));
    while ($fgets(line, flits) != 0) begin
      if ($sscanf(line, "%d %h", rail, flit) != 2 || rail < 0 || rail >= RAILS) begin
        fail($sformatf("unreadable line in %s.flits: %s", name, line));
        continue;
      end
      scoreboard.expected_flits[rail].push_back(flit);
      expected_count[rail]++;
    end
    $fclose(flits);
    scoreboard.compare_flits = 1;

    // commands
    ended = 0;
    void'($fgets(line, stim));
    while (!ended && $fgets(line, stim) != 0) begin
      command = line.substr(0, 0);
      case (command)
        "W": begin
          count = $sscanf(line, "W %d %h %h %h %d %d", w, address, limit, seed, node_base, node_count);
          if (count != 6) begin
            fail($sformatf("unreadable line in %s.stim: %s", name, line));
            continue;
          end
          u_host.wait_idle();
          wait_core(10);
          write_window(w, address, limit, seed, 16'(node_base), 16'(node_count));
        end
        "S": begin
          if ($sscanf(line, "S %h %h %h", address, data, enables) != 3)
            fail($sformatf("unreadable line in %s.stim: %s", name, line));
          else
            u_host.store(address, data, enables);
          u_host.wait_queue_below(8);
        end
        "F": begin
          if ($sscanf(line, "F %d", w) != 1)
            fail($sformatf("unreadable line in %s.stim: %s", name, line));
          else
            fence(w, w >= NUM_WINDOWS);
        end
        "E": ended = 1;
        default: fail($sformatf("unreadable line in %s.stim: %s", name, line));
      endcase
    end
    $fclose(stim);
    if (!ended)
      fail($sformatf("%s.stim has no E line", name));

    // every flit sent
    u_host.wait_idle();
    wait_ns(200);
    for (int r = 0; r < RAILS; r++) begin
      if (scoreboard.flits_compared[r] != expected_count[r])
        fail($sformatf("%s: rail %0d sent %0d flits, the vector file has %0d", name, r, scoreboard.flits_compared[r],
                       expected_count[r]));
      scoreboard.expected_flits[r].delete();
      scoreboard.flits_compared[r] = 0;
    end
    scoreboard.compare_flits = 0;
    check_status();
    scoreboard.finish();
    $display("vectors %s: %0d flits compared", name, expected_count[0] + expected_count[1] + expected_count[2]
             + expected_count[3]);
  endtask

  task automatic test_vectors();
    wait_ns(QUIET_NS);
    run_vector_file("directed");
    core_reset(CORE_RESET_NS);
    wait_ns(QUIET_NS);
    run_vector_file("random");
    drain();
  endtask

  // Scattered 8-byte stores, each to a new line, offered in every cycle. With cycling set,
  // the k-th store goes to set k mod 64 on a line of rail k mod 4, so that once the directory
  // is full every store evicts the line opened 256 stores before it and the puts go round the rails.
  task automatic test_workload(bit cycling);
    longint stores;
    longint received_start;
    longint received_end;
    realtime start;
    realtime finish;
    real figure;
    string name;
    bit [47:0] address;
    bit [41:0] line;
    program_window(0, 0, 42'h3FF_FFFF_FFFF, 32'h6A09E667, 0, 1000);
    u_host.gap_percent = 0;
    for (int r = 0; r < RAILS; r++)
      set_ack_delay(r, 2, 20);
    stores = 0;
    traffic_on = 1;
    fork
      while (traffic_on) begin
        while (u_host.pending() < 4) begin
          address = {random.next64()};
          if (cycling) begin
            do begin
              line = {36'(random.next64()), 6'(stores % SETS)};
            end while (scoreboard.rail_of(line, 0) != 2'(stores % RAILS));
            address = {line, address[5:0]};
          end
          u_host.store(address, {random.next64(), random.next64()}, address[3] ? 16'hFF00 : 16'h00FF);
          stores++;
        end
        @(posedge core_clk);
      end
    join_none

    // warm-up after the quiet period and a full directory
    wait_ns(QUIET_NS);
    while (scoreboard.open_lines() < SETS * WAYS)
      @(posedge core_clk);
    wait_ns(1000);

    received_start = scoreboard.puts_received[0] + scoreboard.puts_received[1] + scoreboard.puts_received[2]
                     + scoreboard.puts_received[3];
    start = $realtime;
    wait_ns(20000);
    received_end = scoreboard.puts_received[0] + scoreboard.puts_received[1] + scoreboard.puts_received[2]
                   + scoreboard.puts_received[3];
    finish = $realtime;
    figure = real'(received_end - received_start) * 1000.0 / (finish - start);
    name = "drain_mputs_per_s";
    if (cycling)
      name = "cycling_mputs_per_s";
    $display("FIGURE %s %0.1f", name, figure);
    $display("%0d puts in %0.1f ns, rails %0d %0d %0d %0d", received_end - received_start, finish - start,
             scoreboard.puts_received[0], scoreboard.puts_received[1], scoreboard.puts_received[2],
             scoreboard.puts_received[3]);
    drain();
  endtask
