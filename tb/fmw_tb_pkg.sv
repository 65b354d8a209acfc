`timescale 1ns/1ps
// Testbench types, reference functions, knobs and scoreboard for fmw_top
package fmw_tb_pkg;

  // sizes of the planned configuration
  localparam int NUM_WINDOWS = 4;
  localparam int RAILS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int ACK_QUIET_CYCLES = 1024;

  // register map
  localparam bit [11:0] REG_ID = 12'h400;
  localparam bit [11:0] REG_FENCE_TIMEOUT = 12'h404;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h408;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h40C;
  localparam bit [11:0] REG_CRC_ERRORS = 12'h410;
  localparam bit [11:0] REG_RAIL_ENABLE = 12'h414;
  localparam int WIN_BASE_LO = 0;
  localparam int WIN_BASE_HI = 1;
  localparam int WIN_LIMIT_LO = 2;
  localparam int WIN_LIMIT_HI = 3;
  localparam int WIN_SEED = 4;
  localparam int WIN_NODES = 5;
  localparam int WIN_CTRL = 6;
  localparam int WIN_STATUS = 7;
  localparam bit [11:0] WINDOW_SPACE = 12'(32 * NUM_WINDOWS);
  localparam bit [31:0] ID_VALUE = {8'd0, 8'd16, 8'd12, 8'(NUM_WINDOWS)};
  localparam bit [31:0] FENCE_TIMEOUT_RESET = 32'd65536;
  localparam bit [3:0] RAIL_ENABLE_RESET = 4'hF;

  // IRQ_STATUS bits
  localparam bit [4:0] IRQ_NO_WINDOW = 5'b00001;
  localparam bit [4:0] IRQ_FENCE_TIMEOUT = 5'b00010;
  localparam bit [4:0] IRQ_ACK_UNDERFLOW = 5'b00100;
  localparam bit [4:0] IRQ_PUTS_LOST = 5'b01000;
  localparam bit [4:0] IRQ_CRC_ERROR = 5'b10000;

  // Largest number of puts that one port reset may drop: sixteen beat slots inside the
  // partition hold five puts and a part, and one more can be on the rail.
  localparam int PORT_RESET_MAX_LOST = 7;

  // Slack between a put leaving on a link and its last flit at the rail, in core cycles
  localparam int LINK_SLACK_CYCLES = 60;

  // Reflected CRC-32 over the first BYTES bytes of a flit, byte 0 first, each byte LSB first
  function automatic bit [31:0] crc_update(input bit [31:0] crc, input bit [255:0] flit, input int bytes);
    for (int i = 0; i < 8 * bytes; i++) begin
      if (crc[0] ^ flit[i])
        crc = (crc >> 1) ^ 32'hEDB88320;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic bit [31:0] put_crc(input bit [255:0] first, input bit [255:0] second, input bit [255:0] header);
    bit [31:0] crc;
    crc = crc_update(32'hFFFFFFFF, first, 32);
    crc = crc_update(crc, second, 32);
    crc = crc_update(crc, header, 28);
    return ~crc;
  endfunction

  function automatic bit [31:0] ack_crc(input bit [255:0] flit);
    return ~crc_update(32'hFFFFFFFF, flit, 28);
  endfunction

  // destination hash and multiply-high
  function automatic bit [31:0] line_hash(input bit [41:0] line, input bit [31:0] seed);
    bit [31:0] x;
    x = line[31:0] ^ {22'd0, line[41:32]} ^ seed;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x ^ (x << 24);
    return x;
  endfunction

  function automatic bit [47:0] hash_product(input bit [41:0] line, input bit [31:0] seed, input bit [15:0] node_count);
    return 48'(line_hash(line, seed)) * 48'(node_count);
  endfunction

  function automatic bit [1:0] line_rail(input bit [41:0] line, input bit [31:0] seed, input bit [15:0] node_count);
    bit [47:0] product;
    product = hash_product(line, seed, node_count);
    return product[31:30];
  endfunction

  function automatic bit [7:0] product_byte(input bit [41:0] line, input bit [31:0] seed, input bit [15:0] node_count);
    bit [47:0] product;
    product = hash_product(line, seed, node_count);
    return product[31:24];
  endfunction

  // Rail of a new line from x = p[31:24]: the hashed rail x[7:6] with every rail or none enabled,
  // else enabled rail number floor(n * x / 256), counted upwards from rail 0, of the n enabled.
  function automatic bit [1:0] spread_rail(input bit [7:0] x, input bit [3:0] enables);
    int count;
    int rank;
    int seen;
    bit [1:0] rail;
    count = $countones(enables);
    rail = x[7:6];
    if (count != 0 && count != RAILS) begin
      rank = count * int'(x) / 256;
      seen = 0;
      for (int candidate = 0; candidate < RAILS; candidate++) begin
        if (enables[candidate]) begin
          if (seen == rank)
            rail = 2'(candidate);
          seen++;
        end
      end
    end
    return rail;
  endfunction

  // what an APB transfer must end with
  typedef enum {
    APB_OKAY,
    APB_SLVERR,
    APB_EITHER
  } apb_outcome_t;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    apb_outcome_t outcome;
    bit [31:0] compare_mask;
    bit error;
    bit dropped;
    realtime started;
    realtime finished;
  } apb_transfer_t;

  // xorshift generator, so that a seed gives the same traffic in every simulator
  class fmw_tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function bit [63:0] next64();
      bit [31:0] high;
      high = next();
      return {high, next()};
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction
  endclass

  // An open line of the directory, and later the put that evicts it
  class fmw_tb_put;
    int id;
    bit [41:0] line;
    bit [511:0] data;
    bit [63:0] mask;
    bit [15:0] node;
    bit [3:0] window;
    bit [1:0] rail;
    bit [1:0] hashed_rail;
    bit [7:0] product_byte;
    bit [3:0] rail_enable;
    bit [3:0] other_rail_enable;
    bit [1:0] other_rail;
    bit either_rail;
    realtime evicted_at;
    realtime arrived_at;
    bit received;
    bit excused;
    bit excused_by_timeout;
    int lost_event;

    function new();
      id = 0;
      line = 0;
      data = 0;
      mask = 0;
      node = 0;
      window = 0;
      rail = 0;
      hashed_rail = 0;
      product_byte = 0;
      rail_enable = RAIL_ENABLE_RESET;
      other_rail_enable = RAIL_ENABLE_RESET;
      other_rail = 0;
      either_rail = 0;
      evicted_at = 0;
      arrived_at = 0;
      received = 0;
      excused = 0;
      excused_by_timeout = 0;
      lost_event = 0;
    endfunction
  endclass

  typedef fmw_tb_put fmw_tb_queue[$];

  // An acknowledgment flit waiting to be driven by a rail model
  class fmw_tb_ack;
    longint due;
    fmw_tb_put put;
    bit [3:0] window;

    function new();
      due = 0;
      put = null;
      window = 0;
    endfunction
  endclass

  // rail model knobs, set by the tests
  int ack_delay_min[RAILS];
  int ack_delay_max[RAILS];
  bit ack_hold[RAILS];
  int ack_bad_next[RAILS];

  // Acknowledgments to inject, as {quiet, bad CRC, window}. One marked quiet is sent in a quiet
  // period, so the design must ignore it.
  bit [5:0] ack_inject[RAILS][$];

  class fmw_tb_scoreboard;
    // register mirror
    bit [31:0] window_regs[NUM_WINDOWS][8];
    bit [31:0] fence_timeout;
    bit [4:0] irq_enable;
    bit [4:0] irq_status;
    bit [4:0] irq_unknown;
    bit window_lost[NUM_WINDOWS];
    bit window_lost_unknown[NUM_WINDOWS];
    int crc_errors[RAILS];

    // RAIL_ENABLE, and the value of a write to it that is in flight on the APB side. A line
    // opened while such a write is in flight may take its rail from either value.
    bit [3:0] rail_enable;
    bit rail_enable_moving;
    bit [3:0] rail_enable_next;

    // directory
    fmw_tb_put lines[SETS][WAYS];
    int age[SETS][$];

    // puts
    fmw_tb_put expected[RAILS][$];
    fmw_tb_put unacked[NUM_WINDOWS][int];
    int next_id;
    realtime last_receive[NUM_WINDOWS];
    realtime last_ack[NUM_WINDOWS][RAILS];

    // fence in progress
    bit fence_pending;
    int fence_window;
    realtime fence_time;
    realtime core_period;

    // resets seen by the scoreboard
    int reset_events;
    bit event_is_port[int];
    int lost_by_event[int];

    // model flits that the rails must send, in order
    bit compare_flits;
    bit [255:0] expected_flits[RAILS][$];
    longint flits_compared[RAILS];

    // statistics
    int errors;
    longint stores_taken;
    longint stores_dropped;
    longint fences_taken;
    longint puts_evicted;
    longint puts_received[RAILS];
    longint window_puts[NUM_WINDOWS][RAILS];
    longint puts_reordered;
    longint puts_lost;
    longint lines_steered;
    longint lines_steered_from[RAILS];
    longint lines_either_rail;

    // Newest put received of each line, for the order of a line's puts across rails, which
    // the interface leaves open once RAIL_ENABLE has changed
    int newest_put[bit [41:0]];
    longint puts_overtaken;
    string last_overtaken;

    function new(realtime period);
      core_period = period;
      next_id = 0;
      fence_pending = 0;
      reset_events = 0;
      compare_flits = 0;
      errors = 0;
      stores_taken = 0;
      stores_dropped = 0;
      fences_taken = 0;
      puts_evicted = 0;
      puts_reordered = 0;
      puts_lost = 0;
      lines_steered = 0;
      lines_either_rail = 0;
      puts_overtaken = 0;
      last_overtaken = "";
      for (int r = 0; r < RAILS; r++) begin
        puts_received[r] = 0;
        flits_compared[r] = 0;
        lines_steered_from[r] = 0;
        for (int w = 0; w < NUM_WINDOWS; w++)
          window_puts[w][r] = 0;
      end
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        last_receive[w] = 0;
        for (int r = 0; r < RAILS; r++)
          last_ack[w][r] = 0;
      end
      reset_registers();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    endfunction

    function void reset_registers();
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        for (int index = 0; index < 8; index++)
          window_regs[w][index] = 0;
        window_lost[w] = 0;
        window_lost_unknown[w] = 0;
      end
      fence_timeout = FENCE_TIMEOUT_RESET;
      irq_enable = 0;
      irq_status = 0;
      irq_unknown = 0;
      for (int r = 0; r < RAILS; r++)
        crc_errors[r] = 0;
      rail_enable = RAIL_ENABLE_RESET;
      rail_enable_moving = 0;
    endfunction

    // registers

    function bit [31:0] window_field_mask(int index);
      case (index)
        WIN_BASE_LO, WIN_LIMIT_LO: return 32'hFFFFFFC0;
        WIN_BASE_HI, WIN_LIMIT_HI: return 32'h0000FFFF;
        WIN_CTRL: return 32'h00000001;
        WIN_STATUS: return 32'h00000000;
        default: return 32'hFFFFFFFF;
      endcase
    endfunction

    function void register_written(bit [11:0] address, bit [31:0] data);
      int w;
      int index;
      if (address < WINDOW_SPACE) begin
        w = address[8:5];
        index = address[4:2];
        if (index == WIN_STATUS) begin
          if (data[0]) begin
            window_lost[w] = 0;
            window_lost_unknown[w] = 0;
          end
        end else begin
          window_regs[w][index] = data & window_field_mask(index);
        end
      end else begin
        case (address)
          REG_FENCE_TIMEOUT: fence_timeout = data;
          REG_IRQ_STATUS: begin
            irq_status &= ~data[4:0];
            irq_unknown &= ~data[4:0];
          end
          REG_IRQ_ENABLE: irq_enable = data[4:0];
          REG_RAIL_ENABLE: begin
            rail_enable = data[3:0];
            rail_enable_moving = 0;
          end
          default: ;
        endcase
      end
    endfunction

    // APB writes as they start and end, for the registers that act on stores in flight
    function void write_started(bit [11:0] address, bit [31:0] data);
      if (address == REG_RAIL_ENABLE) begin
        rail_enable_moving = 1;
        rail_enable_next = data[3:0];
      end
    endfunction

    // A write cut by presetn may or may not have reached the core side, so both values stay
    // possible until the next write of the register or a core reset.
    function void write_ended(bit [11:0] address, bit [31:0] data, bit error, bit dropped);
      if (address != REG_RAIL_ENABLE || !rail_enable_moving || dropped)
        return;
      if (!error)
        rail_enable = data[3:0];
      rail_enable_moving = 0;
    endfunction

    // Expected read value; the outstanding count of WIN_STATUS is left to the caller.
    function bit [31:0] register_value(bit [11:0] address);
      bit [31:0] value;
      if (address < WINDOW_SPACE) begin
        if (address[4:2] == WIN_STATUS)
          return {31'd0, window_lost[address[8:5]]};
        return window_regs[address[8:5]][address[4:2]];
      end
      case (address)
        REG_ID: value = ID_VALUE;
        REG_FENCE_TIMEOUT: value = fence_timeout;
        REG_IRQ_STATUS: value = {27'd0, irq_status};
        REG_IRQ_ENABLE: value = {27'd0, irq_enable};
        REG_CRC_ERRORS: value = {8'(crc_errors[3]), 8'(crc_errors[2]), 8'(crc_errors[1]), 8'(crc_errors[0])};
        REG_RAIL_ENABLE: value = {28'd0, rail_enable};
        default: value = 0;
      endcase
      return value;
    endfunction

    // window table

    function bit [41:0] window_base(int w);
      return {window_regs[w][WIN_BASE_HI][15:0], window_regs[w][WIN_BASE_LO][31:6]};
    endfunction

    function bit [41:0] window_limit(int w);
      return {window_regs[w][WIN_LIMIT_HI][15:0], window_regs[w][WIN_LIMIT_LO][31:6]};
    endfunction

    function bit window_enabled(int w);
      return window_regs[w][WIN_CTRL][0];
    endfunction

    function int match_window(bit [41:0] line);
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        if (window_enabled(w) && window_base(w) <= line && line <= window_limit(w))
          return w;
      end
      return -1;
    endfunction

    function bit [1:0] rail_of(bit [41:0] line, int w);
      return line_rail(line, window_regs[w][WIN_SEED], window_regs[w][WIN_NODES][31:16]);
    endfunction

    function bit [7:0] product_byte_of(bit [41:0] line, int w);
      return product_byte(line, window_regs[w][WIN_SEED], window_regs[w][WIN_NODES][31:16]);
    endfunction

    // rail that a line of window w would be opened on now
    function bit [1:0] steered_rail_of(bit [41:0] line, int w);
      return spread_rail(product_byte_of(line, w), rail_enable);
    endfunction

    // The value of RAIL_ENABLE once a test has read it back after a write cut by presetn
    function void rail_enable_settled(bit [3:0] value);
      rail_enable = value;
      rail_enable_moving = 0;
    endfunction

    // Open lines whose rail is settled on the given one
    function fmw_tb_queue lines_on_rail(int rail);
      fmw_tb_put found[$];
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (lines[set][way] != null && !lines[set][way].either_rail && lines[set][way].rail == 2'(rail))
            found.push_back(lines[set][way]);
        end
      end
      return found;
    endfunction

    function int open_lines();
      int count;
      count = 0;
      for (int set = 0; set < SETS; set++)
        count += age[set].size();
      return count;
    endfunction

    // directory

    function void evict(int set, int way);
      fmw_tb_put put;
      put = lines[set][way];
      lines[set][way] = null;
      put.id = next_id;
      next_id++;
      put.evicted_at = $realtime;
      expected[put.rail].push_back(put);
      if (put.either_rail)
        expected[put.other_rail].push_back(put);
      unacked[put.window][put.id] = put;
      puts_evicted++;
    endfunction

    function void take_store(bit [47:0] address, bit [127:0] data, bit [15:0] enables);
      bit [41:0] line;
      bit [47:0] product;
      int w;
      int set;
      int way;
      int first_byte;
      fmw_tb_put put;
      stores_taken++;
      line = address[47:6];
      w = match_window(line);
      if (w < 0) begin
        stores_dropped++;
        irq_status |= IRQ_NO_WINDOW;
        return;
      end

      // A store hits only a line opened under its own window, so a line left open by a window that
      // has since been disabled is opened again beside it.
      set = address[11:6];
      way = -1;
      for (int i = 0; i < WAYS; i++) begin
        if (lines[set][i] != null && lines[set][i].line == line && lines[set][i].window == 4'(w))
          way = i;
      end
      if (way < 0) begin
        for (int i = WAYS - 1; i >= 0; i--) begin
          if (lines[set][i] == null)
            way = i;
        end
        if (way < 0) begin
          way = age[set].pop_front();
          evict(set, way);
        end
        put = new;
        put.line = line;
        put.window = 4'(w);
        product = hash_product(line, window_regs[w][WIN_SEED], window_regs[w][WIN_NODES][31:16]);
        put.node = window_regs[w][WIN_NODES][15:0] + product[47:32];
        put.hashed_rail = product[31:30];
        put.product_byte = product[31:24];
        put.rail_enable = rail_enable;
        put.rail = spread_rail(put.product_byte, rail_enable);
        put.other_rail = put.rail;
        put.other_rail_enable = rail_enable;
        if (rail_enable_moving) begin
          put.other_rail_enable = rail_enable_next;
          put.other_rail = spread_rail(put.product_byte, rail_enable_next);
        end
        put.either_rail = put.other_rail != put.rail;
        if (put.either_rail)
          lines_either_rail++;
        else if (put.rail != put.hashed_rail) begin
          lines_steered++;
          lines_steered_from[put.hashed_rail]++;
        end
        lines[set][way] = put;
        age[set].push_back(way);
      end

      // merge
      put = lines[set][way];
      first_byte = 16 * int'(address[5:4]);
      for (int j = 0; j < 16; j++) begin
        if (enables[j]) begin
          put.data[8 * (first_byte + j) +: 8] = data[8 * j +: 8];
          put.mask[first_byte + j] = 1'b1;
        end
      end
    endfunction

    function void take_fence(bit [3:0] window);
      fences_taken++;
      if (fence_pending)
        fail($sformatf("a fence of window %0d was taken while the fence of window %0d is pending", window, fence_window));
      fence_pending = 1;
      fence_window = window;
      fence_time = $realtime;
      if (window >= NUM_WINDOWS)
        return;

      // walk in set and way order
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (lines[set][way] != null && lines[set][way].window == window) begin
            for (int i = 0; i < age[set].size(); i++) begin
              if (age[set][i] == way) begin
                age[set].delete(i);
                break;
              end
            end
            evict(set, way);
          end
        end
      end
    endfunction

    // puts at the rails

    function string describe(fmw_tb_put put);
      if (put.either_rail)
        return $sformatf("line 0x%011h window %0d rail %0d or %0d node 0x%04h", put.line, put.window, put.rail,
                         put.other_rail, put.node);
      return $sformatf("line 0x%011h window %0d rail %0d node 0x%04h", put.line, put.window, put.rail, put.node);
    endfunction

    function string rail_choice(fmw_tb_put put);
      if (put.either_rail)
        return $sformatf("p[31:24] 0x%02h, RAIL_ENABLE 0x%h or 0x%h while its line was opened", put.product_byte,
                         put.rail_enable, put.other_rail_enable);
      return $sformatf("p[31:24] 0x%02h, RAIL_ENABLE 0x%h when its line was opened", put.product_byte, put.rail_enable);
    endfunction

    // A put in flight is held in the queue of its rail, and in that of its other rail when its line
    // was opened while RAIL_ENABLE was being written.
    function void remove_expected(fmw_tb_put put);
      bit [1:0] rails[2];
      rails = '{put.rail, put.other_rail};
      foreach (rails[k]) begin
        for (int i = 0; i < expected[rails[k]].size(); i++) begin
          if (expected[rails[k]][i] == put) begin
            expected[rails[k]].delete(i);
            break;
          end
        end
      end
    endfunction

    // Each put in flight once, whatever queues hold it
    function fmw_tb_queue puts_in_flight();
      fmw_tb_put found[$];
      for (int r = 0; r < RAILS; r++) begin
        for (int i = 0; i < expected[r].size(); i++) begin
          if (!expected[r][i].either_rail || expected[r][i].rail == 2'(r))
            found.push_back(expected[r][i]);
        end
      end
      return found;
    endfunction

    function bit same_put(fmw_tb_put put, bit [255:0] header, bit [511:0] data);
      return header[63:0] == put.mask && header[121:106] == put.node && header[125:122] == put.window && data == put.data;
    endfunction

    function fmw_tb_put receive_put(int rail, bit [255:0] first, bit [255:0] second, bit [255:0] header);
      bit [41:0] line;
      bit [3:0] window;
      bit [511:0] data;
      int index;
      int oldest;
      int own_window;
      fmw_tb_put put;
      fmw_tb_put skipped[$];
      line = header[105:64];
      window = header[125:122];
      data = {second, first};

      // A put that a port reset may have dropped is skipped when a later put of its line arrives.
      // One line can have puts of two windows in flight, so a put that matches none exactly is
      // judged against the oldest of its line and window.
      index = -1;
      oldest = -1;
      own_window = -1;
      for (int i = 0; i < expected[rail].size(); i++) begin
        if (expected[rail][i].line == line) begin
          if (oldest < 0)
            oldest = i;
          if (own_window < 0 && expected[rail][i].window == window)
            own_window = i;
          if (same_put(expected[rail][i], header, data)) begin
            index = i;
            break;
          end
        end
      end
      if (oldest < 0) begin
        for (int other = 0; other < RAILS; other++) begin
          for (int i = 0; i < expected[other].size(); i++) begin
            if (expected[other][i].line == line) begin
              fail($sformatf("put of line 0x%011h window %0d arrived on rail %0d, expected on rail %0d (%s)", line,
                             expected[other][i].window, rail, other, rail_choice(expected[other][i])));
              return null;
            end
          end
        end
        fail($sformatf("unexpected put on rail %0d: line 0x%011h mask 0x%016h window %0d (lost, duplicated or never evicted)",
                       rail, line, header[63:0], window));
        return null;
      end
      if (index < 0)
        index = own_window >= 0 ? own_window : oldest;
      for (int i = oldest; i < index; i++) begin
        if (expected[rail][i].line == line) begin
          if (expected[rail][i].lost_event != 0) begin
            skipped.push_back(expected[rail][i]);
          end else if (expected[rail][i].either_rail) begin
            continue;
          end else begin
            fail($sformatf("put of %s left before an earlier put of its line", describe(expected[rail][index])));
            break;
          end
        end
      end
      put = expected[rail][index];
      foreach (skipped[i])
        declare_lost(skipped[i]);
      index = 0;
      while (expected[rail][index] != put)
        index++;
      for (int i = 0; i < index; i++) begin
        if (expected[rail][i].lost_event == 0) begin
          puts_reordered++;
          break;
        end
      end
      expected[rail].delete(index);
      if (put.either_rail) begin
        remove_expected(put);
        put.rail = 2'(rail);
        put.other_rail = 2'(rail);
        put.either_rail = 0;
      end

      // header and data
      if (header[63:0] != put.mask)
        fail($sformatf("put of %s: mask 0x%016h, expected 0x%016h", describe(put), header[63:0], put.mask));
      if (header[121:106] != put.node)
        fail($sformatf("put of %s: node 0x%04h", describe(put), header[121:106]));
      if (header[125:122] != put.window)
        fail($sformatf("put of %s: window %0d", describe(put), header[125:122]));
      if (header[223:126] != 0)
        fail($sformatf("put of %s: header bits [223:126] are 0x%025h, expected zero", describe(put), header[223:126]));
      for (int k = 0; k < 64; k++) begin
        if (data[8 * k +: 8] != put.data[8 * k +: 8]) begin
          fail($sformatf("put of %s: byte %0d is 0x%02h, expected 0x%02h (mask bit %0d)",
                         describe(put), k, data[8 * k +: 8], put.data[8 * k +: 8], put.mask[k]));
          break;
        end
      end

      if (newest_put.exists(line) && newest_put[line] > put.id) begin
        puts_overtaken++;
        last_overtaken = $sformatf("put of %s arrived on rail %0d after a newer put of its line", describe(put), rail);
      end else begin
        newest_put[line] = put.id;
      end

      put.received = 1;
      put.arrived_at = $realtime;
      last_receive[put.window] = $realtime;
      puts_received[rail]++;
      window_puts[put.window][rail]++;
      return put;
    endfunction

    function void flit_seen(int rail, bit [255:0] flit);
      bit [255:0] expected_flit;
      if (!compare_flits)
        return;
      if (expected_flits[rail].size() == 0) begin
        fail($sformatf("rail %0d sent flit %0d, which the vector file does not hold: %064h", rail,
                       flits_compared[rail], flit));
        return;
      end
      expected_flit = expected_flits[rail].pop_front();
      if (flit != expected_flit)
        fail($sformatf("rail %0d flit %0d is %064h, the vector file has %064h", rail, flits_compared[rail], flit,
                       expected_flit));
      flits_compared[rail]++;
    endfunction

    function fmw_tb_queue unacked_puts(int w);
      fmw_tb_put puts[$];
      int id;
      if (unacked[w].first(id)) begin
        do
          puts.push_back(unacked[w][id]);
        while (unacked[w].next(id));
      end
      return puts;
    endfunction

    function void excuse(fmw_tb_put put, bit timeout);
      put.excused = 1;
      put.excused_by_timeout = timeout;
      unacked[put.window].delete(put.id);
    endfunction

    function void ack_driven(int rail, fmw_tb_put put, bit good);
      if (!good) begin
        crc_error(rail);
        return;
      end
      if (put.excused) begin
        if (put.excused_by_timeout)
          irq_status |= IRQ_ACK_UNDERFLOW;
        return;
      end
      last_ack[put.window][rail] = $realtime;
      unacked[put.window].delete(put.id);
    endfunction

    // An acknowledgment that answers no put of the bench: any count it meets is zero.
    function void extra_ack_driven(int rail, bit [3:0] window, bit good);
      if (!good)
        crc_error(rail);
      else
        irq_status |= IRQ_ACK_UNDERFLOW;
    endfunction

    function void crc_error(int rail);
      if (crc_errors[rail] < 255)
        crc_errors[rail]++;
      irq_status |= IRQ_CRC_ERROR;
    endfunction

    function void declare_lost(fmw_tb_put put);
      remove_expected(put);
      unacked[put.window].delete(put.id);
      puts_lost++;
      lost_by_event[put.lost_event]++;
    endfunction

    // fences

    function void fence_done(bit [3:0] window, bit error);
      int waiting;
      realtime earliest;
      fmw_tb_put put;
      fmw_tb_put outstanding[$];
      if (!fence_pending) begin
        fail($sformatf("host_fence_done for window %0d with no fence pending", window));
        return;
      end
      fence_pending = 0;
      if (window != fence_window)
        fail($sformatf("host_fence_window is %0d, the fence was for window %0d", window, fence_window));
      if (fence_window >= NUM_WINDOWS) begin
        if (!error)
          fail($sformatf("fence of window %0d completed without host_fence_error", fence_window));
        return;
      end

      // every put of the window must be acknowledged, or lost to a reset
      outstanding = unacked_puts(fence_window);
      waiting = 0;
      foreach (outstanding[i]) begin
        put = outstanding[i];
        if (!put.received && put.lost_event != 0) begin
          declare_lost(put);
        end else begin
          if (!error && put.received)
            fail($sformatf("fence of window %0d completed before the put of %s was acknowledged", fence_window,
                           describe(put)));
          if (!error && !put.received)
            fail($sformatf("fence of window %0d completed before the put of %s was delivered", fence_window,
                           describe(put)));
          waiting++;
        end
      end

      if (error) begin
        if (waiting == 0)
          fail($sformatf("fence of window %0d timed out although every put was acknowledged", fence_window));
        if (fence_timeout == 0)
          fail($sformatf("fence of window %0d timed out with FENCE_TIMEOUT at 0", fence_window));
        earliest = fence_time + fence_timeout * core_period;
        if (last_receive[fence_window] + (fence_timeout - LINK_SLACK_CYCLES) * core_period > earliest)
          earliest = last_receive[fence_window] + (fence_timeout - LINK_SLACK_CYCLES) * core_period;
        if ($realtime < earliest - 2 * core_period)
          fail($sformatf("fence of window %0d timed out at %0.1f ns, not before %0.1f ns", fence_window, $realtime, earliest));
        if ($realtime > earliest + (LINK_SLACK_CYCLES + 200) * core_period)
          fail($sformatf("fence of window %0d timed out at %0.1f ns, expected by %0.1f ns", fence_window, $realtime,
                         earliest + (LINK_SLACK_CYCLES + 200) * core_period));
        irq_status |= IRQ_FENCE_TIMEOUT;
        outstanding = unacked_puts(fence_window);
        foreach (outstanding[i])
          excuse(outstanding[i], 1);
      end
    endfunction

    // resets

    function int core_reset_asserted();
      fmw_tb_put outstanding[$];
      reset_events++;
      event_is_port[reset_events] = 0;
      for (int r = 0; r < RAILS; r++) begin
        for (int i = 0; i < expected[r].size(); i++)
          expected[r][i].lost_event = reset_events;
      end
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        outstanding = unacked_puts(w);
        foreach (outstanding[i]) begin
          outstanding[i].excused = 1;
          outstanding[i].excused_by_timeout = 0;
        end
      end
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++)
          lines[set][way] = null;
        age[set].delete();
      end
      fence_pending = 0;
      newest_put.delete();
      reset_registers();
      return reset_events;
    endfunction

    // Puts of a core reset that have not reached a rail by now never will.
    function void core_reset_settled(int reset_event);
      fmw_tb_put flying[$];
      flying = puts_in_flight();
      foreach (flying[i]) begin
        if (flying[i].lost_event == reset_event)
          declare_lost(flying[i]);
      end
      for (int w = 0; w < NUM_WINDOWS; w++)
        unacked[w].delete();
    endfunction

    function int port_reset_asserted(int rail, realtime ack_window);
      fmw_tb_put put;
      fmw_tb_put cleared[$];
      fmw_tb_put outstanding[$];
      reset_events++;
      event_is_port[reset_events] = 1;
      for (int i = 0; i < expected[rail].size(); i++) begin
        expected[rail][i].lost_event = reset_events;
        if (!window_lost[expected[rail][i].window])
          window_lost_unknown[expected[rail][i].window] = 1;
      end
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        if ($realtime - last_ack[w][rail] < ack_window && !window_lost[w])
          window_lost_unknown[w] = 1;
        outstanding = unacked_puts(w);
        foreach (outstanding[i]) begin
          if (outstanding[i].rail == rail && outstanding[i].received)
            cleared.push_back(outstanding[i]);
        end
      end

      // counts of puts that left on the rail are cleared and flagged
      foreach (cleared[i]) begin
        put = cleared[i];
        window_lost[put.window] = 1;
        window_lost_unknown[put.window] = 0;
        excuse(put, 0);
      end
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        if (window_lost_unknown[w] && !(irq_status & IRQ_PUTS_LOST))
          irq_unknown |= IRQ_PUTS_LOST;
        if (window_lost[w]) begin
          irq_status |= IRQ_PUTS_LOST;
          irq_unknown &= ~IRQ_PUTS_LOST;
        end
      end
      return reset_events;
    endfunction

    // end of a test, after every window has been fenced
    function void finish();
      fmw_tb_put left[$];
      left = puts_in_flight();
      foreach (left[i]) begin
        if (left[i].lost_event != 0)
          declare_lost(left[i]);
        else
          fail($sformatf("put of %s was never delivered", describe(left[i])));
      end
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        left = unacked_puts(w);
        foreach (left[i])
          fail($sformatf("put of %s was never acknowledged", describe(left[i])));
      end
      foreach (lost_by_event[e]) begin
        if (event_is_port[e] && lost_by_event[e] > PORT_RESET_MAX_LOST)
          fail($sformatf("one port reset lost %0d puts, at most %0d can be inside the partition",
                         lost_by_event[e], PORT_RESET_MAX_LOST));
      end
      if (fence_pending)
        fail($sformatf("the fence of window %0d never completed", fence_window));
    endfunction
  endclass

  // shared by the bench modules
  fmw_tb_scoreboard scoreboard;
  fmw_tb_random random;

endpackage
