diff --git a/model/fmw_ref.py b/model/fmw_ref.py
index 02f792f..e2c01e1 100644
--- a/model/fmw_ref.py
+++ b/model/fmw_ref.py
@@ -12,6 +12,7 @@ LINE_BYTES = 64
 LINE_ADDRESS_BITS = 42
 CRC_ERROR_LIMIT = 255
 FENCE_TIMEOUT_RESET = 65536
+RAIL_ENABLE_RESET = 0xF
 
 WORD32 = 0xFFFFFFFF
 FLIT_BODY = (1 << 224) - 1
@@ -42,6 +43,15 @@ def destination(line_address, seed, node_base, node_count):
     return node, rail
 
 
+def steer_rail(rail, rail_enable):
+    """First rail enabled in RAIL_ENABLE from the hashed rail upwards, or the hashed rail when none is."""
+    for step in range(RAILS):
+        candidate = (rail + step) % RAILS
+        if (rail_enable >> candidate) & 1:
+            return candidate
+    return rail
+
+
 # CRC-32
 
 def crc32(data):
@@ -165,6 +175,7 @@ class Engine:
         self.crc_errors = [0] * RAILS
         self.irq_status = 0
         self.fence_timeout = FENCE_TIMEOUT_RESET
+        self.rail_enable = RAIL_ENABLE_RESET
         self.fence = None
         self.fence_done = []
         self.lines_opened = 0
@@ -181,6 +192,14 @@ class Engine:
             enable=enable,
         )
 
+    def set_rail_enable(self, value):
+        """A write of RAIL_ENABLE. Lines already open keep their rail."""
+        self.rail_enable = value & 0xF
+
+    def core_reset(self):
+        """A core reset. Open lines, puts and counts are lost and every register returns to its reset value."""
+        self.__init__()
+
     def match(self, line_address):
         for index, window in enumerate(self.windows):
             if window.matches(line_address):
@@ -221,6 +240,7 @@ class Engine:
             self.evict(line_address % SETS, way)
         settings = self.windows[window]
         node, rail = destination(line_address, settings.seed, settings.node_base, settings.node_count)
+        rail = steer_rail(rail, self.rail_enable)
         line = Line(line_address, window, node, rail, self.lines_opened, bytearray(LINE_BYTES))
         self.lines_opened += 1
         ways[way] = line
diff --git a/rtl/fmw_apb_slave.sv b/rtl/fmw_apb_slave.sv
index 5d84c4d..055da88 100644
--- a/rtl/fmw_apb_slave.sv
+++ b/rtl/fmw_apb_slave.sv
@@ -2,6 +2,7 @@
 // write data and raises a level request, and the core side performs the access one cycle after it
 // sees the synchronized request and answers with a level acknowledge, holding read data and error
 // until the request falls. While the core side is in reset, an access ends at once with PSLVERR.
+// The rail enables' answer is selected here, in front of the held answer of the register file.
 module fmw_apb_slave (
   input  logic        pclk,
   input  logic        pclk_rst_n,
@@ -27,6 +28,8 @@ module fmw_apb_slave (
   output logic [31:0] reg_wdata,
   input  logic [31:0] reg_rdata,
   input  logic        reg_error,
+  input  logic        rail_access,
+  input  logic [3:0]  rail_enable,
   input  logic        irq_core
 );
 
@@ -47,6 +50,11 @@ module fmw_apb_slave (
   logic [31:0] answer_data;
   logic        answer_error;
 
+  // The held answer of the other registers is kept as nets of its own, so that the rail enables'
+  // answer is one select in front of each answer register and the routed layout takes it as an ECO.
+  (* keep *) logic [31:0] held_data;
+  (* keep *) logic        held_error;
+
   // pclk side
   always_ff @(posedge pclk) begin
     if (!pclk_rst_n) begin
@@ -144,10 +152,16 @@ module fmw_apb_slave (
 
   assign reg_access = request_seen & ~ack;
 
+  assign held_data = reg_access ? reg_rdata : answer_data;
+  assign held_error = reg_access ? reg_error : answer_error;
+
   always_ff @(posedge core_clk) begin
-    if (reg_access) begin
-      answer_data <= reg_rdata;
-      answer_error <= reg_error;
+    if (reg_access && rail_access) begin
+      answer_data <= 32'(rail_enable);
+      answer_error <= 1'b0;
+    end else begin
+      answer_data <= held_data;
+      answer_error <= held_error;
     end
   end
 
diff --git a/rtl/fmw_directory.sv b/rtl/fmw_directory.sv
index 7faa191..9da6e89 100644
--- a/rtl/fmw_directory.sv
+++ b/rtl/fmw_directory.sv
@@ -1,9 +1,9 @@
 // Combining directory, stages I2 to I4.
 // Every store or fence-walk operation reads the four tag macros and the valid bits and FIFO age
 // ranks of its set in I2, and compares the tags in I3, where the updates of the operations ahead
-// are forwarded. I3 also chooses the way (the hit, the lowest free way or the set's oldest line)
-// and scales the line hash onto the window's nodes. I4 writes the tag entry of a new line and
-// hands the decision to the line store.
+// are forwarded. I3 also chooses the way (the hit, the lowest free way or the set's oldest line),
+// scales the line hash onto the window's nodes and moves a new line off a disabled rail. I4
+// writes the tag entry of a new line and hands the decision to the line store.
 module fmw_directory
   import fmw_pkg::*;
 (
@@ -17,6 +17,7 @@ module fmw_directory
   input  logic [31:0]               store_seed_mix,
   input  logic [NODE_BITS-1:0]      store_node_base,
   input  logic [NODE_BITS-1:0]      store_node_count,
+  input  logic [RAILS-1:0]          rail_enable,
 
   // fence walk operation into I2
   input  logic                      walk_valid,
@@ -127,6 +128,7 @@ module fmw_directory
   logic [47:0]               product;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [ENTRY_BITS-1:0]     new_entry;
+  logic [RAILS-1:0][1:0]     rail_choice;
   logic [31:0]               hash;
 
   // I2 registers, with the set match against the operation two ahead
@@ -324,12 +326,23 @@ module fmw_directory
   // destination of a new line by multiply-high; the node base rides in the product's top half
   assign product = 48'(i3_product_low) + {i3_product_high, 8'd0} + {i3_node_base, 32'd0};
 
+  // Each hashed rail's replacement comes straight from the enable register, so only a 4:1
+  // select follows the late product bits. With no rail enabled the hashed rail is kept.
+  always_comb begin
+    for (int rail = 0; rail < RAILS; rail++) begin
+      rail_choice[rail] = 2'(rail);
+      for (int step = RAILS - 1; step >= 0; step--)
+        if (rail_enable[(rail + step) % RAILS])
+          rail_choice[rail] = 2'((rail + step) % RAILS);
+    end
+  end
+
   always_comb begin
     new_entry = '0;
     new_entry[TAGE_TAG_LSB +: TAG_BITS] = i3_tag;
     new_entry[TAGE_WINDOW_LSB +: WINDOW_BITS] = i3_window;
     new_entry[TAGE_NODE_LSB +: NODE_BITS] = product[47:32];
-    new_entry[TAGE_RAIL_LSB +: 2] = product[31:30];
+    new_entry[TAGE_RAIL_LSB +: 2] = rail_choice[product[31:30]];
   end
 
   // I4 registers
diff --git a/rtl/fmw_pipe.sv b/rtl/fmw_pipe.sv
index 6615130..7903409 100644
--- a/rtl/fmw_pipe.sv
+++ b/rtl/fmw_pipe.sv
@@ -25,6 +25,7 @@ module fmw_pipe
   input  logic [NUM_WINDOWS-1:0][31:0]          win_seed,
   input  logic [NUM_WINDOWS-1:0][15:0]          win_node_base,
   input  logic [NUM_WINDOWS-1:0][15:0]          win_node_count,
+  input  logic [RAILS-1:0]                      rail_enable,
 
   // victim pool
   input  logic [POOL_INDEX_BITS:0]              pool_free,
@@ -163,6 +164,7 @@ module fmw_pipe
     .store_seed_mix   (i1_seed_mix),
     .store_node_base  (i1_node_base),
     .store_node_count (i1_node_count),
+    .rail_enable      (rail_enable),
     .walk_valid       (walk_valid),
     .walk_set         (walk_set),
     .walk_way         (walk_way),
diff --git a/rtl/fmw_regs.sv b/rtl/fmw_regs.sv
index 8e349c6..88a5fd8 100644
--- a/rtl/fmw_regs.sv
+++ b/rtl/fmw_regs.sv
@@ -1,5 +1,6 @@
-// Register file in core_clk: window table, fence timeout, interrupts and error counts. An access
-// from the APB slave is decoded in the cycle it is strobed, and the answer is held by the slave.
+// Register file in core_clk: window table, fence timeout, interrupts, error counts and rail
+// enables. An access from the APB slave is decoded in the cycle it is strobed, and the answer is
+// held by the slave, which also selects the rail enables' answer.
 // Hardware events set the RW1C bits with priority over a software clear in the same cycle.
 module fmw_regs
   import fmw_pkg::*;
@@ -14,6 +15,7 @@ module fmw_regs
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,
   output logic        reg_error,
+  output logic        rail_access,
 
   // window table
   output logic [NUM_WINDOWS-1:0]       win_enable,
@@ -23,6 +25,7 @@ module fmw_regs
   output logic [NUM_WINDOWS-1:0][15:0] win_node_base,
   output logic [NUM_WINDOWS-1:0][15:0] win_node_count,
   output logic [31:0]                  fence_timeout,
+  output logic [RAILS-1:0]             rail_enable,
 
   // outstanding puts of the addressed window
   output logic [WINDOW_BITS-1:0]       status_window,
@@ -57,6 +60,7 @@ module fmw_regs
   localparam logic [2:0] REG_IRQ_STATUS = 3'd2;
   localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
   localparam logic [2:0] REG_CRC_ERRORS = 3'd4;
+  localparam logic [2:0] REG_RAIL_ENABLE = 3'd5;
 
   logic [NUM_WINDOWS-1:0]  window_lost;
   logic [IRQ_BITS-1:0]     irq_status;
@@ -86,6 +90,9 @@ module fmw_regs
 
   assign write_access = reg_access & reg_write & ~reg_error;
 
+  // rail enables at 0x414, outside the decode of the other global registers
+  assign rail_access = access_addr[11:5] == 7'h20 && access_addr[1:0] == 2'd0 && field == REG_RAIL_ENABLE;
+
   // window table
   for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
     logic window_write;
@@ -150,6 +157,14 @@ module fmw_regs
     end
   end
 
+  // rail enables, kept by presetn alone
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      rail_enable <= '1;
+    else if (reg_access && reg_write && rail_access)
+      rail_enable <= reg_wdata[RAILS-1:0];
+  end
+
   // CRC error counts, from the link's input register
   always_ff @(posedge clk) begin
     if (!rst_n)
diff --git a/rtl/fmw_top.sv b/rtl/fmw_top.sv
index 270eeb7..cee4ee0 100644
--- a/rtl/fmw_top.sv
+++ b/rtl/fmw_top.sv
@@ -100,6 +100,7 @@ module fmw_top
   logic [31:0] reg_wdata;
   logic [31:0] reg_rdata;
   logic        reg_error;
+  logic        rail_access;
   logic        irq_core;
 
   logic [NUM_WINDOWS-1:0]       win_enable;
@@ -108,6 +109,7 @@ module fmw_top
   logic [NUM_WINDOWS-1:0][31:0] win_seed;
   logic [NUM_WINDOWS-1:0][15:0] win_node_base;
   logic [NUM_WINDOWS-1:0][15:0] win_node_count;
+  logic [RAILS-1:0]             rail_enable;
   logic [31:0]                  fence_timeout;
   logic [WINDOW_BITS-1:0]       status_window;
   logic [15:0]                  status_outstanding;
@@ -133,6 +135,8 @@ module fmw_top
     .reg_wdata    (reg_wdata),
     .reg_rdata    (reg_rdata),
     .reg_error    (reg_error),
+    .rail_access  (rail_access),
+    .rail_enable  (rail_enable),
     .irq_core     (irq_core)
   );
 
@@ -151,12 +155,14 @@ module fmw_top
     .reg_wdata          (reg_wdata),
     .reg_rdata          (reg_rdata),
     .reg_error          (reg_error),
+    .rail_access        (rail_access),
     .win_enable         (win_enable),
     .win_base           (win_base),
     .win_limit          (win_limit),
     .win_seed           (win_seed),
     .win_node_base      (win_node_base),
     .win_node_count     (win_node_count),
+    .rail_enable        (rail_enable),
     .fence_timeout      (fence_timeout),
     .status_window      (status_window),
     .status_outstanding (status_outstanding),
@@ -196,6 +202,7 @@ module fmw_top
     .win_seed          (win_seed),
     .win_node_base     (win_node_base),
     .win_node_count    (win_node_count),
+    .rail_enable       (rail_enable),
     .pool_free         (pool_free),
     .vic_valid         (vic_valid),
     .vic_data          (vic_data),
diff --git a/tb/fmw_tb.sv b/tb/fmw_tb.sv
index 33b84f8..702640c 100644
--- a/tb/fmw_tb.sv
+++ b/tb/fmw_tb.sv
@@ -67,6 +67,7 @@ module fmw_tb;
   string test_name;
   bit [63:0] test_seed;
   bit traffic_on;
+  int traffic_windows = 2;
   bit [41:0] window_first[NUM_WINDOWS];
   bit [41:0] window_lines[NUM_WINDOWS];
   bit [47:0] recent[NUM_WINDOWS][16];
@@ -406,11 +407,11 @@ module fmw_tb;
     u_host.store({random.next64()}, {random.next64(), random.next64()}, random_enables());
   endfunction
 
-  // Keeps the host port busy with stores to windows 0 and 1.
+  // Keeps the host port busy with stores to windows 0 and 1, or to the first traffic_windows.
   task automatic traffic();
     while (traffic_on) begin
       if (u_host.pending() < 4)
-        random_store(random.range(0, 1));
+        random_store(random.range(0, traffic_windows - 1));
       @(posedge core_clk);
     end
   endtask
@@ -592,13 +593,79 @@ module fmw_tb;
 
   `include "fmw_tb_tests.svh"
 
-  // test selection and watchdog
+  function automatic void split_list(string text, ref string items[$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text.getc(i) == ",") begin
+        items.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "basic": test_basic();
+      "vectors": test_vectors();
+      "set_collide": test_set_collide();
+      "fence": test_fence();
+      "random": test_random();
+      "crc": test_crc();
+      "reset_core": test_reset_core();
+      "reset_port": test_reset_port();
+      "reset_all": test_reset_all();
+      "apb": test_apb();
+      "workload": test_workload(0);
+      "cycling": test_workload(1);
+      "rail_masks": test_rail_masks();
+      "rail_midtraffic": test_rail_midtraffic();
+      "rail_zero": test_rail_zero();
+      "rail_resets": test_rail_resets();
+      "workload_rail": test_workload(0, 4'b1011);
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // A later test of a run starts from a core reset, with its own seed and the bench's defaults.
+  task automatic next_test(bit [63:0] seed);
+    traffic_on = 0;
+    u_host.wait_idle();
+    core_reset(CORE_RESET_NS);
+    random = new(seed);
+    for (int r = 0; r < RAILS; r++) begin
+      set_ack_delay(r, 4, 60);
+      ack_hold[r] = 0;
+      ack_bad_next[r] = 0;
+    end
+    u_host.gap_percent = 0;
+    traffic_windows = 2;
+    for (int w = 0; w < NUM_WINDOWS; w++) begin
+      recent_next[w] = 0;
+      for (int i = 0; i < 16; i++)
+        recent[w][i] = 0;
+    end
+    repeat (4)
+      @(posedge pclk);
+    reg_check(REG_ID);
+  endtask
+
+  // Test selection and watchdog. A run may name several tests and seeds, separated by commas
+  // (+test=basic,rail_masks +seed=1,13), so that the bench stays within its number of runs.
   initial begin
     realtime limit;
+    realtime started;
+    string seed_text;
+    string names[$];
+    string seeds[$];
+    bit [63:0] seed;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "basic";
-    if (!$value$plusargs("seed=%d", test_seed))
-      test_seed = 1;
+    if (!$value$plusargs("seed=%s", seed_text))
+      seed_text = "1";
+    split_list(test_name, names);
+    split_list(seed_text, seeds);
+    test_seed = 64'(seeds[0].atoi());
     random = new(test_seed);
     scoreboard = new(0.941);
     if (!$value$plusargs("period_ns=%f", scoreboard.core_period))
@@ -610,7 +677,7 @@ module fmw_tb;
         recent[w][i] = 0;
     end
     $display("test %s seed %0d core_clk %0.3f ns", test_name, test_seed, scoreboard.core_period);
-    limit = 200000.0;
+    limit = 200000.0 * names.size();
     fork
       begin
         #(limit);
@@ -619,21 +686,20 @@ module fmw_tb;
       end
     join_none
     startup();
-    case (test_name)
-      "basic": test_basic();
-      "vectors": test_vectors();
-      "set_collide": test_set_collide();
-      "fence": test_fence();
-      "random": test_random();
-      "crc": test_crc();
-      "reset_core": test_reset_core();
-      "reset_port": test_reset_port();
-      "reset_all": test_reset_all();
-      "apb": test_apb();
-      "workload": test_workload(0);
-      "cycling": test_workload(1);
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (names[k]) begin
+      seed = test_seed + 64'(k);
+      if (k < seeds.size())
+        seed = 64'(seeds[k].atoi());
+      if (k > 0) begin
+        next_test(seed);
+        $display("test %s seed %0d", names[k], seed);
+      end
+      started = $realtime;
+      run_test(names[k]);
+      if (names.size() > 1)
+        $display("test %s ended at %0.1f ns, after %0.1f ns, with %0d errors so far", names[k], $realtime,
+                 $realtime - started, scoreboard.errors);
+    end
     finish_bench();
   end
 
diff --git a/tb/fmw_tb_apb.sv b/tb/fmw_tb_apb.sv
index 0f981e1..bfd474a 100644
--- a/tb/fmw_tb_apb.sv
+++ b/tb/fmw_tb_apb.sv
@@ -97,6 +97,8 @@ module fmw_tb_apb (
 
       // setup phase
       transfer.started = $realtime;
+      if (transfer.write)
+        scoreboard.write_started(transfer.address, transfer.data);
       apb_psel = 1'b1;
       apb_penable = 1'b0;
       apb_pwrite = transfer.write;
@@ -139,6 +141,8 @@ module fmw_tb_apb (
         if (transfer.error && !transfer.write && apb_prdata !== 0)
           scoreboard.fail($sformatf("read of 0x%03h with apb_pslverr returned 0x%08h, not 0", transfer.address, apb_prdata));
       end
+      if (transfer.write)
+        scoreboard.write_ended(transfer.address, transfer.data, transfer.error, transfer.dropped);
       #(DRIVE_DELAY);
       apb_psel = 1'b0;
       apb_penable = 1'b0;
diff --git a/tb/fmw_tb_pkg.sv b/tb/fmw_tb_pkg.sv
index 7767d83..a17ef3e 100644
--- a/tb/fmw_tb_pkg.sv
+++ b/tb/fmw_tb_pkg.sv
@@ -15,6 +15,7 @@ package fmw_tb_pkg;
   localparam bit [11:0] REG_IRQ_STATUS = 12'h408;
   localparam bit [11:0] REG_IRQ_ENABLE = 12'h40C;
   localparam bit [11:0] REG_CRC_ERRORS = 12'h410;
+  localparam bit [11:0] REG_RAIL_ENABLE = 12'h414;
   localparam int WIN_BASE_LO = 0;
   localparam int WIN_BASE_HI = 1;
   localparam int WIN_LIMIT_LO = 2;
@@ -26,6 +27,7 @@ package fmw_tb_pkg;
   localparam bit [11:0] WINDOW_SPACE = 12'(32 * NUM_WINDOWS);
   localparam bit [31:0] ID_VALUE = {8'd0, 8'd16, 8'd12, 8'(NUM_WINDOWS)};
   localparam bit [31:0] FENCE_TIMEOUT_RESET = 32'd65536;
+  localparam bit [3:0] RAIL_ENABLE_RESET = 4'hF;
 
   // IRQ_STATUS bits
   localparam bit [4:0] IRQ_NO_WINDOW = 5'b00001;
@@ -85,6 +87,15 @@ package fmw_tb_pkg;
     return product[31:30];
   endfunction
 
+  // First enabled rail from the hashed one upwards; no rail enabled keeps the hashed rail.
+  function automatic bit [1:0] steer_rail(input bit [1:0] rail, input bit [3:0] enables);
+    for (int step = 0; step < RAILS; step++) begin
+      if (enables[2'(rail + step)])
+        return 2'(rail + step);
+    end
+    return rail;
+  endfunction
+
   // what an APB transfer must end with
   typedef enum {
     APB_OKAY,
@@ -145,6 +156,13 @@ package fmw_tb_pkg;
     bit [15:0] node;
     bit [3:0] window;
     bit [1:0] rail;
+    bit [1:0] hashed_rail;
+    bit [3:0] rail_enable;
+    bit [3:0] other_rail_enable;
+    bit [1:0] other_rail;
+    bit either_rail;
+    realtime evicted_at;
+    realtime arrived_at;
     bit received;
     bit excused;
     bit excused_by_timeout;
@@ -158,6 +176,13 @@ package fmw_tb_pkg;
       node = 0;
       window = 0;
       rail = 0;
+      hashed_rail = 0;
+      rail_enable = RAIL_ENABLE_RESET;
+      other_rail_enable = RAIL_ENABLE_RESET;
+      other_rail = 0;
+      either_rail = 0;
+      evicted_at = 0;
+      arrived_at = 0;
       received = 0;
       excused = 0;
       excused_by_timeout = 0;
@@ -201,6 +226,12 @@ package fmw_tb_pkg;
     bit window_lost_unknown[NUM_WINDOWS];
     int crc_errors[RAILS];
 
+    // RAIL_ENABLE, and the value of a write to it that is in flight on the APB side. A line
+    // opened while such a write is in flight may take its rail from either value.
+    bit [3:0] rail_enable;
+    bit rail_enable_moving;
+    bit [3:0] rail_enable_next;
+
     // directory
     fmw_tb_put lines[SETS][WAYS];
     int age[SETS][$];
@@ -237,6 +268,9 @@ package fmw_tb_pkg;
     longint puts_received[RAILS];
     longint puts_reordered;
     longint puts_lost;
+    longint lines_steered;
+    longint lines_steered_from[RAILS];
+    longint lines_either_rail;
 
     function new(realtime period);
       core_period = period;
@@ -251,9 +285,12 @@ package fmw_tb_pkg;
       puts_evicted = 0;
       puts_reordered = 0;
       puts_lost = 0;
+      lines_steered = 0;
+      lines_either_rail = 0;
       for (int r = 0; r < RAILS; r++) begin
         puts_received[r] = 0;
         flits_compared[r] = 0;
+        lines_steered_from[r] = 0;
       end
       for (int w = 0; w < NUM_WINDOWS; w++) begin
         last_receive[w] = 0;
@@ -281,6 +318,8 @@ package fmw_tb_pkg;
       irq_unknown = 0;
       for (int r = 0; r < RAILS; r++)
         crc_errors[r] = 0;
+      rail_enable = RAIL_ENABLE_RESET;
+      rail_enable_moving = 0;
     endfunction
 
     // registers
@@ -317,11 +356,33 @@ package fmw_tb_pkg;
             irq_unknown &= ~data[4:0];
           end
           REG_IRQ_ENABLE: irq_enable = data[4:0];
+          REG_RAIL_ENABLE: begin
+            rail_enable = data[3:0];
+            rail_enable_moving = 0;
+          end
           default: ;
         endcase
       end
     endfunction
 
+    // APB writes as they start and end, for the registers that act on stores in flight
+    function void write_started(bit [11:0] address, bit [31:0] data);
+      if (address == REG_RAIL_ENABLE) begin
+        rail_enable_moving = 1;
+        rail_enable_next = data[3:0];
+      end
+    endfunction
+
+    // A write cut by presetn may or may not have reached the core side, so both values stay
+    // possible until the next write of the register or a core reset.
+    function void write_ended(bit [11:0] address, bit [31:0] data, bit error, bit dropped);
+      if (address != REG_RAIL_ENABLE || !rail_enable_moving || dropped)
+        return;
+      if (!error)
+        rail_enable = data[3:0];
+      rail_enable_moving = 0;
+    endfunction
+
     // Expected read value; the outstanding count of WIN_STATUS is left to the caller.
     function bit [31:0] register_value(bit [11:0] address);
       bit [31:0] value;
@@ -336,6 +397,7 @@ package fmw_tb_pkg;
         REG_IRQ_STATUS: value = {27'd0, irq_status};
         REG_IRQ_ENABLE: value = {27'd0, irq_enable};
         REG_CRC_ERRORS: value = {8'(crc_errors[3]), 8'(crc_errors[2]), 8'(crc_errors[1]), 8'(crc_errors[0])};
+        REG_RAIL_ENABLE: value = {28'd0, rail_enable};
         default: value = 0;
       endcase
       return value;
@@ -367,6 +429,23 @@ package fmw_tb_pkg;
       return line_rail(line, window_regs[w][WIN_SEED], window_regs[w][WIN_NODES][31:16]);
     endfunction
 
+    // rail that a line of window w would be opened on now
+    function bit [1:0] steered_rail_of(bit [41:0] line, int w);
+      return steer_rail(rail_of(line, w), rail_enable);
+    endfunction
+
+    // Open lines whose rail is settled on the given one
+    function fmw_tb_queue lines_on_rail(int rail);
+      fmw_tb_put found[$];
+      for (int set = 0; set < SETS; set++) begin
+        for (int way = 0; way < WAYS; way++) begin
+          if (lines[set][way] != null && !lines[set][way].either_rail && lines[set][way].rail == 2'(rail))
+            found.push_back(lines[set][way]);
+        end
+      end
+      return found;
+    endfunction
+
     function int open_lines();
       int count;
       count = 0;
@@ -383,7 +462,10 @@ package fmw_tb_pkg;
       lines[set][way] = null;
       put.id = next_id;
       next_id++;
+      put.evicted_at = $realtime;
       expected[put.rail].push_back(put);
+      if (put.either_rail)
+        expected[put.other_rail].push_back(put);
       unacked[put.window][put.id] = put;
       puts_evicted++;
     endfunction
@@ -426,7 +508,22 @@ package fmw_tb_pkg;
         put.window = 4'(w);
         product = hash_product(line, window_regs[w][WIN_SEED], window_regs[w][WIN_NODES][31:16]);
         put.node = window_regs[w][WIN_NODES][15:0] + product[47:32];
-        put.rail = product[31:30];
+        put.hashed_rail = product[31:30];
+        put.rail_enable = rail_enable;
+        put.rail = steer_rail(put.hashed_rail, rail_enable);
+        put.other_rail = put.rail;
+        put.other_rail_enable = rail_enable;
+        if (rail_enable_moving) begin
+          put.other_rail_enable = rail_enable_next;
+          put.other_rail = steer_rail(put.hashed_rail, rail_enable_next);
+        end
+        put.either_rail = put.other_rail != put.rail;
+        if (put.either_rail)
+          lines_either_rail++;
+        else if (put.rail != put.hashed_rail) begin
+          lines_steered++;
+          lines_steered_from[put.hashed_rail]++;
+        end
         lines[set][way] = put;
         age[set].push_back(way);
       end
@@ -471,9 +568,46 @@ package fmw_tb_pkg;
     // puts at the rails
 
     function string describe(fmw_tb_put put);
+      if (put.either_rail)
+        return $sformatf("line 0x%011h window %0d rail %0d or %0d node 0x%04h", put.line, put.window, put.rail,
+                         put.other_rail, put.node);
       return $sformatf("line 0x%011h window %0d rail %0d node 0x%04h", put.line, put.window, put.rail, put.node);
     endfunction
 
+    function string rail_choice(fmw_tb_put put);
+      if (put.either_rail)
+        return $sformatf("hashed rail %0d, RAIL_ENABLE 0x%h or 0x%h while its line was opened", put.hashed_rail,
+                         put.rail_enable, put.other_rail_enable);
+      return $sformatf("hashed rail %0d, RAIL_ENABLE 0x%h when its line was opened", put.hashed_rail, put.rail_enable);
+    endfunction
+
+    // A put in flight is held in the queue of its rail, and in that of its other rail when its line
+    // was opened while RAIL_ENABLE was being written.
+    function void remove_expected(fmw_tb_put put);
+      bit [1:0] rails[2];
+      rails = '{put.rail, put.other_rail};
+      foreach (rails[k]) begin
+        for (int i = 0; i < expected[rails[k]].size(); i++) begin
+          if (expected[rails[k]][i] == put) begin
+            expected[rails[k]].delete(i);
+            break;
+          end
+        end
+      end
+    endfunction
+
+    // Each put in flight once, whatever queues hold it
+    function fmw_tb_queue puts_in_flight();
+      fmw_tb_put found[$];
+      for (int r = 0; r < RAILS; r++) begin
+        for (int i = 0; i < expected[r].size(); i++) begin
+          if (!expected[r][i].either_rail || expected[r][i].rail == 2'(r))
+            found.push_back(expected[r][i]);
+        end
+      end
+      return found;
+    endfunction
+
     function bit same_put(fmw_tb_put put, bit [255:0] header, bit [511:0] data);
       return header[63:0] == put.mask && header[121:106] == put.node && header[125:122] == put.window && data == put.data;
     endfunction
@@ -505,7 +639,8 @@ package fmw_tb_pkg;
         for (int other = 0; other < RAILS; other++) begin
           for (int i = 0; i < expected[other].size(); i++) begin
             if (expected[other][i].line == line) begin
-              fail($sformatf("put of line 0x%011h arrived on rail %0d, expected on rail %0d", line, rail, other));
+              fail($sformatf("put of line 0x%011h window %0d arrived on rail %0d, expected on rail %0d (%s)", line,
+                             expected[other][i].window, rail, other, rail_choice(expected[other][i])));
               return null;
             end
           end
@@ -520,6 +655,8 @@ package fmw_tb_pkg;
         if (expected[rail][i].line == line) begin
           if (expected[rail][i].lost_event != 0) begin
             skipped.push_back(expected[rail][i]);
+          end else if (expected[rail][i].either_rail) begin
+            continue;
           end else begin
             fail($sformatf("put of %s left before an earlier put of its line", describe(expected[rail][index])));
             break;
@@ -539,6 +676,12 @@ package fmw_tb_pkg;
         end
       end
       expected[rail].delete(index);
+      if (put.either_rail) begin
+        remove_expected(put);
+        put.rail = 2'(rail);
+        put.other_rail = 2'(rail);
+        put.either_rail = 0;
+      end
 
       // header and data
       if (header[63:0] != put.mask)
@@ -558,6 +701,7 @@ package fmw_tb_pkg;
       end
 
       put.received = 1;
+      put.arrived_at = $realtime;
       last_receive[put.window] = $realtime;
       puts_received[rail]++;
       return put;
@@ -625,12 +769,7 @@ package fmw_tb_pkg;
     endfunction
 
     function void declare_lost(fmw_tb_put put);
-      for (int i = 0; i < expected[put.rail].size(); i++) begin
-        if (expected[put.rail][i] == put) begin
-          expected[put.rail].delete(i);
-          break;
-        end
-      end
+      remove_expected(put);
       unacked[put.window].delete(put.id);
       puts_lost++;
       lost_by_event[put.lost_event]++;
@@ -723,15 +862,12 @@ package fmw_tb_pkg;
 
     // Puts of a core reset that have not reached a rail by now never will.
     function void core_reset_settled(int reset_event);
-      fmw_tb_put stale[$];
-      for (int r = 0; r < RAILS; r++) begin
-        for (int i = 0; i < expected[r].size(); i++) begin
-          if (expected[r][i].lost_event == reset_event)
-            stale.push_back(expected[r][i]);
-        end
+      fmw_tb_put flying[$];
+      flying = puts_in_flight();
+      foreach (flying[i]) begin
+        if (flying[i].lost_event == reset_event)
+          declare_lost(flying[i]);
       end
-      foreach (stale[i])
-        declare_lost(stale[i]);
       for (int w = 0; w < NUM_WINDOWS; w++)
         unacked[w].delete();
     endfunction
@@ -778,10 +914,7 @@ package fmw_tb_pkg;
     // end of a test, after every window has been fenced
     function void finish();
       fmw_tb_put left[$];
-      for (int r = 0; r < RAILS; r++) begin
-        for (int i = 0; i < expected[r].size(); i++)
-          left.push_back(expected[r][i]);
-      end
+      left = puts_in_flight();
       foreach (left[i]) begin
         if (left[i].lost_event != 0)
           declare_lost(left[i]);
diff --git a/tb/fmw_tb_tests.svh b/tb/fmw_tb_tests.svh
index fac0319..1d5c75b 100644
--- a/tb/fmw_tb_tests.svh
+++ b/tb/fmw_tb_tests.svh
@@ -3,7 +3,7 @@
   // Directed stores, hits, misses, evictions, two windows and fences
   task automatic test_basic();
     bit [47:0] line_a;
-    for (int address = REG_ID; address <= REG_CRC_ERRORS; address += 4)
+    for (int address = REG_ID; address <= REG_RAIL_ENABLE; address += 4)
       reg_check(12'(address));
     program_standard_windows();
     u_host.gap_percent = 30;
@@ -254,6 +254,7 @@
       reg_check(12'(32 + 4 * index));
     reg_check(REG_FENCE_TIMEOUT);
     reg_check(REG_IRQ_ENABLE);
+    reg_check(REG_RAIL_ENABLE);
     check_status();
     clear_status();
     program_standard_windows(2);
@@ -579,7 +580,7 @@
 
   // Every register, apb_pslverr, the outstanding count and a window changed between fences
   task automatic test_apb();
-    bit [11:0] holes[9] = '{12'h200, 12'h3FC, 12'h414, 12'h418, 12'h7FC, 12'h800, 12'hFFC, 12'h002, 12'h401};
+    bit [11:0] holes[9] = '{12'h200, 12'h3FC, 12'h41C, 12'h418, 12'h7FC, 12'h800, 12'hFFC, 12'h002, 12'h401};
     bit [31:0] value;
     bit error;
     bit dropped;
@@ -587,7 +588,7 @@
     // reset values
     for (int address = 0; address < WINDOW_SPACE; address += 4)
       reg_check(12'(address));
-    for (int address = REG_ID; address <= REG_CRC_ERRORS; address += 4)
+    for (int address = REG_ID; address <= REG_RAIL_ENABLE; address += 4)
       reg_check(12'(address));
 
     // every field
@@ -605,6 +606,10 @@
     reg_check(REG_IRQ_ENABLE);
     reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
     reg_check(REG_IRQ_STATUS);
+    reg_write(REG_RAIL_ENABLE, 32'h5A5A5A5A);
+    reg_check(REG_RAIL_ENABLE);
+    reg_write(REG_RAIL_ENABLE, 32'hFFFFFFFF);
+    reg_check(REG_RAIL_ENABLE);
 
     // read-only registers and holes in the map
     reg_expect_error(1'b1, REG_ID);
@@ -627,6 +632,7 @@
       reg_check(12'(address));
     reg_check(REG_FENCE_TIMEOUT);
     reg_check(REG_IRQ_ENABLE);
+    reg_check(REG_RAIL_ENABLE);
 
     // window 2 spans window 0 on both sides, and window 0 wins where they meet
     for (int w = 0; w < NUM_WINDOWS; w++)
@@ -816,7 +822,8 @@
   // Scattered 8-byte stores, each to a new line, offered in every cycle. With cycling set,
   // the k-th store goes to set k mod 64 on a line of rail k mod 4, so that once the directory
   // is full every store evicts the line opened 256 stores before it and the puts go round the rails.
-  task automatic test_workload(bit cycling);
+  // A rail_enable other than 0xF is written to RAIL_ENABLE first, and its rails must then stay silent.
+  task automatic test_workload(bit cycling, bit [3:0] rail_enable = 4'hF);
     longint stores;
     longint received_start;
     longint received_end;
@@ -826,6 +833,11 @@
     string name;
     bit [47:0] address;
     bit [41:0] line;
+    longint rail_start[RAILS];
+    for (int r = 0; r < RAILS; r++)
+      rail_start[r] = scoreboard.puts_received[r];
+    if (rail_enable != 4'hF)
+      reg_write(REG_RAIL_ENABLE, rail_enable);
     program_window(0, 0, 42'h3FF_FFFF_FFFF, 32'h6A09E667, 0, 1000);
     u_host.gap_percent = 0;
     for (int r = 0; r < RAILS; r++)
@@ -866,9 +878,337 @@
     name = "drain_mputs_per_s";
     if (cycling)
       name = "cycling_mputs_per_s";
+    else if (rail_enable != 4'hF)
+      name = "drain_three_rails_mputs_per_s";
     $display("FIGURE %s %0.1f", name, figure);
     $display("%0d puts in %0.1f ns, rails %0d %0d %0d %0d", received_end - received_start, finish - start,
              scoreboard.puts_received[0], scoreboard.puts_received[1], scoreboard.puts_received[2],
              scoreboard.puts_received[3]);
+    for (int r = 0; r < RAILS; r++) begin
+      if (!rail_enable[r] && rail_enable != 0 && scoreboard.puts_received[r] != rail_start[r])
+        fail($sformatf("rail %0d is disabled in RAIL_ENABLE 0x%h and received %0d puts", r, rail_enable,
+                       scoreboard.puts_received[r] - rail_start[r]));
+    end
+    drain();
+  endtask
+
+  // RAIL_ENABLE
+
+  // A line of window w that is not open and whose hashed rail is the given one
+  function automatic bit [47:0] hashed_rail_address(int w, int rail);
+    bit [47:0] address;
+    for (int tries = 0; tries < 4096; tries++) begin
+      address = random_address(w);
+      if (scoreboard.rail_of(address[47:6], w) == 2'(rail) && !line_is_open(address[47:6]))
+        return address;
+    end
+    fail($sformatf("window %0d has no free line on hashed rail %0d", w, rail));
+    return address;
+  endfunction
+
+  function automatic bit line_is_open(bit [41:0] line);
+    for (int way = 0; way < WAYS; way++) begin
+      if (scoreboard.lines[line[5:0]][way] != null && scoreboard.lines[line[5:0]][way].line == line)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // Opens count lines of each hashed rail in each of the first windows, fences them and checks
+  // how many puts every rail received. Nothing else may be in flight, so that the lines take
+  // their rails from the mirror of RAIL_ENABLE.
+  task automatic puts_on_every_rail(int windows, int count);
+    bit [47:0] address;
+    bit used[bit [41:0]];
+    int wanted[RAILS];
+    longint received[RAILS];
+    for (int r = 0; r < RAILS; r++) begin
+      wanted[r] = 0;
+      received[r] = scoreboard.puts_received[r];
+    end
+    for (int w = 0; w < windows; w++) begin
+      for (int rail = 0; rail < RAILS; rail++) begin
+        for (int k = 0; k < count; k++) begin
+          address = hashed_rail_address(w, rail);
+          if (used.exists(address[47:6]))
+            continue;
+          used[address[47:6]] = 1;
+          wanted[scoreboard.steered_rail_of(address[47:6], w)]++;
+          u_host.store(address, {random.next64(), random.next64()}, random_enables());
+        end
+      end
+    end
+
+    // six lines of one set, so that two of them open by evicting the oldest
+    for (int k = 0; k < 6; k++) begin
+      address = set_address(0, 33, 5 * k + 1);
+      if (used.exists(address[47:6]) || line_is_open(address[47:6]))
+        continue;
+      used[address[47:6]] = 1;
+      wanted[scoreboard.steered_rail_of(address[47:6], 0)]++;
+      u_host.store(address, {random.next64(), random.next64()}, random_enables());
+    end
+    u_host.wait_idle();
+    for (int w = 0; w < windows; w++)
+      fence(w);
+    for (int r = 0; r < RAILS; r++) begin
+      if (scoreboard.puts_received[r] - received[r] != wanted[r])
+        fail($sformatf("rail %0d received %0d puts with RAIL_ENABLE 0x%h, expected %0d", r,
+                       scoreboard.puts_received[r] - received[r], scoreboard.rail_enable, wanted[r]));
+    end
+  endtask
+
+  // Every mask against the model's choice of rail, and the unused bits of the register
+  task automatic test_rail_masks();
+    bit [31:0] value;
+    bit [3:0] mask;
+    longint steered;
+    longint either;
+    steered = scoreboard.lines_steered;
+    either = scoreboard.lines_either_rail;
+    program_standard_windows();
+    u_host.gap_percent = 20;
+
+    // bits [31:4] read 0 and writes to them are ignored
+    reg_check(REG_RAIL_ENABLE);
+    reg_write(REG_RAIL_ENABLE, 32'hFFFFFFFF);
+    reg_read(REG_RAIL_ENABLE, value);
+    if (value != 32'h0000000F)
+      fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0xFFFFFFFF, expected 0x0000000F", value));
+    reg_write(REG_RAIL_ENABLE, 32'hFFFFFFF0);
+    reg_read(REG_RAIL_ENABLE, value);
+    if (value != 32'h00000000)
+      fail($sformatf("RAIL_ENABLE reads 0x%08h after a write of 0xFFFFFFF0, expected 0", value));
+
+    // Masks are visited in an order where each differs from the one before in several bits.
+    for (int step = 0; step < 16; step++) begin
+      mask = 4'(7 * step + 5);
+      reg_write(REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask));
+      reg_check(REG_RAIL_ENABLE);
+      puts_on_every_rail(NUM_WINDOWS, 2);
+    end
+    $display("rail_masks: %0d lines steered off their hashed rail", scoreboard.lines_steered - steered);
+    if (scoreboard.lines_either_rail != either)
+      fail($sformatf("%0d lines were opened while RAIL_ENABLE was written, none were meant to be",
+                     scoreboard.lines_either_rail - either));
+    drain();
+  endtask
+
+  // A mask change in mid-traffic. Lines open on the rail being disabled still leave there, lines
+  // opened after the write never do, acknowledgments held on that rail across the write still
+  // count, and once every window is fenced the rail stays silent.
+  task automatic test_rail_midtraffic();
+    int rail;
+    int left_after;
+    int ticket;
+    bit [3:0] mask;
+    longint steered;
+    longint either;
+    longint received;
+    realtime written;
+    apb_transfer_t transfer;
+    int held;
+    fmw_tb_put open_on_rail[$];
+    fmw_tb_put waiting[$];
+    program_standard_windows();
+    reg_write(REG_FENCE_TIMEOUT, 4000);
+    traffic_windows = NUM_WINDOWS;
+    for (int round = 0; round < RAILS; round++) begin
+      rail = (round + 2) % RAILS;
+      mask = 4'hF & ~(4'b0001 << rail);
+      if (round == 3)
+        mask = 4'(1 << ((rail + 3) % RAILS));
+      reg_write(REG_RAIL_ENABLE, 4'hF);
+      u_host.gap_percent = 10;
+      traffic_on = 1;
+      fork
+        traffic();
+      join_none
+      wait_ns(random.range(400, 700));
+      ack_hold[rail] = 1;
+      wait_ns(random.range(100, 300));
+
+      // the write, with its pready as the edge after which no new line may use the rail
+      open_on_rail = scoreboard.lines_on_rail(rail);
+      steered = scoreboard.lines_steered_from[rail];
+      either = scoreboard.lines_either_rail;
+      ticket = u_apb.submit(1'b1, REG_RAIL_ENABLE, (random.next() & 32'hFFFFFFF0) | 32'(mask), APB_OKAY, 0);
+      apb_wait(ticket);
+      transfer = u_apb.result(ticket);
+      written = transfer.finished;
+      wait_ns(random.range(300, 600));
+      held = 0;
+      for (int w = 0; w < NUM_WINDOWS; w++) begin
+        waiting = scoreboard.unacked_puts(w);
+        foreach (waiting[i])
+          held += waiting[i].received && waiting[i].rail == 2'(rail);
+      end
+      if (held == 0)
+        fail($sformatf("no acknowledgment was held on rail %0d across the write", rail));
+      ack_hold[rail] = 0;
+      wait_ns(random.range(200, 400));
+      traffic_on = 0;
+      u_host.wait_idle();
+
+      // fences move every open line off the rail
+      for (int w = 0; w < NUM_WINDOWS; w++)
+        fence(w);
+      left_after = 0;
+      foreach (open_on_rail[i]) begin
+        if (!open_on_rail[i].received)
+          fail($sformatf("put of %s, open on rail %0d before the write, was not delivered by the fences",
+                         scoreboard.describe(open_on_rail[i]), rail));
+        else if (open_on_rail[i].rail != 2'(rail))
+          fail($sformatf("put of %s was opened on rail %0d and left on another", scoreboard.describe(open_on_rail[i]),
+                         rail));
+        else if (open_on_rail[i].arrived_at > written)
+          left_after++;
+      end
+      $display("rail_midtraffic: rail %0d, RAIL_ENABLE 0x%h at %0.1f ns: %0d lines open on the rail, %0d left after the write, %0d lines steered off it, %0d opened while it was written, %0d acknowledgments held",
+               rail, mask, written, open_on_rail.size(), left_after, scoreboard.lines_steered_from[rail] - steered,
+               scoreboard.lines_either_rail - either, held);
+      if (left_after == 0)
+        fail($sformatf("no line open on rail %0d left after the write of RAIL_ENABLE, so nothing was checked", rail));
+      if (scoreboard.lines_steered_from[rail] == steered)
+        fail($sformatf("no line hashed to rail %0d after the write of RAIL_ENABLE, so nothing was checked", rail));
+      check_outstanding();
+
+      // no put reaches the rail once every window was fenced
+      received = scoreboard.puts_received[rail];
+      traffic_on = 1;
+      fork
+        traffic();
+      join_none
+      wait_ns(random.range(400, 600));
+      traffic_on = 0;
+      u_host.wait_idle();
+      for (int w = 0; w < NUM_WINDOWS; w++)
+        fence(w);
+      if (scoreboard.puts_received[rail] != received)
+        fail($sformatf("rail %0d received %0d puts after every window was fenced with it disabled", rail,
+                       scoreboard.puts_received[rail] - received));
+      check_outstanding();
+    end
+    check_status();
+    drain();
+  endtask
+
+  // The mask at 0 keeps the hashed rail of every line, also when it is written in mid-traffic.
+  task automatic test_rail_zero();
+    longint received[RAILS];
+    program_standard_windows();
+    traffic_windows = NUM_WINDOWS;
+    reg_write(REG_RAIL_ENABLE, 32'h8);
+    u_host.gap_percent = 10;
+    traffic_on = 1;
+    fork
+      traffic();
+    join_none
+    wait_ns(random.range(400, 600));
+    reg_write(REG_RAIL_ENABLE, 32'hFFFFFFF0);
+    reg_check(REG_RAIL_ENABLE);
+    for (int r = 0; r < RAILS; r++)
+      received[r] = scoreboard.puts_received[r];
+    wait_ns(random.range(400, 600));
+    traffic_on = 0;
+    u_host.wait_idle();
+
+    // random stores, evictions and fences
+    for (int round = 0; round < 8; round++) begin
+      u_host.gap_percent = random.range(0, 40);
+      repeat (random.range(100, 250))
+        random_store(random.range(0, 3));
+      if (random.chance(50))
+        u_host.fence(4'(random.range(0, NUM_WINDOWS - 1)));
+      u_host.wait_queue_below(20);
+    end
+    u_host.wait_idle();
+    for (int w = 0; w < NUM_WINDOWS; w++)
+      fence(w);
+    puts_on_every_rail(NUM_WINDOWS, 3);
+    for (int r = 0; r < RAILS; r++) begin
+      if (scoreboard.puts_received[r] == received[r])
+        fail($sformatf("rail %0d received no put with RAIL_ENABLE at 0", r));
+    end
+    $display("rail_zero: puts received %0d %0d %0d %0d, %0d lines opened while RAIL_ENABLE was written",
+             scoreboard.puts_received[0], scoreboard.puts_received[1], scoreboard.puts_received[2],
+             scoreboard.puts_received[3], scoreboard.lines_either_rail);
+    drain();
+  endtask
+
+  // A core reset and presetn alone in mid-traffic, each followed by an access in the first pclk cycle
+  // after it. The core reset returns RAIL_ENABLE to 0xF, presetn keeps it.
+  task automatic test_rail_resets();
+    bit [31:0] value;
+    bit [31:0] written;
+    bit [3:0] mask;
+    bit core;
+    bit first_write;
+    bit error;
+    bit dropped;
+    string kind;
+    program_standard_windows(2);
+    for (int i = 0; i < 4; i++) begin
+      core = i % 2 == 0;
+      first_write = i >= 2;
+      kind = core ? "core reset" : "APB reset";
+      mask = 4'hF & ~(4'b0001 << random.range(0, 3));
+      if (i == 1)
+        mask = 4'b0101;
+      reg_write(REG_RAIL_ENABLE, mask);
+      u_host.gap_percent = 10;
+      traffic_on = 1;
+      fork
+        traffic();
+      join_none
+      wait_ns(random.range(300, 600));
+
+      if (core) begin
+        for (int r = 0; r < RAILS; r++)
+          ack_hold[r] = 1;
+        wait_ns(random.range(50, 200));
+        wait_transfer(0, i, 0);
+        traffic_on = 0;
+        core_reset(CORE_RESET_NS);
+        for (int r = 0; r < RAILS; r++)
+          ack_hold[r] = 0;
+        mask = RAIL_ENABLE_RESET;
+      end else begin
+        fork
+          reg_read_any(REG_RAIL_ENABLE);
+        join_none
+        repeat (random.range(1, 3))
+          @(posedge pclk);
+        #(real'(random.range(0, 9000)) / 1000.0);
+        apb_reset(APB_RESET_NS);
+      end
+
+      // first access
+      written = (random.next() & 32'hFFFFFFF0) | 32'(random.range(1, 14));
+      apb_access(first_write, REG_RAIL_ENABLE, written, value, error, dropped);
+      if (dropped)
+        fail($sformatf("%s of RAIL_ENABLE in the first cycle after the %s got no response",
+                       first_write ? "write" : "read", kind));
+      else if (!first_write && !error && value != 32'(mask))
+        fail($sformatf("RAIL_ENABLE reads 0x%08h in the first cycle after the %s, expected 0x%08h", value, kind,
+                       32'(mask)));
+      else if (error)
+        $display("rail_resets: the access in the first cycle after the %s ended with apb_pslverr", kind);
+      reg_check(REG_RAIL_ENABLE);
+
+      if (!core) begin
+        wait_ns(random.range(200, 400));
+        traffic_on = 0;
+      end
+      u_host.wait_idle();
+      if (core)
+        program_standard_windows(2);
+
+      // rail choice of the mask that stands now
+      for (int w = 0; w < 2; w++)
+        fence(w);
+      puts_on_every_rail(2, 3);
+    end
+    check_status();
     drain();
   endtask
