diff --git a/model/fmw_ref.py b/model/fmw_ref.py
index e2c01e1..5d570b5 100644
--- a/model/fmw_ref.py
+++ b/model/fmw_ref.py
@@ -43,13 +43,17 @@ def destination(line_address, seed, node_base, node_count):
     return node, rail
 
 
-def steer_rail(rail, rail_enable):
-    """First rail enabled in RAIL_ENABLE from the hashed rail upwards, or the hashed rail when none is."""
-    for step in range(RAILS):
-        candidate = (rail + step) % RAILS
-        if (rail_enable >> candidate) & 1:
-            return candidate
-    return rail
+def spread_rail(line_address, seed, node_count, rail_enable):
+    """Rail of a new line under RAIL_ENABLE (release 1.5).
+
+    With every rail or none enabled it is the hashed rail p[31:30]. Otherwise x = p[31:24] picks
+    the rail of rank floor(n * x / 256) among the n enabled rails, counted from rail 0 upwards.
+    """
+    product = line_hash(line_address, seed) * node_count
+    enabled = [rail for rail in range(RAILS) if (rail_enable >> rail) & 1]
+    if len(enabled) in (0, RAILS):
+        return (product >> 30) & 3
+    return enabled[len(enabled) * ((product >> 24) & 0xFF) >> 8]
 
 
 # CRC-32
@@ -239,8 +243,8 @@ class Engine:
             way = min(range(WAYS), key=lambda index: ways[index].opened)
             self.evict(line_address % SETS, way)
         settings = self.windows[window]
-        node, rail = destination(line_address, settings.seed, settings.node_base, settings.node_count)
-        rail = steer_rail(rail, self.rail_enable)
+        node, _ = destination(line_address, settings.seed, settings.node_base, settings.node_count)
+        rail = spread_rail(line_address, settings.seed, settings.node_count, self.rail_enable)
         line = Line(line_address, window, node, rail, self.lines_opened, bytearray(LINE_BYTES))
         self.lines_opened += 1
         ways[way] = line
diff --git a/rtl/fmw_directory.sv b/rtl/fmw_directory.sv
index 9da6e89..1cb0004 100644
--- a/rtl/fmw_directory.sv
+++ b/rtl/fmw_directory.sv
@@ -2,8 +2,8 @@
 // Every store or fence-walk operation reads the four tag macros and the valid bits and FIFO age
 // ranks of its set in I2, and compares the tags in I3, where the updates of the operations ahead
 // are forwarded. I3 also chooses the way (the hit, the lowest free way or the set's oldest line),
-// scales the line hash onto the window's nodes and moves a new line off a disabled rail. I4
-// writes the tag entry of a new line and hands the decision to the line store.
+// scales the line hash onto the window's nodes and spreads new lines evenly over the enabled
+// rails. I4 writes the tag entry of a new line and hands the decision to the line store.
 module fmw_directory
   import fmw_pkg::*;
 (
@@ -123,12 +123,25 @@ module fmw_directory
   logic [WAYS-1:0]           next_valid;
   logic [WAYS-1:0][1:0]      next_age;
   logic [ENTRY_BITS-1:0]     victim;
-  // Bits below 30 of the product only feed its carries.
+  // Bits below 24 of the product only feed its carries.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [47:0]               product;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [ENTRY_BITS-1:0]     new_entry;
   logic [RAILS-1:0][1:0]     rail_choice;
+  logic [2:0]                rail_count;
+  logic                      spread_three;
+  logic                      spread_two;
+  logic                      spread_hashed;
+  logic [1:0]                rail_first;
+  logic [1:0]                rail_second;
+  logic [1:0]                rail_third;
+  logic                      order_three;
+  logic                      order_hashed;
+  logic                      above_low;
+  logic                      above_high;
+  logic [1:0]                rail_low;
+  logic [1:0]                rail_high;
   logic [31:0]               hash;
 
   // I2 registers, with the set match against the operation two ahead
@@ -326,15 +339,42 @@ module fmw_directory
   // destination of a new line by multiply-high; the node base rides in the product's top half
   assign product = 48'(i3_product_low) + {i3_product_high, 8'd0} + {i3_node_base, 32'd0};
 
-  // Each hashed rail's replacement comes straight from the enable register, so only a 4:1
-  // select follows the late product bits. With no rail enabled the hashed rail is kept.
+  // The enabled rails in ascending order and their count come straight from the enable register,
+  // so only the compares on the product's top byte and the selects by rank follow the late bits.
+  // With every rail or none enabled, the table stays in rail order and the rank is the hashed rail.
   always_comb begin
-    for (int rail = 0; rail < RAILS; rail++) begin
-      rail_choice[rail] = 2'(rail);
-      for (int step = RAILS - 1; step >= 0; step--)
-        if (rail_enable[(rail + step) % RAILS])
-          rail_choice[rail] = 2'((rail + step) % RAILS);
-    end
+    rail_choice = {2'd3, 2'd2, 2'd1, 2'd0};
+    rail_count = '0;
+    for (int rail = 0; rail < RAILS; rail++)
+      if (rail_enable[rail]) begin
+        rail_choice[rail_count[1:0]] = 2'(rail);
+        rail_count = rail_count + 1'b1;
+      end
+  end
+
+  assign spread_three = rail_count == 3'd3;
+  assign spread_two = rail_count == 3'd2;
+  assign spread_hashed = rail_count == 3'd0 || rail_count == 3'd4;
+
+  // The decoded enables are registered, so that a line's rail follows the product bits through
+  // a compare and two selects only. A write to RAIL_ENABLE at edge E reaches new lines from E+1.
+  // With one rail enabled, the second rail is the first.
+  always_ff @(posedge clk) begin
+    rail_first <= rail_choice[0];
+    rail_second <= spread_two || spread_three ? rail_choice[1] : rail_choice[0];
+    rail_third <= rail_choice[2];
+    order_three <= spread_three;
+    order_hashed <= spread_hashed;
+  end
+
+  // rank floor(n * x / 256) of x = product[31:24] among n enabled rails, taken apart on
+  // product[31], so that the latest product bit only picks one of two rails at the end
+  assign above_low = order_three && product[30:24] > 7'd85;
+  assign above_high = order_three && product[30:24] > 7'd42;
+
+  always_comb begin
+    rail_low = order_hashed ? {1'b0, product[30]} : above_low ? rail_second : rail_first;
+    rail_high = order_hashed ? {1'b1, product[30]} : above_high ? rail_third : rail_second;
   end
 
   always_comb begin
@@ -342,7 +382,7 @@ module fmw_directory
     new_entry[TAGE_TAG_LSB +: TAG_BITS] = i3_tag;
     new_entry[TAGE_WINDOW_LSB +: WINDOW_BITS] = i3_window;
     new_entry[TAGE_NODE_LSB +: NODE_BITS] = product[47:32];
-    new_entry[TAGE_RAIL_LSB +: 2] = rail_choice[product[31:30]];
+    new_entry[TAGE_RAIL_LSB +: 2] = product[31] ? rail_high : rail_low;
   end
 
   // I4 registers
diff --git a/tb/fmw_tb.sv b/tb/fmw_tb.sv
index 702640c..d70122d 100644
--- a/tb/fmw_tb.sv
+++ b/tb/fmw_tb.sv
@@ -222,10 +222,10 @@ module fmw_tb;
 
   task automatic finish_bench();
     $display("FIGURE cycles %0d", u_host.cycle);
-    $display("stores %0d (dropped %0d), fences %0d, puts evicted %0d, received %0d %0d %0d %0d, reordered %0d, lost %0d",
+    $display("stores %0d (dropped %0d), fences %0d, puts evicted %0d, received %0d %0d %0d %0d, reordered %0d, lost %0d, overtaken by their own line %0d",
              scoreboard.stores_taken, scoreboard.stores_dropped, scoreboard.fences_taken, scoreboard.puts_evicted,
              scoreboard.puts_received[0], scoreboard.puts_received[1], scoreboard.puts_received[2],
-             scoreboard.puts_received[3], scoreboard.puts_reordered, scoreboard.puts_lost);
+             scoreboard.puts_received[3], scoreboard.puts_reordered, scoreboard.puts_lost, scoreboard.puts_overtaken);
     if (scoreboard.errors != 0) begin
       $display("BENCH FAIL: %0d errors", scoreboard.errors);
       $fatal(1, "test %s failed", test_name);
@@ -623,6 +623,11 @@ module fmw_tb;
       "rail_zero": test_rail_zero();
       "rail_resets": test_rail_resets();
       "workload_rail": test_workload(0, 4'b1011);
+      "rail_write_reset": test_rail_write_reset();
+      "rail_write_cut": test_rail_write_cut();
+      "rail_first_access": test_rail_first_access();
+      "rail_node_zero": test_rail_node_zero();
+      "rail_out": test_rail_out();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff --git a/tb/fmw_tb_pkg.sv b/tb/fmw_tb_pkg.sv
index a17ef3e..9fab867 100644
--- a/tb/fmw_tb_pkg.sv
+++ b/tb/fmw_tb_pkg.sv
@@ -87,11 +87,31 @@ package fmw_tb_pkg;
     return product[31:30];
   endfunction
 
-  // First enabled rail from the hashed one upwards; no rail enabled keeps the hashed rail.
-  function automatic bit [1:0] steer_rail(input bit [1:0] rail, input bit [3:0] enables);
-    for (int step = 0; step < RAILS; step++) begin
-      if (enables[2'(rail + step)])
-        return 2'(rail + step);
+  function automatic bit [7:0] product_byte(input bit [41:0] line, input bit [31:0] seed, input bit [15:0] node_count);
+    bit [47:0] product;
+    product = hash_product(line, seed, node_count);
+    return product[31:24];
+  endfunction
+
+  // Rail of a new line from x = p[31:24]: the hashed rail x[7:6] with every rail or none enabled,
+  // else enabled rail number floor(n * x / 256), counted upwards from rail 0, of the n enabled.
+  function automatic bit [1:0] spread_rail(input bit [7:0] x, input bit [3:0] enables);
+    int count;
+    int rank;
+    int seen;
+    bit [1:0] rail;
+    count = $countones(enables);
+    rail = x[7:6];
+    if (count != 0 && count != RAILS) begin
+      rank = count * int'(x) / 256;
+      seen = 0;
+      for (int candidate = 0; candidate < RAILS; candidate++) begin
+        if (enables[candidate]) begin
+          if (seen == rank)
+            rail = 2'(candidate);
+          seen++;
+        end
+      end
     end
     return rail;
   endfunction
@@ -157,6 +177,7 @@ package fmw_tb_pkg;
     bit [3:0] window;
     bit [1:0] rail;
     bit [1:0] hashed_rail;
+    bit [7:0] product_byte;
     bit [3:0] rail_enable;
     bit [3:0] other_rail_enable;
     bit [1:0] other_rail;
@@ -177,6 +198,7 @@ package fmw_tb_pkg;
       window = 0;
       rail = 0;
       hashed_rail = 0;
+      product_byte = 0;
       rail_enable = RAIL_ENABLE_RESET;
       other_rail_enable = RAIL_ENABLE_RESET;
       other_rail = 0;
@@ -266,12 +288,19 @@ package fmw_tb_pkg;
     longint fences_taken;
     longint puts_evicted;
     longint puts_received[RAILS];
+    longint window_puts[NUM_WINDOWS][RAILS];
     longint puts_reordered;
     longint puts_lost;
     longint lines_steered;
     longint lines_steered_from[RAILS];
     longint lines_either_rail;
 
+    // Newest put received of each line, for the order of a line's puts across rails, which
+    // the interface leaves open once RAIL_ENABLE has changed
+    int newest_put[bit [41:0]];
+    longint puts_overtaken;
+    string last_overtaken;
+
     function new(realtime period);
       core_period = period;
       next_id = 0;
@@ -287,10 +316,14 @@ package fmw_tb_pkg;
       puts_lost = 0;
       lines_steered = 0;
       lines_either_rail = 0;
+      puts_overtaken = 0;
+      last_overtaken = "";
       for (int r = 0; r < RAILS; r++) begin
         puts_received[r] = 0;
         flits_compared[r] = 0;
         lines_steered_from[r] = 0;
+        for (int w = 0; w < NUM_WINDOWS; w++)
+          window_puts[w][r] = 0;
       end
       for (int w = 0; w < NUM_WINDOWS; w++) begin
         last_receive[w] = 0;
@@ -429,9 +462,19 @@ package fmw_tb_pkg;
       return line_rail(line, window_regs[w][WIN_SEED], window_regs[w][WIN_NODES][31:16]);
     endfunction
 
+    function bit [7:0] product_byte_of(bit [41:0] line, int w);
+      return product_byte(line, window_regs[w][WIN_SEED], window_regs[w][WIN_NODES][31:16]);
+    endfunction
+
     // rail that a line of window w would be opened on now
     function bit [1:0] steered_rail_of(bit [41:0] line, int w);
-      return steer_rail(rail_of(line, w), rail_enable);
+      return spread_rail(product_byte_of(line, w), rail_enable);
+    endfunction
+
+    // The value of RAIL_ENABLE once a test has read it back after a write cut by presetn
+    function void rail_enable_settled(bit [3:0] value);
+      rail_enable = value;
+      rail_enable_moving = 0;
     endfunction
 
     // Open lines whose rail is settled on the given one
@@ -509,13 +552,14 @@ package fmw_tb_pkg;
         product = hash_product(line, window_regs[w][WIN_SEED], window_regs[w][WIN_NODES][31:16]);
         put.node = window_regs[w][WIN_NODES][15:0] + product[47:32];
         put.hashed_rail = product[31:30];
+        put.product_byte = product[31:24];
         put.rail_enable = rail_enable;
-        put.rail = steer_rail(put.hashed_rail, rail_enable);
+        put.rail = spread_rail(put.product_byte, rail_enable);
         put.other_rail = put.rail;
         put.other_rail_enable = rail_enable;
         if (rail_enable_moving) begin
           put.other_rail_enable = rail_enable_next;
-          put.other_rail = steer_rail(put.hashed_rail, rail_enable_next);
+          put.other_rail = spread_rail(put.product_byte, rail_enable_next);
         end
         put.either_rail = put.other_rail != put.rail;
         if (put.either_rail)
@@ -576,9 +620,9 @@ package fmw_tb_pkg;
 
     function string rail_choice(fmw_tb_put put);
       if (put.either_rail)
-        return $sformatf("hashed rail %0d, RAIL_ENABLE 0x%h or 0x%h while its line was opened", put.hashed_rail,
+        return $sformatf("p[31:24] 0x%02h, RAIL_ENABLE 0x%h or 0x%h while its line was opened", put.product_byte,
                          put.rail_enable, put.other_rail_enable);
-      return $sformatf("hashed rail %0d, RAIL_ENABLE 0x%h when its line was opened", put.hashed_rail, put.rail_enable);
+      return $sformatf("p[31:24] 0x%02h, RAIL_ENABLE 0x%h when its line was opened", put.product_byte, put.rail_enable);
     endfunction
 
     // A put in flight is held in the queue of its rail, and in that of its other rail when its line
@@ -700,10 +744,18 @@ package fmw_tb_pkg;
         end
       end
 
+      if (newest_put.exists(line) && newest_put[line] > put.id) begin
+        puts_overtaken++;
+        last_overtaken = $sformatf("put of %s arrived on rail %0d after a newer put of its line", describe(put), rail);
+      end else begin
+        newest_put[line] = put.id;
+      end
+
       put.received = 1;
       put.arrived_at = $realtime;
       last_receive[put.window] = $realtime;
       puts_received[rail]++;
+      window_puts[put.window][rail]++;
       return put;
     endfunction
 
@@ -856,6 +908,7 @@ package fmw_tb_pkg;
         age[set].delete();
       end
       fence_pending = 0;
+      newest_put.delete();
       reset_registers();
       return reset_events;
     endfunction
diff --git a/tb/fmw_tb_tests.svh b/tb/fmw_tb_tests.svh
index 1d5c75b..cdabfc4 100644
--- a/tb/fmw_tb_tests.svh
+++ b/tb/fmw_tb_tests.svh
@@ -834,6 +834,7 @@
     bit [47:0] address;
     bit [41:0] line;
     longint rail_start[RAILS];
+    longint rail_puts[RAILS];
     for (int r = 0; r < RAILS; r++)
       rail_start[r] = scoreboard.puts_received[r];
     if (rail_enable != 4'hF)
@@ -885,10 +886,12 @@
              scoreboard.puts_received[0], scoreboard.puts_received[1], scoreboard.puts_received[2],
              scoreboard.puts_received[3]);
     for (int r = 0; r < RAILS; r++) begin
-      if (!rail_enable[r] && rail_enable != 0 && scoreboard.puts_received[r] != rail_start[r])
-        fail($sformatf("rail %0d is disabled in RAIL_ENABLE 0x%h and received %0d puts", r, rail_enable,
-                       scoreboard.puts_received[r] - rail_start[r]));
+      rail_puts[r] = scoreboard.puts_received[r] - rail_start[r];
+      if (!rail_enable[r] && rail_enable != 0 && rail_puts[r] != 0)
+        fail($sformatf("rail %0d is disabled in RAIL_ENABLE 0x%h and received %0d puts", r, rail_enable, rail_puts[r]));
     end
+    if (rail_enable != 4'hF)
+      $display("workload: %s", check_shares("puts", rail_enable, rail_puts, 1));
     drain();
   endtask
 
@@ -958,16 +961,65 @@
     end
   endtask
 
-  // Every mask against the model's choice of rail, and the unused bits of the register
+  // Each enabled rail of the mask must carry 1/n of the lines within 1/256, and for lines drawn at
+  // random within four standard deviations more, while a disabled rail carries none. Returns the
+  // shares as text.
+  function automatic string check_shares(string what, bit [3:0] mask, longint counts[RAILS], bit sampled);
+    int enabled;
+    longint total;
+    real ideal;
+    real margin;
+    real share;
+    string text;
+    enabled = mask == 0 ? RAILS : $countones(mask);
+    total = counts[0] + counts[1] + counts[2] + counts[3];
+    if (total == 0) begin
+      fail($sformatf("%s: no line was counted with RAIL_ENABLE 0x%h", what, mask));
+      return "";
+    end
+    ideal = 1.0 / real'(enabled);
+    margin = 1.0 / 256.0;
+    if (sampled)
+      margin += 4.0 * $sqrt(ideal * (1.0 - ideal) / real'(total));
+    text = "";
+    for (int r = 0; r < RAILS; r++) begin
+      share = real'(counts[r]) / real'(total);
+      text = {text, $sformatf(" %0.4f", share)};
+      if (mask != 0 && !mask[r] && counts[r] != 0)
+        fail($sformatf("%s: disabled rail %0d carried %0d of %0d lines with RAIL_ENABLE 0x%h", what, r, counts[r], total,
+                       mask));
+      else if ((mask == 0 || mask[r]) && (share < ideal - margin || share > ideal + margin))
+        fail($sformatf("%s: rail %0d carried %0.4f of %0d lines with RAIL_ENABLE 0x%h, expected %0.4f within %0.4f", what,
+                       r, share, total, mask, ideal, margin));
+    end
+    return $sformatf("%s of %0d lines%s (1/%0d within %0.4f)", what, total, text, enabled, margin);
+  endfunction
+
+  // Lines drawn at random for each mask of rail_masks
+  localparam int SHARE_LINES = 384;
+
+  // Every mask against the model's choice of rail and its shares, and the unused bits of the
+  // register. For each mask, window 0 opens one line for each value of x = p[31:24], and
+  // window 1 opens SHARE_LINES lines drawn at random.
   task automatic test_rail_masks();
     bit [31:0] value;
     bit [3:0] mask;
+    bit [41:0] line;
+    bit [7:0] x;
+    bit [47:0] address;
+    bit [47:0] sweep[256];
+    bit found[256];
+    bit used[bit [41:0]];
+    int lines;
     longint steered;
     longint either;
-    steered = scoreboard.lines_steered;
+    longint start[2][RAILS];
+    longint every_x[RAILS];
+    longint drawn[RAILS];
+    string every_x_text;
+    string drawn_text;
     either = scoreboard.lines_either_rail;
     program_standard_windows();
-    u_host.gap_percent = 20;
 
     // bits [31:4] read 0 and writes to them are ignored
     reg_check(REG_RAIL_ENABLE);
@@ -980,14 +1032,62 @@
     if (value != 32'h00000000)
       fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0xFFFFFFF0, expected 0", value));
 
+    // a line of window 0 for every value of x
+    for (int i = 0; i < 256; i++)
+      found[i] = 0;
+    for (int index = 0; index < 4096; index++) begin
+      line = window_first[0] + 42'(index);
+      x = scoreboard.product_byte_of(line, 0);
+      if (!found[x])
+        sweep[x] = {line, 6'(random.next())};
+      found[x] = 1;
+    end
+    for (int i = 0; i < 256; i++) begin
+      if (!found[i])
+        fail($sformatf("window 0 has no line with p[31:24] = 0x%02h", i));
+    end
+
     // Masks are visited in an order where each differs from the one before in several bits.
     for (int step = 0; step < 16; step++) begin
       mask = 4'(7 * step + 5);
       reg_write(REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask));
       reg_check(REG_RAIL_ENABLE);
-      puts_on_every_rail(NUM_WINDOWS, 2);
+      steered = scoreboard.lines_steered;
+      for (int r = 0; r < RAILS; r++) begin
+        start[0][r] = scoreboard.window_puts[0][r];
+        start[1][r] = scoreboard.window_puts[1][r];
+      end
+
+      foreach (sweep[i])
+        u_host.store(sweep[i], {random.next64(), random.next64()}, random_enables());
+      used.delete();
+      lines = 0;
+      while (lines < SHARE_LINES) begin
+        address = random_address(1);
+        if (used.exists(address[47:6]))
+          continue;
+        used[address[47:6]] = 1;
+        u_host.store(address, {random.next64(), random.next64()}, random_enables());
+        lines++;
+        if (lines % 64 == 0)
+          u_host.wait_queue_below(32);
+      end
+      u_host.wait_idle();
+      fence(0);
+      fence(1);
+
+      // each line gives one put
+      for (int r = 0; r < RAILS; r++) begin
+        every_x[r] = scoreboard.window_puts[0][r] - start[0][r];
+        drawn[r] = scoreboard.window_puts[1][r] - start[1][r];
+      end
+      every_x_text = check_shares("every x", mask, every_x, 0);
+      drawn_text = check_shares("drawn", mask, drawn, 1);
+      $display("rail_masks: RAIL_ENABLE 0x%h: %s; %s", mask, every_x_text, drawn_text);
+      if ((mask == 0 || mask == 4'hF) && scoreboard.lines_steered != steered)
+        fail($sformatf("%0d lines left their hashed rail with RAIL_ENABLE 0x%h", scoreboard.lines_steered - steered,
+                       mask));
     end
-    $display("rail_masks: %0d lines steered off their hashed rail", scoreboard.lines_steered - steered);
     if (scoreboard.lines_either_rail != either)
       fail($sformatf("%0d lines were opened while RAIL_ENABLE was written, none were meant to be",
                      scoreboard.lines_either_rail - either));
@@ -996,8 +1096,13 @@
 
   // A mask change in mid-traffic. Lines open on the rail being disabled still leave there, lines
   // opened after the write never do, acknowledgments held on that rail across the write still
-  // count, and once every window is fenced the rail stays silent.
+  // count, and once every window is fenced the rail stays silent. The rounds go from four rails
+  // to three, three to three, two to three and two to one, and each disables another rail.
+  // Lines of the rails that stay enabled move too, since the ranks of the enabled rails change.
   task automatic test_rail_midtraffic();
+    bit [3:0] old_masks[RAILS] = '{4'hF, 4'hB, 4'h5, 4'h6};
+    bit [3:0] new_masks[RAILS] = '{4'hB, 4'h7, 4'hE, 4'h8};
+    int disabled[RAILS] = '{2, 3, 0, 1};
     int rail;
     int left_after;
     int ticket;
@@ -1005,6 +1110,7 @@
     longint steered;
     longint either;
     longint received;
+    longint overtaken;
     realtime written;
     apb_transfer_t transfer;
     int held;
@@ -1014,11 +1120,10 @@
     reg_write(REG_FENCE_TIMEOUT, 4000);
     traffic_windows = NUM_WINDOWS;
     for (int round = 0; round < RAILS; round++) begin
-      rail = (round + 2) % RAILS;
-      mask = 4'hF & ~(4'b0001 << rail);
-      if (round == 3)
-        mask = 4'(1 << ((rail + 3) % RAILS));
-      reg_write(REG_RAIL_ENABLE, 4'hF);
+      rail = disabled[round];
+      mask = new_masks[round];
+      overtaken = scoreboard.puts_overtaken;
+      reg_write(REG_RAIL_ENABLE, old_masks[round]);
       u_host.gap_percent = 10;
       traffic_on = 1;
       fork
@@ -1064,9 +1169,10 @@
         else if (open_on_rail[i].arrived_at > written)
           left_after++;
       end
-      $display("rail_midtraffic: rail %0d, RAIL_ENABLE 0x%h at %0.1f ns: %0d lines open on the rail, %0d left after the write, %0d lines steered off it, %0d opened while it was written, %0d acknowledgments held",
-               rail, mask, written, open_on_rail.size(), left_after, scoreboard.lines_steered_from[rail] - steered,
-               scoreboard.lines_either_rail - either, held);
+      $display("rail_midtraffic: rail %0d, RAIL_ENABLE 0x%h to 0x%h at %0.1f ns: %0d lines open on the rail, %0d left after the write, %0d lines steered off it, %0d opened while it was written, %0d acknowledgments held, %0d puts overtaken by their own line",
+               rail, old_masks[round], mask, written, open_on_rail.size(), left_after,
+               scoreboard.lines_steered_from[rail] - steered, scoreboard.lines_either_rail - either, held,
+               scoreboard.puts_overtaken - overtaken);
       if (left_after == 0)
         fail($sformatf("no line open on rail %0d left after the write of RAIL_ENABLE, so nothing was checked", rail));
       if (scoreboard.lines_steered_from[rail] == steered)
@@ -1212,3 +1318,382 @@
     check_status();
     drain();
   endtask
+
+  // A core reset that asserts delay ns after a write of RAIL_ENABLE is submitted (before it when
+  // negative). The write ends with apb_pslverr, or with its normal result when it was answered
+  // before the reset or began after it. The register reads 0xF after the reset unless the write
+  // began after it. The outcome is 0 for a write answered before the reset, 1 for apb_pslverr and 2
+  // for a write performed after the reset.
+  task automatic rail_write_across_core_reset(realtime delay, output int outcome);
+    bit [3:0] mask;
+    bit [3:0] expected;
+    bit [31:0] value;
+    int ticket;
+    apb_transfer_t transfer;
+    realtime reset_start;
+    realtime reset_end;
+    mask = 4'(random.range(1, 14));
+    @(posedge pclk);
+    #(0.5);
+    fork
+      begin
+        if (delay > 0)
+          wait_ns(delay);
+        reset_start = $realtime;
+        core_reset(CORE_RESET_NS);
+        reset_end = $realtime;
+      end
+      begin
+        if (delay < 0)
+          wait_ns(-delay);
+        ticket = u_apb.submit(1'b1, REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask), APB_EITHER, 0);
+        apb_wait(ticket);
+      end
+    join
+    transfer = u_apb.result(ticket);
+
+    expected = RAIL_ENABLE_RESET;
+    outcome = 1;
+    if (transfer.dropped) begin
+      fail("write of RAIL_ENABLE across the core reset got no response");
+    end else if (transfer.error) begin
+      // The APB side sees the end of the core reset up to two pclk edges late.
+      if (transfer.finished < reset_start || transfer.started > reset_end + 2.5 * PCLK_PERIOD)
+        fail($sformatf("write of RAIL_ENABLE from %0.1f to %0.1f ns ended with apb_pslverr, the core reset lasted from %0.1f to %0.1f ns",
+                       transfer.started, transfer.finished, reset_start, reset_end));
+    end else if (transfer.finished < reset_start + PCLK_PERIOD) begin
+      // The reset sets the register again after a write answered before it, also when the bench
+      // judged the write a little later and took its value.
+      scoreboard.rail_enable = RAIL_ENABLE_RESET;
+      outcome = 0;
+    end else if (transfer.started > reset_end - PCLK_PERIOD) begin
+      expected = mask;
+      outcome = 2;
+    end else begin
+      fail($sformatf("write of RAIL_ENABLE from %0.1f to %0.1f ns ended without apb_pslverr, the core reset lasted from %0.1f to %0.1f ns",
+                     transfer.started, transfer.finished, reset_start, reset_end));
+    end
+
+    if ($realtime < reset_end + 3 * PCLK_PERIOD)
+      wait_ns(reset_end + 3 * PCLK_PERIOD - $realtime);
+    reg_read(REG_RAIL_ENABLE, value);
+    if (value != 32'(expected))
+      fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h from %0.1f to %0.1f ns and a core reset from %0.1f to %0.1f ns, expected 0x%h",
+                     value, mask, transfer.started, transfer.finished, reset_start, reset_end, expected));
+    reg_check(REG_RAIL_ENABLE);
+  endtask
+
+  // Core resets around writes of RAIL_ENABLE, from after the write to before it. Twice, lines are
+  // opened under the value read back once the port sides have left their quiet period.
+  task automatic test_rail_write_reset();
+    int outcome;
+    int counts[3];
+    counts = '{0, 0, 0};
+    for (int phase = 0; phase < 14; phase++) begin
+      rail_write_across_core_reset(-56.0 + 10.5 * real'(phase) + real'(random.range(0, 999)) / 1000.0, outcome);
+      counts[outcome]++;
+      if (phase % 7 == 6) begin
+        program_standard_windows(2);
+        puts_on_every_rail(2, 2);
+      end
+    end
+    $display("rail_write_reset: %0d writes answered before the core reset, %0d ended with apb_pslverr, %0d performed after it",
+             counts[0], counts[1], counts[2]);
+    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
+      fail("the core resets did not fall before, during and after the writes");
+    drain();
+  endtask
+
+  // A write of RAIL_ENABLE cut by presetn, which falls cut ns after the write's setup phase
+  // begins. The APB side raises its request at the first pclk edge of the access phase, 19 ns
+  // after the setup phase begins, since the requester drives 1 ns after an edge. The write is
+  // performed when presetn falls after that edge and lost when it falls before.
+  task automatic rail_write_cut_by_presetn(realtime cut, output int outcome);
+    bit [3:0] old_value;
+    bit [3:0] mask;
+    bit [31:0] value;
+    int ticket;
+    apb_transfer_t transfer;
+    realtime fell;
+    realtime request_edge;
+    old_value = scoreboard.rail_enable;
+    mask = 4'(random.range(0, 15));
+    if (mask == old_value)
+      mask = ~old_value;
+    @(posedge pclk);
+    #(0.5);
+    ticket = u_apb.submit(1'b1, REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask), APB_EITHER, 0);
+    wait_ns(10.5 + cut);
+    fell = $realtime;
+    apb_reset(APB_RESET_NS);
+    apb_wait(ticket);
+    transfer = u_apb.result(ticket);
+    request_edge = transfer.started + 2 * PCLK_PERIOD - 1.0;
+
+    // read back, as firmware does after presetn
+    reg_read(REG_RAIL_ENABLE, value);
+
+    // A write that the requester began after presetn, or that ended before it, completes.
+    outcome = 2;
+    if (!transfer.dropped) begin
+      if (transfer.error)
+        fail($sformatf("write of RAIL_ENABLE from %0.1f ns ended with apb_pslverr, presetn fell at %0.1f ns",
+                       transfer.started, fell));
+      else if (value != 32'(mask))
+        fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h that completed, expected 0x%h", value, mask, mask));
+    end else if (fell < request_edge - 0.5) begin
+      outcome = 0;
+      if (value != 32'(old_value))
+        fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h cut by presetn at %0.1f ns, before the request at %0.1f ns; expected 0x%h",
+                       value, mask, fell, request_edge, old_value));
+    end else if (fell > request_edge + 0.5) begin
+      outcome = 1;
+      if (value != 32'(mask))
+        fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h cut by presetn at %0.1f ns, after the request at %0.1f ns; expected 0x%h",
+                       value, mask, fell, request_edge, mask));
+    end else if (value != 32'(old_value) && value != 32'(mask)) begin
+      fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0x%h cut by presetn at the request edge, expected 0x%h or 0x%h",
+                     value, mask, old_value, mask));
+    end
+    scoreboard.rail_enable_settled(value[3:0]);
+  endtask
+
+  // Writes of RAIL_ENABLE cut by presetn in each part of the transfer, with stores running, so
+  // that lines open under either value while the outcome is unknown and under the value read
+  // back after it.
+  task automatic test_rail_write_cut();
+    int outcome;
+    int counts[3];
+    counts = '{0, 0, 0};
+    program_standard_windows();
+    u_host.gap_percent = 60;
+    traffic_on = 1;
+    fork
+      traffic();
+    join_none
+    for (int i = 0; i < 14; i++) begin
+      rail_write_cut_by_presetn(-3.5 + 3.0 * real'(i) + real'(random.range(0, 99)) / 1000.0, outcome);
+      counts[outcome]++;
+      wait_ns(random.range(50, 200));
+    end
+    traffic_on = 0;
+    u_host.wait_idle();
+    $display("rail_write_cut: %0d writes lost, %0d performed after the request, %0d ended or began outside presetn",
+             counts[0], counts[1], counts[2]);
+    if (counts[0] == 0 || counts[1] == 0)
+      fail("presetn did not fall both before and after the request of a write");
+    for (int w = 0; w < NUM_WINDOWS; w++)
+      fence(w);
+    puts_on_every_rail(NUM_WINDOWS, 2);
+    drain();
+  endtask
+
+  // An access of RAIL_ENABLE, with core_rst_n rising release_delay ns after the access's setup phase
+  // begins (before it when negative). The APB side sees the core side out of reset at the second
+  // pclk edge after core_rst_n rises, and an access whose access phase is first sampled at or before
+  // that edge ends with apb_pslverr: a read returns 0 and a write changes nothing.
+  task automatic access_at_core_release(bit write, realtime release_delay, output bit refused);
+    bit [3:0] mask;
+    bit [31:0] value;
+    int ticket;
+    int reset_event;
+    apb_transfer_t transfer;
+    realtime second_edge;
+    realtime sampled;
+    u_host.wait_idle();
+    core_rst_n = 0;
+    reset_event = scoreboard.core_reset_asserted();
+    u_host.flush_queue();
+    wait_ns(10);
+    scoreboard.core_reset_settled(reset_event);
+    wait_ns(CORE_RESET_NS);
+    mask = 4'(random.range(1, 14));
+    @(posedge pclk);
+    #(0.5);
+    ticket = u_apb.submit(write, REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask), APB_EITHER, 0);
+    wait_ns(10.5 + release_delay);
+    core_rst_n = 1;
+    @(posedge pclk);
+    @(posedge pclk);
+    second_edge = $realtime;
+    apb_wait(ticket);
+    transfer = u_apb.result(ticket);
+    sampled = transfer.started + 2 * PCLK_PERIOD - 1.0;
+    refused = sampled < second_edge + 0.1;
+    if (transfer.dropped)
+      fail("access of RAIL_ENABLE at the end of the core reset got no response");
+    else if (transfer.error != refused)
+      fail($sformatf("%s of RAIL_ENABLE sampled at %0.1f ns, with the core reset seen released at %0.1f ns, ended %s apb_pslverr",
+                     write ? "write" : "read", sampled, second_edge, transfer.error ? "with" : "without"));
+    else if (!write && !refused && transfer.data != 32'(RAIL_ENABLE_RESET))
+      fail($sformatf("RAIL_ENABLE reads 0x%08h in the first access after the core reset", transfer.data));
+    reg_check(REG_RAIL_ENABLE);
+  endtask
+
+  // The first APB access after a core reset, with the reset's end placed in each part of the pclk
+  // cycles around the access's setup phase
+  task automatic test_rail_first_access();
+    bit refused;
+    int counts[2];
+    counts = '{0, 0};
+    for (int i = 0; i < 16; i++) begin
+      access_at_core_release(i % 2 == 1, -10.3 + 1.3 * real'(i) + real'(random.range(0, 99)) / 1000.0, refused);
+      counts[refused]++;
+    end
+    $display("rail_first_access: %0d accesses ended with apb_pslverr, %0d completed", counts[1], counts[0]);
+    if (counts[0] == 0 || counts[1] == 0)
+      fail("the accesses after a core reset ended alike, so the reset was not placed around them");
+    reg_write(REG_RAIL_ENABLE, 4'h6);
+    reg_check(REG_RAIL_ENABLE);
+    drain();
+  endtask
+
+  // A window with a node count of 0 gives a product of 0, so every new line of it takes node
+  // NODE_BASE and the lowest enabled rail, which is rail 0 with every rail or none enabled.
+  task automatic test_rail_node_zero();
+    bit [3:0] mask;
+    int lowest;
+    longint received[RAILS];
+    longint total;
+    program_standard_windows();
+    program_window(1, 42'h0_0080_0000, 4096, 32'h7F4A7C15, 16'd4321, 16'd0);
+    u_host.gap_percent = 10;
+    for (int step = 0; step < 16; step++) begin
+      mask = 4'(5 * step + 3);
+      reg_write(REG_RAIL_ENABLE, mask);
+      lowest = 0;
+      for (int r = RAILS - 1; r >= 0; r--) begin
+        if (mask[r])
+          lowest = r;
+      end
+      for (int r = 0; r < RAILS; r++)
+        received[r] = scoreboard.window_puts[1][r];
+      repeat (20)
+        random_store(1);
+      u_host.wait_idle();
+      fence(1);
+      total = 0;
+      for (int r = 0; r < RAILS; r++) begin
+        total += scoreboard.window_puts[1][r] - received[r];
+        if (r != lowest && scoreboard.window_puts[1][r] != received[r])
+          fail($sformatf("window with node count 0 sent %0d puts on rail %0d with RAIL_ENABLE 0x%h, all must go to rail %0d",
+                         scoreboard.window_puts[1][r] - received[r], r, mask, lowest));
+      end
+      if (total == 0)
+        fail($sformatf("window with node count 0 sent no put with RAIL_ENABLE 0x%h", mask));
+    end
+    drain();
+  endtask
+
+  // The procedure of "Taking a rail out", first to take rail 2 out and then to put it back. Before
+  // each write, some lines whose rail the write changes are evicted while their old rail is in its
+  // quiet period after a port reset, so that their puts still wait there when the register is
+  // written. Once those lines have been opened again and evicted, every put must have arrived after
+  // the older puts of its own line, on whatever rail.
+  task automatic test_rail_out();
+    bit [3:0] old_masks[2] = '{4'hF, 4'hB};
+    bit [3:0] new_masks[2] = '{4'hB, 4'hF};
+    int lagging;
+    int rail;
+    int waiting;
+    bit clash;
+    bit [41:0] line;
+    bit [47:0] address;
+    bit [47:0] moving[$];
+    fmw_tb_put first_put[$];
+    fmw_tb_put second_put[$];
+    longint overtaken;
+    program_standard_windows(2);
+    for (int round = 0; round < 2; round++) begin
+      reg_write(REG_RAIL_ENABLE, old_masks[round]);
+      for (int w = 0; w < NUM_WINDOWS; w++)
+        fence(w);
+      overtaken = scoreboard.puts_overtaken;
+
+      // lines of window 0, each alone in its set, whose rail the write changes, all from one rail
+      moving.delete();
+      lagging = -1;
+      for (int tries = 0; tries < 4096 && moving.size() < 4; tries++) begin
+        address = random_address(0);
+        line = address[47:6];
+        rail = scoreboard.steered_rail_of(line, 0);
+        clash = rail == spread_rail(scoreboard.product_byte_of(line, 0), new_masks[round]) || (lagging >= 0 && rail != lagging);
+        foreach (moving[i])
+          clash |= moving[i][11:6] == address[11:6];
+        if (clash)
+          continue;
+        lagging = rail;
+        moving.push_back(address);
+      end
+      if (moving.size() < 4)
+        fail($sformatf("window 0 has too few lines that move from rail %0d from RAIL_ENABLE 0x%h to 0x%h", lagging,
+                       old_masks[round], new_masks[round]));
+
+      // The lines are evicted by four more lines of their sets while their rail is quiet.
+      port_reset(lagging, PORT_RESET_NS);
+      first_put.delete();
+      foreach (moving[i]) begin
+        u_host.store(moving[i], {random.next64(), random.next64()}, random_enables());
+        u_host.wait_idle();
+        first_put.push_back(open_line(moving[i][47:6]));
+        for (int k = 1; k <= WAYS; k++)
+          u_host.store(set_address(1, moving[i][11:6], k), {random.next64(), random.next64()}, random_enables());
+      end
+      repeat (100)
+        random_store(1);
+
+      // 1. the host stops its stores; 2. firmware writes RAIL_ENABLE
+      u_host.wait_idle();
+      waiting = 0;
+      foreach (first_put[i])
+        waiting += !first_put[i].received;
+      reg_write(REG_RAIL_ENABLE, new_masks[round]);
+
+      // 3. the host fences every window; 4. the host resumes its stores
+      for (int w = 0; w < NUM_WINDOWS; w++)
+        fence(w);
+      second_put.delete();
+      foreach (moving[i]) begin
+        u_host.store(moving[i], {random.next64(), random.next64()}, random_enables());
+        u_host.wait_idle();
+        second_put.push_back(open_line(moving[i][47:6]));
+        for (int k = 1; k <= WAYS; k++)
+          u_host.store(set_address(1, moving[i][11:6], WAYS + k), {random.next64(), random.next64()},
+                       random_enables());
+      end
+      repeat (100)
+        random_store(1);
+      u_host.wait_idle();
+      for (int w = 0; w < NUM_WINDOWS; w++)
+        fence(w);
+
+      foreach (moving[i]) begin
+        if (first_put[i] == null || second_put[i] == null)
+          continue;
+        if (first_put[i].rail == second_put[i].rail)
+          fail($sformatf("line 0x%011h stayed on rail %0d from RAIL_ENABLE 0x%h to 0x%h", moving[i][47:6],
+                         first_put[i].rail, old_masks[round], new_masks[round]));
+        else if (!first_put[i].received || !second_put[i].received || second_put[i].arrived_at < first_put[i].arrived_at)
+          fail($sformatf("put of %s on rail %0d did not arrive before the next put of its line on rail %0d",
+                         scoreboard.describe(first_put[i]), first_put[i].rail, second_put[i].rail));
+      end
+      $display("rail_out: RAIL_ENABLE 0x%h to 0x%h with rail %0d quiet: %0d of %0d puts of moving lines waited there at the write, %0d puts overtaken by their own line",
+               old_masks[round], new_masks[round], lagging, waiting, moving.size(), scoreboard.puts_overtaken - overtaken);
+      if (waiting == 0)
+        fail($sformatf("no put waited on rail %0d when RAIL_ENABLE was written, so nothing was checked", lagging));
+      if (scoreboard.puts_overtaken != overtaken)
+        fail($sformatf("%0d puts arrived after a newer put of their own line; the last: %s",
+                       scoreboard.puts_overtaken - overtaken, scoreboard.last_overtaken));
+    end
+    drain();
+  endtask
+
+  // The scoreboard's entry of an open line
+  function automatic fmw_tb_put open_line(bit [41:0] line);
+    for (int way = 0; way < WAYS; way++) begin
+      if (scoreboard.lines[line[5:0]][way] != null && scoreboard.lines[line[5:0]][way].line == line)
+        return scoreboard.lines[line[5:0]][way];
+    end
+    fail($sformatf("line 0x%011h is not open", line));
+    return null;
+  endfunction
