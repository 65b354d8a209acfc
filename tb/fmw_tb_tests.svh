// Test sequences of fmw_tb, included in its body

  // Directed stores, hits, misses, evictions, two windows and fences
  task automatic test_basic();
    bit [47:0] line_a;
    for (int address = REG_ID; address <= REG_RAIL_ENABLE; address += 4)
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
    reg_check(REG_RAIL_ENABLE);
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
    bit [11:0] holes[9] = '{12'h200, 12'h3FC, 12'h41C, 12'h418, 12'h7FC, 12'h800, 12'hFFC, 12'h002, 12'h401};
    bit [31:0] value;
    bit error;
    bit dropped;

    // reset values
    for (int address = 0; address < WINDOW_SPACE; address += 4)
      reg_check(12'(address));
    for (int address = REG_ID; address <= REG_RAIL_ENABLE; address += 4)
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
    reg_write(REG_RAIL_ENABLE, 32'h5A5A5A5A);
    reg_check(REG_RAIL_ENABLE);
    reg_write(REG_RAIL_ENABLE, 32'hFFFFFFFF);
    reg_check(REG_RAIL_ENABLE);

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
    reg_check(REG_RAIL_ENABLE);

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
  // A rail_enable other than 0xF is written to RAIL_ENABLE first, and its rails must then stay silent.
  task automatic test_workload(bit cycling, bit [3:0] rail_enable = 4'hF);
    longint stores;
    longint received_start;
    longint received_end;
    realtime start;
    realtime finish;
    real figure;
    string name;
    bit [47:0] address;
    bit [41:0] line;
    longint rail_start[RAILS];
    longint rail_puts[RAILS];
    for (int r = 0; r < RAILS; r++)
      rail_start[r] = scoreboard.puts_received[r];
    if (rail_enable != 4'hF)
      reg_write(REG_RAIL_ENABLE, rail_enable);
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
    else if (rail_enable != 4'hF)
      name = "drain_three_rails_mputs_per_s";
    $display("FIGURE %s %0.1f", name, figure);
    $display("%0d puts in %0.1f ns, rails %0d %0d %0d %0d", received_end - received_start, finish - start,
             scoreboard.puts_received[0], scoreboard.puts_received[1], scoreboard.puts_received[2],
             scoreboard.puts_received[3]);
    for (int r = 0; r < RAILS; r++) begin
      rail_puts[r] = scoreboard.puts_received[r] - rail_start[r];
      if (!rail_enable[r] && rail_enable != 0 && rail_puts[r] != 0)
        fail($sformatf("rail %0d is disabled in RAIL_ENABLE 0x%h and received %0d puts", r, rail_enable, rail_puts[r]));
    end
    if (rail_enable != 4'hF)
      $display("workload: %s", check_shares("puts", rail_enable, rail_puts, 1));
    drain();
  endtask

  // RAIL_ENABLE

  // A line of window w that is not open and whose hashed rail is the given one
  function automatic bit [47:0] hashed_rail_address(int w, int rail);
    bit [47:0] address;
    for (int tries = 0; tries < 4096; tries++) begin
      address = random_address(w);
      if (scoreboard.rail_of(address[47:6], w) == 2'(rail) && !line_is_open(address[47:6]))
        return address;
    end
    fail($sformatf("window %0d has no free line on hashed rail %0d", w, rail));
    return address;
  endfunction

  function automatic bit line_is_open(bit [41:0] line);
    for (int way = 0; way < WAYS; way++) begin
      if (scoreboard.lines[line[5:0]][way] != null && scoreboard.lines[line[5:0]][way].line == line)
        return 1;
    end
    return 0;
  endfunction

  // Opens count lines of each hashed rail in each of the first windows, fences them and checks
  // how many puts every rail received. Nothing else may be in flight, so that the lines take
  // their rails from the mirror of RAIL_ENABLE.
  task automatic puts_on_every_rail(int windows, int count);
    bit [47:0] address;
    bit used[bit [41:0]];
    int wanted[RAILS];
    longint received[RAILS];
    for (int r = 0; r < RAILS; r++) begin
      wanted[r] = 0;
      received[r] = scoreboard.puts_received[r];
    end
    for (int w = 0; w < windows; w++) begin
      for (int rail = 0; rail < RAILS; rail++) begin
        for (int k = 0; k < count; k++) begin
          address = hashed_rail_address(w, rail);
          if (used.exists(address[47:6]))
            continue;
          used[address[47:6]] = 1;
          wanted[scoreboard.steered_rail_of(address[47:6], w)]++;
          u_host.store(address, {random.next64(), random.next64()}, random_enables());
        end
      end
    end

    // six lines of one set, so that two of them open by evicting the oldest
    for (int k = 0; k < 6; k++) begin
      address = set_address(0, 33, 5 * k + 1);
      if (used.exists(address[47:6]) || line_is_open(address[47:6]))
        continue;
      used[address[47:6]] = 1;
      wanted[scoreboard.steered_rail_of(address[47:6], 0)]++;
      u_host.store(address, {random.next64(), random.next64()}, random_enables());
    end
    u_host.wait_idle();
    for (int w = 0; w < windows; w++)
      fence(w);
    for (int r = 0; r < RAILS; r++) begin
      if (scoreboard.puts_received[r] - received[r] != wanted[r])
        fail($sformatf("rail %0d received %0d puts with RAIL_ENABLE 0x%h, expected %0d", r,
                       scoreboard.puts_received[r] - received[r], scoreboard.rail_enable, wanted[r]));
    end
  endtask

  // Each enabled rail of the mask must carry 1/n of the lines within 1/256, and for lines drawn at
  // random within four standard deviations more, while a disabled rail carries none. Returns the
  // shares as text.
  function automatic string check_shares(string what, bit [3:0] mask, longint counts[RAILS], bit sampled);
    int enabled;
    longint total;
    real ideal;
    real margin;
    real share;
    string text;
    enabled = mask == 0 ? RAILS : $countones(mask);
    total = counts[0] + counts[1] + counts[2] + counts[3];
    if (total == 0) begin
      fail($sformatf("%s: no line was counted with RAIL_ENABLE 0x%h", what, mask));
      return "";
    end
    ideal = 1.0 / real'(enabled);
    margin = 1.0 / 256.0;
    if (sampled)
      margin += 4.0 * $sqrt(ideal * (1.0 - ideal) / real'(total));
    text = "";
    for (int r = 0; r < RAILS; r++) begin
      share = real'(counts[r]) / real'(total);
      text = {text, $sformatf(" %0.4f", share)};
      if (mask != 0 && !mask[r] && counts[r] != 0)
        fail($sformatf("%s: disabled rail %0d carried %0d of %0d lines with RAIL_ENABLE 0x%h", what, r, counts[r], total,
                       mask));
      else if ((mask == 0 || mask[r]) && (share < ideal - margin || share > ideal + margin))
        fail($sformatf("%s: rail %0d carried %0.4f of %0d lines with RAIL_ENABLE 0x%h, expected %0.4f within %0.4f", what,
                       r, share, total, mask, ideal, margin));
    end
    return $sformatf("%s of %0d lines%s (1/%0d within %0.4f)", what, total, text, enabled, margin);
  endfunction

  // Lines drawn at random for each mask of rail_masks
  localparam int SHARE_LINES = 384;

  // Every mask against the model's choice of rail and its shares, and the unused bits of the
  // register. For each mask, window 0 opens one line for each value of x = p[31:24], and
  // window 1 opens SHARE_LINES lines drawn at random.
  task automatic test_rail_masks();
    bit [31:0] value;
    bit [3:0] mask;
    bit [41:0] line;
    bit [7:0] x;
    bit [47:0] address;
    bit [47:0] sweep[256];
    bit found[256];
    bit used[bit [41:0]];
    int lines;
    longint steered;
    longint either;
    longint start[2][RAILS];
    longint every_x[RAILS];
    longint drawn[RAILS];
    string every_x_text;
    string drawn_text;
    either = scoreboard.lines_either_rail;
    program_standard_windows();

    // bits [31:4] read 0 and writes to them are ignored
    reg_check(REG_RAIL_ENABLE);
    reg_write(REG_RAIL_ENABLE, 32'hFFFFFFFF);
    reg_read(REG_RAIL_ENABLE, value);
    if (value != 32'h0000000F)
      fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0xFFFFFFFF, expected 0x0000000F", value));
    reg_write(REG_RAIL_ENABLE, 32'hFFFFFFF0);
    reg_read(REG_RAIL_ENABLE, value);
    if (value != 32'h00000000)
      fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0xFFFFFFF0, expected 0", value));

    // a line of window 0 for every value of x
    for (int i = 0; i < 256; i++)
      found[i] = 0;
    for (int index = 0; index < 4096; index++) begin
      line = window_first[0] + 42'(index);
      x = scoreboard.product_byte_of(line, 0);
      if (!found[x])
        sweep[x] = {line, 6'(random.next())};
      found[x] = 1;
    end
    for (int i = 0; i < 256; i++) begin
      if (!found[i])
        fail($sformatf("window 0 has no line with p[31:24] = 0x%02h", i));
    end

    // Masks are visited in an order where each differs from the one before in several bits.
    for (int step = 0; step < 16; step++) begin
      mask = 4'(7 * step + 5);
      reg_write(REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask));
      reg_check(REG_RAIL_ENABLE);
      steered = scoreboard.lines_steered;
      for (int r = 0; r < RAILS; r++) begin
        start[0][r] = scoreboard.window_puts[0][r];
        start[1][r] = scoreboard.window_puts[1][r];
      end

      foreach (sweep[i])
        u_host.store(sweep[i], {random.next64(), random.next64()}, random_enables());
      used.delete();
      lines = 0;
      while (lines < SHARE_LINES) begin
        address = random_address(1);
        if (used.exists(address[47:6]))
          continue;
        used[address[47:6]] = 1;
        u_host.store(address, {random.next64(), random.next64()}, random_enables());
        lines++;
        if (lines % 64 == 0)
          u_host.wait_queue_below(32);
      end
      u_host.wait_idle();
      fence(0);
      fence(1);

      // each line gives one put
      for (int r = 0; r < RAILS; r++) begin
        every_x[r] = scoreboard.window_puts[0][r] - start[0][r];
        drawn[r] = scoreboard.window_puts[1][r] - start[1][r];
      end
      every_x_text = check_shares("every x", mask, every_x, 0);
      drawn_text = check_shares("drawn", mask, drawn, 1);
      $display("rail_masks: RAIL_ENABLE 0x%h: %s; %s", mask, every_x_text, drawn_text);
      if ((mask == 0 || mask == 4'hF) && scoreboard.lines_steered != steered)
        fail($sformatf("%0d lines left their hashed rail with RAIL_ENABLE 0x%h", scoreboard.lines_steered - steered,
                       mask));
    end
    if (scoreboard.lines_either_rail != either)
      fail($sformatf("%0d lines were opened while RAIL_ENABLE was written, none were meant to be",
                     scoreboard.lines_either_rail - either));
    drain();
  endtask

  // A mask change in mid-traffic. Lines open on the rail being disabled still leave there, lines
  // opened after the write never do, acknowledgments held on that rail across the write still
  // count, and once every window is fenced the rail stays silent. The rounds go from four rails
  // to three, three to three, two to three and two to one, and each disables another rail.
  // Lines of the rails that stay enabled move too, since the ranks of the enabled rails change.
  task automatic test_rail_midtraffic();
    bit [3:0] old_masks[RAILS] = '{4'hF, 4'hB, 4'h5, 4'h6};
    bit [3:0] new_masks[RAILS] = '{4'hB, 4'h7, 4'hE, 4'h8};
    int disabled[RAILS] = '{2, 3, 0, 1};
    int rail;
    int left_after;
    int ticket;
    bit [3:0] mask;
    longint steered;
    longint either;
    longint received;
    longint overtaken;
    realtime written;
    apb_transfer_t transfer;
    int held;
    fmw_tb_put open_on_rail[$];
    fmw_tb_put waiting[$];
    program_standard_windows();
    reg_write(REG_FENCE_TIMEOUT, 4000);
    traffic_windows = NUM_WINDOWS;
    for (int round = 0; round < RAILS; round++) begin
      rail = disabled[round];
      mask = new_masks[round];
      overtaken = scoreboard.puts_overtaken;
      reg_write(REG_RAIL_ENABLE, old_masks[round]);
      u_host.gap_percent = 10;
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_ns(random.range(400, 700));
      ack_hold[rail] = 1;
      wait_ns(random.range(100, 300));

      // the write, with its pready as the edge after which no new line may use the rail
      open_on_rail = scoreboard.lines_on_rail(rail);
      steered = scoreboard.lines_steered_from[rail];
      either = scoreboard.lines_either_rail;
      ticket = u_apb.submit(1'b1, REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask), APB_OKAY, 0);
      apb_wait(ticket);
      transfer = u_apb.result(ticket);
      written = transfer.finished;
      wait_ns(random.range(300, 600));
      held = 0;
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        waiting = scoreboard.unacked_puts(w);
        foreach (waiting[i])
          held += waiting[i].received && waiting[i].rail == 2'(rail);
      end
      if (held == 0)
        fail($sformatf("no acknowledgment was held on rail %0d across the write", rail));
      ack_hold[rail] = 0;
      wait_ns(random.range(200, 400));
      traffic_on = 0;
      u_host.wait_idle();

      // fences move every open line off the rail
      for (int w = 0; w < NUM_WINDOWS; w++)
        fence(w);
      left_after = 0;
      foreach (open_on_rail[i]) begin
        if (!open_on_rail[i].received)
          fail($sformatf("put of %s, open on rail %0d before the write, was not delivered by the fences",
                         scoreboard.describe(open_on_rail[i]), rail));
        else if (open_on_rail[i].rail != 2'(rail))
          fail($sformatf("put of %s was opened on rail %0d and left on another", scoreboard.describe(open_on_rail[i]),
                         rail));
        else if (open_on_rail[i].arrived_at > written)
          left_after++;
      end
      $display("rail_midtraffic: rail %0d, RAIL_ENABLE 0x%h to 0x%h at %0.1f ns: %0d lines open on the rail, %0d left after the write, %0d lines steered off it, %0d opened while it was written, %0d acknowledgments held, %0d puts overtaken by their own line",
               rail, old_masks[round], mask, written, open_on_rail.size(), left_after,
               scoreboard.lines_steered_from[rail] - steered, scoreboard.lines_either_rail - either, held,
               scoreboard.puts_overtaken - overtaken);
      if (left_after == 0)
        fail($sformatf("no line open on rail %0d left after the write of RAIL_ENABLE, so nothing was checked", rail));
      if (scoreboard.lines_steered_from[rail] == steered)
        fail($sformatf("no line hashed to rail %0d after the write of RAIL_ENABLE, so nothing was checked", rail));
      check_outstanding();

      // no put reaches the rail once every window was fenced
      received = scoreboard.puts_received[rail];
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_ns(random.range(400, 600));
      traffic_on = 0;
      u_host.wait_idle();
      for (int w = 0; w < NUM_WINDOWS; w++)
        fence(w);
      if (scoreboard.puts_received[rail] != received)
        fail($sformatf("rail %0d received %0d puts after every window was fenced with it disabled", rail,
                       scoreboard.puts_received[rail] - received));
      check_outstanding();
    end
    check_status();
    drain();
  endtask

  // The mask at 0 keeps the hashed rail of every line, also when it is written in mid-traffic.
  task automatic test_rail_zero();
    longint received[RAILS];
    program_standard_windows();
    traffic_windows = NUM_WINDOWS;
    reg_write(REG_RAIL_ENABLE, 32'h8);
    u_host.gap_percent = 10;
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_ns(random.range(400, 600));
    reg_write(REG_RAIL_ENABLE, 32'hFFFFFFF0);
    reg_check(REG_RAIL_ENABLE);
    for (int r = 0; r < RAILS; r++)
      received[r] = scoreboard.puts_received[r];
    wait_ns(random.range(400, 600));
    traffic_on = 0;
    u_host.wait_idle();

    // random stores, evictions and fences
    for (int round = 0; round < 8; round++) begin
      u_host.gap_percent = random.range(0, 40);
      repeat (random.range(100, 250))
        random_store(random.range(0, 3));
      if (random.chance(50))
        u_host.fence(4'(random.range(0, NUM_WINDOWS - 1)));
      u_host.wait_queue_below(20);
    end
    u_host.wait_idle();
    for (int w = 0; w < NUM_WINDOWS; w++)
      fence(w);
    puts_on_every_rail(NUM_WINDOWS, 3);
    for (int r = 0; r < RAILS; r++) begin
      if (scoreboard.puts_received[r] == received[r])
        fail($sformatf("rail %0d received no put with RAIL_ENABLE at 0", r));
    end
    $display("rail_zero: puts received %0d %0d %0d %0d, %0d lines opened while RAIL_ENABLE was written",
             scoreboard.puts_received[0], scoreboard.puts_received[1], scoreboard.puts_received[2],
             scoreboard.puts_received[3], scoreboard.lines_either_rail);
    drain();
  endtask

  // A core reset and presetn alone in mid-traffic, each followed by an access in the first pclk cycle
  // after it. The core reset returns RAIL_ENABLE to 0xF, presetn keeps it.
  task automatic test_rail_resets();
    bit [31:0] value;
    bit [31:0] written;
    bit [3:0] mask;
    bit core;
    bit first_write;
    bit error;
    bit dropped;
    string kind;
    program_standard_windows(2);
    for (int i = 0; i < 4; i++) begin
      core = i % 2 == 0;
      first_write = i >= 2;
      kind = core ? "core reset" : "APB reset";
      mask = 4'hF & ~(4'b0001 << random.range(0, 3));
      if (i == 1)
        mask = 4'b0101;
      reg_write(REG_RAIL_ENABLE, mask);
      u_host.gap_percent = 10;
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_ns(random.range(300, 600));

      if (core) begin
        for (int r = 0; r < RAILS; r++)
          ack_hold[r] = 1;
        wait_ns(random.range(50, 200));
        wait_transfer(0, i, 0);
        traffic_on = 0;
        core_reset(CORE_RESET_NS);
        for (int r = 0; r < RAILS; r++)
          ack_hold[r] = 0;
        mask = RAIL_ENABLE_RESET;
      end else begin
        fork
          reg_read_any(REG_RAIL_ENABLE);
        join_none
        repeat (random.range(1, 3))
          @(posedge pclk);
        #(real'(random.range(0, 9000)) / 1000.0);
        apb_reset(APB_RESET_NS);
      end

      // first access
      written = (random.next() & 32'hFFFFFFF0) | 32'(random.range(1, 14));
      apb_access(first_write, REG_RAIL_ENABLE, written, value, error, dropped);
      if (dropped)
        fail($sformatf("%s of RAIL_ENABLE in the first cycle after the %s got no response",
                       first_write ? "write" : "read", kind));
      else if (!first_write && !error && value != 32'(mask))
        fail($sformatf("RAIL_ENABLE reads 0x%08h in the first cycle after the %s, expected 0x%08h", value, kind,
                       32'(mask)));
      else if (error)
        $display("rail_resets: the access in the first cycle after the %s ended with apb_pslverr", kind);
      reg_check(REG_RAIL_ENABLE);

      if (!core) begin
        wait_ns(random.range(200, 400));
        traffic_on = 0;
      end
      u_host.wait_idle();
      if (core)
        program_standard_windows(2);

      // rail choice of the mask that stands now
      for (int w = 0; w < 2; w++)
        fence(w);
      puts_on_every_rail(2, 3);
    end
    check_status();
    drain();
  endtask

  // A core reset that asserts delay ns after a write of RAIL_ENABLE is submitted (before it when
  // negative). The write ends with apb_pslverr, or with its normal result when it was answered
  // before the reset or began after it. The register reads 0xF after the reset unless the write
  // began after it. The outcome is 0 for a write answered before the reset, 1 for apb_pslverr and 2
  // for a write performed after the reset.
  task automatic rail_write_across_core_reset(realtime delay, output int outcome);
    bit [3:0] mask;
    bit [3:0] expected;
    bit [31:0] value;
    int ticket;
    apb_transfer_t transfer;
    realtime reset_start;
    realtime reset_end;
    mask = 4'(random.range(1, 14));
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
        ticket = u_apb.submit(1'b1, REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask), APB_EITHER, 0);
        apb_wait(ticket);
      end
    join
    transfer = u_apb.result(ticket);

    expected = RAIL_ENABLE_RESET;
    outcome = 1;
    if (transfer.dropped) begin
      fail("write of RAIL_ENABLE across the core reset got no response");
    end else if (transfer.error) begin
      // The APB side sees the end of the core reset up to two pclk edges late.
      if (transfer.finished < reset_start || transfer.started > reset_end + 2.5 * PCLK_PERIOD)
        fail($sformatf("write of RAIL_ENABLE from %0.1f to %0.1f ns ended with apb_pslverr, the core reset lasted from %0.1f to %0.1f ns",
                       transfer.started, transfer.finished, reset_start, reset_end));
    end else if (transfer.finished < reset_start + PCLK_PERIOD) begin
      // The reset sets the register again after a write answered before it, also when the bench
      // judged the write a little later and took its value.
      scoreboard.rail_enable = RAIL_ENABLE_RESET;
      outcome = 0;
    end else if (transfer.started > reset_end - PCLK_PERIOD) begin
      expected = mask;
      outcome = 2;
    end else begin
      fail($sformatf("write of RAIL_ENABLE from %0.1f to %0.1f ns ended without apb_pslverr, the core reset lasted from %0.1f to %0.1f ns",
                     transfer.started, transfer.finished, reset_start, reset_end));
    end

    if ($realtime < reset_end + 3 * PCLK_PERIOD)
      wait_ns(reset_end + 3 * PCLK_PERIOD - $realtime);
    reg_read(REG_RAIL_ENABLE, value);
    if (value != 32'(expected))
      fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h from %0.1f to %0.1f ns and a core reset from %0.1f to %0.1f ns, expected 0x%h",
                     value, mask, transfer.started, transfer.finished, reset_start, reset_end, expected));
    reg_check(REG_RAIL_ENABLE);
  endtask

  // Core resets around writes of RAIL_ENABLE, from after the write to before it. Twice, lines are
  // opened under the value read back once the port sides have left their quiet period.
  task automatic test_rail_write_reset();
    int outcome;
    int counts[3];
    counts = '{0, 0, 0};
    for (int phase = 0; phase < 14; phase++) begin
      rail_write_across_core_reset(-56.0 + 10.5 * real'(phase) + real'(random.range(0, 999)) / 1000.0, outcome);
      counts[outcome]++;
      if (phase % 7 == 6) begin
        program_standard_windows(2);
        puts_on_every_rail(2, 2);
      end
    end
    $display("rail_write_reset: %0d writes answered before the core reset, %0d ended with apb_pslverr, %0d performed after it",
             counts[0], counts[1], counts[2]);
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
      fail("the core resets did not fall before, during and after the writes");
    drain();
  endtask

  // A write of RAIL_ENABLE cut by presetn, which falls cut ns after the write's setup phase
  // begins. The APB side raises its request at the first pclk edge of the access phase, 19 ns
  // after the setup phase begins, since the requester drives 1 ns after an edge. The write is
  // performed when presetn falls after that edge and lost when it falls before.
  task automatic rail_write_cut_by_presetn(realtime cut, output int outcome);
    bit [3:0] old_value;
    bit [3:0] mask;
    bit [31:0] value;
    int ticket;
    apb_transfer_t transfer;
    realtime fell;
    realtime request_edge;
    old_value = scoreboard.rail_enable;
    mask = 4'(random.range(0, 15));
    if (mask == old_value)
      mask = ~old_value;
    @(posedge pclk);
    #(0.5);
    ticket = u_apb.submit(1'b1, REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask), APB_EITHER, 0);
    wait_ns(10.5 + cut);
    fell = $realtime;
    apb_reset(APB_RESET_NS);
    apb_wait(ticket);
    transfer = u_apb.result(ticket);
    request_edge = transfer.started + 2 * PCLK_PERIOD - 1.0;

    // read back, as firmware does after presetn
    reg_read(REG_RAIL_ENABLE, value);

    // A write that the requester began after presetn, or that ended before it, completes.
    outcome = 2;
    if (!transfer.dropped) begin
      if (transfer.error)
        fail($sformatf("write of RAIL_ENABLE from %0.1f ns ended with apb_pslverr, presetn fell at %0.1f ns",
                       transfer.started, fell));
      else if (value != 32'(mask))
        fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h that completed, expected 0x%h", value, mask, mask));
    end else if (fell < request_edge - 0.5) begin
      outcome = 0;
      if (value != 32'(old_value))
        fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h cut by presetn at %0.1f ns, before the request at %0.1f ns; expected 0x%h",
                       value, mask, fell, request_edge, old_value));
    end else if (fell > request_edge + 0.5) begin
      outcome = 1;
      if (value != 32'(mask))
        fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h cut by presetn at %0.1f ns, after the request at %0.1f ns; expected 0x%h",
                       value, mask, fell, request_edge, mask));
    end else if (value != 32'(old_value) && value != 32'(mask)) begin
      fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h cut by presetn at the request edge, expected 0x%h or 0x%h",
                     value, mask, old_value, mask));
    end
    scoreboard.rail_enable_settled(value[3:0]);
  endtask

  // Writes of RAIL_ENABLE cut by presetn in each part of the transfer, with stores running, so
  // that lines open under either value while the outcome is unknown and under the value read
  // back after it.
  task automatic test_rail_write_cut();
    int outcome;
    int counts[3];
    counts = '{0, 0, 0};
    program_standard_windows();
    u_host.gap_percent = 60;
    traffic_on = 1;
    fork
      traffic();
    join_none
    for (int i = 0; i < 14; i++) begin
      rail_write_cut_by_presetn(-3.5 + 3.0 * real'(i) + real'(random.range(0, 99)) / 1000.0, outcome);
      counts[outcome]++;
      wait_ns(random.range(50, 200));
    end
    traffic_on = 0;
    u_host.wait_idle();
    $display("rail_write_cut: %0d writes lost, %0d performed after the request, %0d ended or began outside presetn",
             counts[0], counts[1], counts[2]);
    if (counts[0] == 0 || counts[1] == 0)
      fail("presetn did not fall both before and after the request of a write");
    for (int w = 0; w < NUM_WINDOWS; w++)
      fence(w);
    puts_on_every_rail(NUM_WINDOWS, 2);
    drain();
  endtask

  // An access of RAIL_ENABLE, with core_rst_n rising release_delay ns after the access's setup phase
  // begins (before it when negative). The APB side sees the core side out of reset at the second
  // pclk edge after core_rst_n rises, and an access whose access phase is first sampled at or before
  // that edge ends with apb_pslverr: a read returns 0 and a write changes nothing.
  task automatic access_at_core_release(bit write, realtime release_delay, output bit refused);
    bit [3:0] mask;
    bit [31:0] value;
    int ticket;
    int reset_event;
    apb_transfer_t transfer;
    realtime second_edge;
    realtime sampled;
    u_host.wait_idle();
    core_rst_n = 0;
    reset_event = scoreboard.core_reset_asserted();
    u_host.flush_queue();
    wait_ns(10);
    scoreboard.core_reset_settled(reset_event);
    wait_ns(CORE_RESET_NS);
    mask = 4'(random.range(1, 14));
    @(posedge pclk);
    #(0.5);
    ticket = u_apb.submit(write, REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask), APB_EITHER, 0);
    wait_ns(10.5 + release_delay);
    core_rst_n = 1;
    @(posedge pclk);
    @(posedge pclk);
    second_edge = $realtime;
    apb_wait(ticket);
    transfer = u_apb.result(ticket);
    sampled = transfer.started + 2 * PCLK_PERIOD - 1.0;
    refused = sampled < second_edge + 0.1;
    if (transfer.dropped)
      fail("access of RAIL_ENABLE at the end of the core reset got no response");
    else if (transfer.error != refused)
      fail($sformatf("%s of RAIL_ENABLE sampled at %0.1f ns, with the core reset seen released at %0.1f ns, ended %s apb_pslverr",
                     write ? "write" : "read", sampled, second_edge, transfer.error ? "with" : "without"));
    else if (!write && !refused && transfer.data != 32'(RAIL_ENABLE_RESET))
      fail($sformatf("RAIL_ENABLE reads 0x%08h in the first access after the core reset", transfer.data));
    reg_check(REG_RAIL_ENABLE);
  endtask

  // The first APB access after a core reset, with the reset's end placed in each part of the pclk
  // cycles around the access's setup phase
  task automatic test_rail_first_access();
    bit refused;
    int counts[2];
    counts = '{0, 0};
    for (int i = 0; i < 16; i++) begin
      access_at_core_release(i % 2 == 1, -10.3 + 1.3 * real'(i) + real'(random.range(0, 99)) / 1000.0, refused);
      counts[refused]++;
    end
    $display("rail_first_access: %0d accesses ended with apb_pslverr, %0d completed", counts[1], counts[0]);
    if (counts[0] == 0 || counts[1] == 0)
      fail("the accesses after a core reset ended alike, so the reset was not placed around them");
    reg_write(REG_RAIL_ENABLE, 4'h6);
    reg_check(REG_RAIL_ENABLE);
    drain();
  endtask

  // A window with a node count of 0 gives a product of 0, so every new line of it takes node
  // NODE_BASE and the lowest enabled rail, which is rail 0 with every rail or none enabled.
  task automatic test_rail_node_zero();
    bit [3:0] mask;
    int lowest;
    longint received[RAILS];
    longint total;
    program_standard_windows();
    program_window(1, 42'h0_0080_0000, 4096, 32'h7F4A7C15, 16'd4321, 16'd0);
    u_host.gap_percent = 10;
    for (int step = 0; step < 16; step++) begin
      mask = 4'(5 * step + 3);
      reg_write(REG_RAIL_ENABLE, mask);
      lowest = 0;
      for (int r = RAILS - 1; r >= 0; r--) begin
        if (mask[r])
          lowest = r;
      end
      for (int r = 0; r < RAILS; r++)
        received[r] = scoreboard.window_puts[1][r];
      repeat (20)
        random_store(1);
      u_host.wait_idle();
      fence(1);
      total = 0;
      for (int r = 0; r < RAILS; r++) begin
        total += scoreboard.window_puts[1][r] - received[r];
        if (r != lowest && scoreboard.window_puts[1][r] != received[r])
          fail($sformatf("window with node count 0 sent %0d puts on rail %0d with RAIL_ENABLE 0x%h, all must go to rail %0d",
                         scoreboard.window_puts[1][r] - received[r], r, mask, lowest));
      end
      if (total == 0)
        fail($sformatf("window with node count 0 sent no put with RAIL_ENABLE 0x%h", mask));
    end
    drain();
  endtask

  // The procedure of "Taking a rail out", first to take rail 2 out and then to put it back. Before
  // each write, some lines whose rail the write changes are evicted while their old rail is in its
  // quiet period after a port reset, so that their puts still wait there when the register is
  // written. Once those lines have been opened again and evicted, every put must have arrived after
  // the older puts of its own line, on whatever rail.
  task automatic test_rail_out();
    bit [3:0] old_masks[2] = '{4'hF, 4'hB};
    bit [3:0] new_masks[2] = '{4'hB, 4'hF};
    int lagging;
    int rail;
    int waiting;
    bit clash;
    bit [41:0] line;
    bit [47:0] address;
    bit [47:0] moving[$];
    fmw_tb_put first_put[$];
    fmw_tb_put second_put[$];
    longint overtaken;
    program_standard_windows(2);
    for (int round = 0; round < 2; round++) begin
      reg_write(REG_RAIL_ENABLE, old_masks[round]);
      for (int w = 0; w < NUM_WINDOWS; w++)
        fence(w);
      overtaken = scoreboard.puts_overtaken;

      // lines of window 0, each alone in its set, whose rail the write changes, all from one rail
      moving.delete();
      lagging = -1;
      for (int tries = 0; tries < 4096 && moving.size() < 4; tries++) begin
        address = random_address(0);
        line = address[47:6];
        rail = scoreboard.steered_rail_of(line, 0);
        clash = rail == spread_rail(scoreboard.product_byte_of(line, 0), new_masks[round]) || (lagging >= 0 && rail != lagging);
        foreach (moving[i])
          clash |= moving[i][11:6] == address[11:6];
        if (clash)
          continue;
        lagging = rail;
        moving.push_back(address);
      end
      if (moving.size() < 4)
        fail($sformatf("window 0 has too few lines that move from rail %0d from RAIL_ENABLE 0x%h to 0x%h", lagging,
                       old_masks[round], new_masks[round]));

      // The lines are evicted by four more lines of their sets while their rail is quiet.
      port_reset(lagging, PORT_RESET_NS);
      first_put.delete();
      foreach (moving[i]) begin
        u_host.store(moving[i], {random.next64(), random.next64()}, random_enables());
        u_host.wait_idle();
        first_put.push_back(open_line(moving[i][47:6]));
        for (int k = 1; k <= WAYS; k++)
          u_host.store(set_address(1, moving[i][11:6], k), {random.next64(), random.next64()}, random_enables());
      end
      repeat (100)
        random_store(1);

      // 1. the host stops its stores; 2. firmware writes RAIL_ENABLE
      u_host.wait_idle();
      waiting = 0;
      foreach (first_put[i])
        waiting += !first_put[i].received;
      reg_write(REG_RAIL_ENABLE, new_masks[round]);

      // 3. the host fences every window; 4. the host resumes its stores
      for (int w = 0; w < NUM_WINDOWS; w++)
        fence(w);
      second_put.delete();
      foreach (moving[i]) begin
        u_host.store(moving[i], {random.next64(), random.next64()}, random_enables());
        u_host.wait_idle();
        second_put.push_back(open_line(moving[i][47:6]));
        for (int k = 1; k <= WAYS; k++)
          u_host.store(set_address(1, moving[i][11:6], WAYS + k), {random.next64(), random.next64()},
                       random_enables());
      end
      repeat (100)
        random_store(1);
      u_host.wait_idle();
      for (int w = 0; w < NUM_WINDOWS; w++)
        fence(w);

      foreach (moving[i]) begin
        if (first_put[i] == null || second_put[i] == null)
          continue;
        if (first_put[i].rail == second_put[i].rail)
          fail($sformatf("line 0x%011h stayed on rail %0d from RAIL_ENABLE 0x%h to 0x%h", moving[i][47:6],
                         first_put[i].rail, old_masks[round], new_masks[round]));
        else if (!first_put[i].received || !second_put[i].received || second_put[i].arrived_at < first_put[i].arrived_at)
          fail($sformatf("put of %s on rail %0d did not arrive before the next put of its line on rail %0d",
                         scoreboard.describe(first_put[i]), first_put[i].rail, second_put[i].rail));
      end
      $display("rail_out: RAIL_ENABLE 0x%h to 0x%h with rail %0d quiet: %0d of %0d puts of moving lines waited there at the write, %0d puts overtaken by their own line",
               old_masks[round], new_masks[round], lagging, waiting, moving.size(), scoreboard.puts_overtaken - overtaken);
      if (waiting == 0)
        fail($sformatf("no put waited on rail %0d when RAIL_ENABLE was written, so nothing was checked", lagging));
      if (scoreboard.puts_overtaken != overtaken)
        fail($sformatf("%0d puts arrived after a newer put of their own line; the last: %s",
                       scoreboard.puts_overtaken - overtaken, scoreboard.last_overtaken));
    end
    drain();
  endtask

  // The scoreboard's entry of an open line, under window w or any window
  function automatic fmw_tb_put open_line(bit [41:0] line, int w = -1);
    fmw_tb_put entry;
    for (int way = 0; way < WAYS; way++) begin
      entry = scoreboard.lines[line[5:0]][way];
      if (entry != null && entry.line == line && (w < 0 || entry.window == 4'(w)))
        return entry;
    end
    fail($sformatf("line 0x%011h is not open%s", line, w < 0 ? "" : $sformatf(" under window %0d", w)));
    return null;
  endfunction

  // A port reset in the cycle after a fence is taken, on the rail of the fence's only put.
  // Acknowledgments take 1,000 port_clk cycles, so the fence ends inside FENCE_TIMEOUT only if its
  // timer waits until the put leaves after the quiet period. A second fence must then wait for the
  // acknowledgment of its own put, and not take a late one of the first.
  task automatic test_fence_port_reset();
    int w;
    int rail;
    bit [31:0] value;
    bit [47:0] address[2];
    fmw_tb_put put[2];
    program_standard_windows(2);
    reg_write(REG_FENCE_TIMEOUT, 2000);
    for (int r = 0; r < RAILS; r++)
      set_ack_delay(r, 1000, 1000);
    w = random.range(0, 1);
    rail = random.range(0, RAILS - 1);
    foreach (address[k]) begin
      do
        address[k] = random_address(w);
      while (scoreboard.rail_of(address[k][47:6], w) != 2'(rail) || (k == 1 && address[1][47:6] == address[0][47:6]));
    end
    wait_ns(QUIET_NS);

    u_host.store(address[0], {random.next64(), random.next64()}, 16'hFFFF);
    u_host.wait_idle();
    put[0] = open_line(address[0][47:6], w);
    fork
      fence(w);
      begin
        do
          @(negedge core_clk);
        while (!u_host.fence_blocking);
        @(posedge core_clk);
        #0.1;
        port_reset(rail, PORT_RESET_NS);

        // The walk cannot have reached the line when the reset asserts, so its put is still in the
        // engine and must leave after the quiet period. Nothing had left on the rail, so the reset
        // clears no count and flags no loss.
        put[0].lost_event = 0;
        scoreboard.window_lost_unknown[w] = 0;
        scoreboard.irq_unknown &= ~IRQ_PUTS_LOST;
      end
    join

    // second fence
    u_host.store(address[1], {random.next64(), random.next64()}, 16'hFFFF);
    u_host.wait_idle();
    put[1] = open_line(address[1][47:6], w);
    fence(w);
    reg_read(REG_IRQ_STATUS, value);
    if ((value[4:0] & IRQ_FENCE_TIMEOUT) != 0)
      fail($sformatf("IRQ_STATUS reads 0x%02h after fences of window %0d across a port reset of rail %0d", value, w, rail));
    if (put[0] != null && put[1] != null)
      $display("fence_port_reset: window %0d, rail %0d, puts arrived at %0.1f and %0.1f ns", w, rail, put[0].arrived_at,
               put[1].arrived_at);
    check_status();
    drain();
  endtask

  // Window 0 lies inside window 1. A store opens a line under window 0, window 0 is disabled, and a
  // second store to the line then matches window 1 alone, so it must open the line again under
  // window 1 and leave the first store's bytes to window 0. In the last two rounds the line's set is
  // already full, and the second store evicts the set's oldest line.
  task automatic test_window_overlap();
    bit [41:0] first;
    bit [41:0] line;
    fmw_tb_put inner;
    fmw_tb_put outer;
    for (int round = 0; round < 4; round++) begin
      first = {4'(round + 1), 27'(random.next()), 11'd0};
      program_window(1, first, 2048, random.next(), 16'(random.next()), 16'(random.range(1, 65535)));
      program_window(0, first, 512, random.next(), 16'(random.next()), 16'(random.range(1, 65535)));
      line = first + 42'(random.range(0, 511));
      if (round >= 2) begin
        for (int k = 0; k < WAYS - 1; k++)
          u_host.store({line + 42'(512 + 64 * k), 6'(random.next())}, {random.next64(), random.next64()},
                       random_enables());
      end
      u_host.store({line, 6'(random.next())}, {random.next64(), random.next64()}, 16'h00FF);
      u_host.wait_idle();
      inner = open_line(line, 0);
      reg_write(12'(4 * WIN_CTRL), 0);
      u_host.store({line, 2'd1, 4'(random.next())}, {random.next64(), random.next64()}, 16'hFFFF);
      u_host.wait_idle();
      outer = open_line(line, 1);

      fence(1);
      if (outer != null && !outer.received)
        fail($sformatf("fence of window 1 sent no put of line 0x%011h", line));
      fence(0);
      if (inner != null && !inner.received)
        fail($sformatf("fence of window 0 sent no put of line 0x%011h", line));
    end
    drain();
  endtask
