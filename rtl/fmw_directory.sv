// Combining directory, stages I2 to I4.
// Every store or fence-walk operation reads the four tag macros and the valid bits and FIFO age
// ranks of its set in I2, and compares the tags in I3, where the updates of the operations ahead
// are forwarded. A store hits a line only when both its tag and its window match, so a store
// that meets a line opened under another window opens the line again under its own window. I3
// also chooses the way (the hit, the lowest free way or the set's oldest line),
// scales the line hash onto the window's nodes and spreads new lines evenly over the enabled
// rails. I4 writes the tag entry of a new line and hands the decision to the line store.
module fmw_directory
  import fmw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // store from I1
  input  logic                      store_valid,
  input  logic [LINE_ADDR_BITS-1:0] store_line,
  input  logic [WINDOW_BITS-1:0]    store_window,
  input  logic [31:0]               store_seed_mix,
  input  logic [NODE_BITS-1:0]      store_node_base,
  input  logic [NODE_BITS-1:0]      store_node_count,
  input  logic [RAILS-1:0]          rail_enable,

  // fence walk operation into I2
  input  logic                      walk_valid,
  input  logic [5:0]                walk_set,
  input  logic [1:0]                walk_way,
  input  logic [WINDOW_BITS-1:0]    walk_window,
  input  logic                      walk_last,

  // occupancy
  output logic                      i2_valid,
  output logic                      i3_valid,

  // decision in I4
  output logic                      i4_valid,
  output logic                      i4_store,
  output logic                      i4_new_line,
  output logic                      i4_evict,
  output logic                      i4_merge,
  output logic                      i4_last,
  output logic [1:0]                i4_way,
  output logic [5:0]                i4_set,
  output logic [TAGE_RAIL_LSB+1:0]  i4_victim
);

  localparam int ENTRY_BITS = TAGE_RAIL_LSB + 2;

  // I2
  logic [5:0]                set_in;
  logic                      i2_walk;
  logic                      i2_last;
  logic                      i2_far;
  logic [1:0]                i2_way;
  logic [LINE_ADDR_BITS-1:0] i2_line;
  logic [WINDOW_BITS-1:0]    i2_window;
  logic [31:0]               i2_line_mix;
  logic [31:0]               i2_seed_mix;
  logic [NODE_BITS-1:0]      i2_node_base;
  logic [NODE_BITS-1:0]      i2_node_count;

  // I3
  logic                      i3_walk;
  logic                      i3_last;
  logic [1:0]                i3_way;
  logic [5:0]                i3_set;
  logic [TAG_BITS-1:0]       i3_tag;
  logic [WINDOW_BITS-1:0]    i3_window;
  logic [39:0]               i3_product_low;
  logic [39:0]               i3_product_high;
  logic [NODE_BITS-1:0]      i3_node_base;
  logic                      i3_near;
  logic                      i3_same_set;
  logic [WAYS-1:0]           i3_read_valid;
  logic [WAYS-1:0][1:0]      i3_read_age;
  logic [WAYS-1:0]           i3_far_way;
  logic                      i3_near_tag;
  logic                      i3_near_window;
  logic                      i3_far_tag;
  logic                      i3_far_window;

  // I4 and I5
  logic                      i4_line_update;
  logic [SETS-1:0]           i4_set_select;
  logic [WAYS-1:0]           i4_line_valid;
  logic [WAYS-1:0][1:0]      i4_line_age;
  logic [WAYS-1:0]           i4_hit_way;
  logic [WAYS-1:0]           i4_new_way;
  logic [ENTRY_BITS-1:0]     i4_entry;
  logic [ENTRY_BITS-1:0]     i5_entry;

  // line state
  logic [SETS-1:0][WAYS-1:0]       line_valid;
  logic [SETS-1:0][WAYS-1:0][1:0]  line_age;
  logic                            same_set;
  logic                            line_update;

  // tag macros
  logic [WAYS-1:0][63:0]     tag_rdata;
  logic [WAYS-1:0]           tag_wen;
  logic [63:0]               tag_wdata;

  // I3 decision
  logic [WAYS-1:0][ENTRY_BITS-1:0] entry;
  logic [WAYS-1:0]           set_valid;
  logic [WAYS-1:0][1:0]      set_age;
  logic [WAYS-1:0]           tag_equal;
  logic [WAYS-1:0]           window_equal;
  logic [WAYS-1:0]           tag_hit;
  logic [WAYS-1:0]           free;
  logic [WAYS-1:0]           first_free;
  logic [WAYS-1:0]           oldest;
  logic [WAYS-1:0]           walk_onehot;
  logic [WAYS-1:0]           window_hit;
  logic [WAYS-1:0]           miss_choice;
  logic [WAYS-1:0]           update_choice;
  logic [WAYS-1:0]           chosen;
  logic [1:0]                chosen_way;
  logic [1:0]                update_age;
  logic                      hit;
  logic                      walk_evict;
  logic                      new_line;
  logic                      evict;
  logic                      merge;
  logic [WAYS-1:0]           next_valid;
  logic [WAYS-1:0][1:0]      next_age;
  logic [ENTRY_BITS-1:0]     victim;
  // Bits below 24 of the product only feed its carries.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]               product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0]     new_entry;
  logic [RAILS-1:0][1:0]     rail_choice;
  logic [2:0]                rail_count;
  logic                      spread_three;
  logic                      spread_two;
  logic                      spread_hashed;
  logic [1:0]                rail_first;
  logic [1:0]                rail_second;
  logic [1:0]                rail_third;
  logic                      order_three;
  logic                      order_hashed;
  logic                      above_low;
  logic                      above_high;
  logic [1:0]                rail_low;
  logic [1:0]                rail_high;
  logic [31:0]               hash;

  // I2 registers, with the set match against the operation two ahead
  assign set_in = walk_valid ? walk_set : store_line[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
      i2_walk <= 1'b0;
      i2_last <= 1'b0;
      i2_far <= 1'b0;
    end else begin
      i2_valid <= store_valid || walk_valid;
      i2_walk <= walk_valid;
      i2_last <= walk_valid && walk_last;
      i2_far <= walk_valid ? i3_set == walk_set : i3_set == store_line[5:0];
    end
  end

  // The hash is linear over XOR, so the line's part is mixed here and the seed's part in the
  // window match, and they are only combined in I2.
  always_ff @(posedge clk) begin
    i2_way <= walk_way;
    i2_line[LINE_ADDR_BITS-1:6] <= store_line[LINE_ADDR_BITS-1:6];
    i2_line[5:0] <= set_in;
    i2_window <= walk_valid ? walk_window : store_window;
    i2_line_mix <= line_hash(store_line, '0);
    i2_seed_mix <= store_seed_mix;
    i2_node_base <= store_node_base;
    i2_node_count <= store_node_count;
  end

  // I3 registers, with the set matches for forwarding found one stage early
  // The multiply-high starts here as two partial products, which I3 adds.
  assign hash = i2_line_mix ^ i2_seed_mix;

  assign same_set = i3_set == i2_line[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_valid <= 1'b0;
      i3_walk <= 1'b0;
      i3_last <= 1'b0;
      i3_near <= 1'b0;
      i3_far_way <= '0;
    end else begin
      i3_valid <= i2_valid;
      i3_walk <= i2_walk;
      i3_last <= i2_last;
      i3_near <= i3_valid && !i3_walk && same_set;
      i3_far_way <= i4_new_way & {WAYS{i2_far}};
    end
  end

  // The set's line state is read here. The update of the operation in I4 is written at this
  // same edge, so for the same set we take it instead.
  always_ff @(posedge clk) begin
    if (i4_line_update && i2_far) begin
      i3_read_valid <= i4_line_valid;
      i3_read_age <= i4_line_age;
    end else begin
      i3_read_valid <= line_valid[i2_line[5:0]];
      i3_read_age <= line_age[i2_line[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    i3_way <= i2_way;
    i3_set <= i2_line[5:0];
    i3_same_set <= same_set;
    i3_near_tag <= i3_tag == i2_line[LINE_ADDR_BITS-1:6];
    i3_near_window <= i3_window == i2_window;
    i3_far_tag <= i4_entry[TAGE_TAG_LSB +: TAG_BITS] == i2_line[LINE_ADDR_BITS-1:6];
    i3_far_window <= i4_entry[TAGE_WINDOW_LSB +: WINDOW_BITS] == i2_window;
    i3_tag <= i2_line[LINE_ADDR_BITS-1:6];
    i3_window <= i2_window;
    i3_product_low <= hash * i2_node_count[7:0];
    i3_product_high <= hash * i2_node_count[15:8];
    i3_node_base <= i2_node_base;
  end

  // tag entries, newest update first
  // The forwarded tags and windows were compared in I2, so only the macro outputs are compared here.
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      if (i3_near && i4_new_way[w]) begin
        entry[w] = i4_entry;
        tag_equal[w] = i3_near_tag;
        window_equal[w] = i3_near_window;
      end else if (i3_far_way[w]) begin
        entry[w] = i5_entry;
        tag_equal[w] = i3_far_tag;
        window_equal[w] = i3_far_window;
      end else begin
        entry[w] = tag_rdata[w][ENTRY_BITS-1:0];
        tag_equal[w] = tag_rdata[w][TAGE_TAG_LSB +: TAG_BITS] == i3_tag;
        window_equal[w] = tag_rdata[w][TAGE_WINDOW_LSB +: WINDOW_BITS] == i3_window;
      end
    end

  // line state, with the update of the operation one ahead
  assign set_valid = i4_line_update && i3_same_set ? i4_line_valid : i3_read_valid;
  assign set_age = i4_line_update && i3_same_set ? i4_line_age : i3_read_age;

  // way choice
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      tag_hit[w] = set_valid[w] && tag_equal[w] && window_equal[w];
      window_hit[w] = set_valid[w] && window_equal[w];
      oldest[w] = set_valid[w] && set_age[w] == 2'd3;
    end

  assign free = ~set_valid;
  assign first_free = free & ~(free - 1'b1);
  assign walk_onehot = WAYS'(1) << i3_way;
  assign hit = tag_hit != '0;
  assign walk_evict = (walk_onehot & window_hit) != '0;

  // Only a store that misses or a walk changes the line state or evicts, so the update, the
  // victim and the merge take a choice that is ready before the tags are compared. The tag
  // compare only decides the way of a hit.
  assign miss_choice = free != '0 ? first_free : oldest;
  assign update_choice = i3_walk ? walk_onehot : miss_choice;
  assign chosen = !i3_walk && hit ? tag_hit : update_choice;

  always_comb begin
    chosen_way = '0;
    update_age = '0;
    victim = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_way |= chosen[w] ? 2'(w) : '0;
      update_age |= update_choice[w] ? set_age[w] : '0;
      victim |= update_choice[w] ? entry[w] : '0;
    end
  end

  assign new_line = i3_valid && !i3_walk && !hit;
  assign evict = i3_valid && (i3_walk ? walk_evict : !hit && free == '0);

  // A store hit in I4 to the line that this operation evicts.
  assign merge = evict && i3_near && (i4_hit_way & update_choice) != '0;

  // Age ranks run 0 (newest) to k-1 over the k valid ways of a set. A new line takes rank 0
  // and pushes the others back; a line taken out by the walk closes its gap.
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      if (i3_walk) begin
        next_valid[w] = set_valid[w] && !update_choice[w];
        if (update_choice[w])
          next_age[w] = '0;
        else if (set_valid[w] && set_age[w] > update_age)
          next_age[w] = set_age[w] - 1'b1;
        else
          next_age[w] = set_age[w];
      end else begin
        next_valid[w] = set_valid[w] || update_choice[w];
        if (update_choice[w] || !set_valid[w])
          next_age[w] = '0;
        else
          next_age[w] = set_age[w] + 1'b1;
      end
    end

  assign line_update = new_line || (i3_walk && evict);

  // write-back in I4
  // The update is written one cycle after it is decided, so the decision only reaches the
  // registers beside it and the 256 lines get a whole cycle. The two operations behind read it
  // from those registers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      i4_line_update <= 1'b0;
    else
      i4_line_update <= line_update;
  end

  always_ff @(posedge clk) begin
    i4_set_select <= SETS'(1) << i3_set;
    i4_line_valid <= next_valid;
    i4_line_age <= next_age;
  end

  for (genvar set = 0; set < SETS; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid[set] <= '0;
        line_age[set] <= '0;
      end else if (i4_line_update && i4_set_select[set]) begin
        line_valid[set] <= i4_line_valid;
        line_age[set] <= i4_line_age;
      end
    end
  end

  // destination of a new line by multiply-high; the node base rides in the product's top half
  assign product = 48'(i3_product_low) + {i3_product_high, 8'd0} + {i3_node_base, 32'd0};

  // The enabled rails in ascending order and their count come straight from the enable register,
  // so only the compares on the product's top byte and the selects by rank follow the late bits.
  // With every rail or none enabled, the table stays in rail order and the rank is the hashed rail.
  always_comb begin
    rail_choice = {2'd3, 2'd2, 2'd1, 2'd0};
    rail_count = '0;
    for (int rail = 0; rail < RAILS; rail++)
      if (rail_enable[rail]) begin
        rail_choice[rail_count[1:0]] = 2'(rail);
        rail_count = rail_count + 1'b1;
      end
  end

  assign spread_three = rail_count == 3'd3;
  assign spread_two = rail_count == 3'd2;
  assign spread_hashed = rail_count == 3'd0 || rail_count == 3'd4;

  // The decoded enables are registered, so that a line's rail follows the product bits through
  // a compare and two selects only. A write to RAIL_ENABLE at edge E reaches new lines from E+1.
  // With one rail enabled, the second rail is the first.
  always_ff @(posedge clk) begin
    rail_first <= rail_choice[0];
    rail_second <= spread_two || spread_three ? rail_choice[1] : rail_choice[0];
    rail_third <= rail_choice[2];
    order_three <= spread_three;
    order_hashed <= spread_hashed;
  end

  // rank floor(n * x / 256) of x = product[31:24] among n enabled rails, taken apart on
  // product[31], so that the latest product bit only picks one of two rails at the end
  assign above_low = order_three && product[30:24] > 7'd85;
  assign above_high = order_three && product[30:24] > 7'd42;

  always_comb begin
    rail_low = order_hashed ? {1'b0, product[30]} : above_low ? rail_second : rail_first;
    rail_high = order_hashed ? {1'b1, product[30]} : above_high ? rail_third : rail_second;
  end

  always_comb begin
    new_entry = '0;
    new_entry[TAGE_TAG_LSB +: TAG_BITS] = i3_tag;
    new_entry[TAGE_WINDOW_LSB +: WINDOW_BITS] = i3_window;
    new_entry[TAGE_NODE_LSB +: NODE_BITS] = product[47:32];
    new_entry[TAGE_RAIL_LSB +: 2] = product[31] ? rail_high : rail_low;
  end

  // I4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i4_valid <= 1'b0;
      i4_store <= 1'b0;
      i4_hit_way <= '0;
      i4_new_way <= '0;
      i4_new_line <= 1'b0;
      i4_evict <= 1'b0;
      i4_merge <= 1'b0;
      i4_last <= 1'b0;
    end else begin
      i4_valid <= i3_valid;
      i4_store <= i3_valid && !i3_walk;
      i4_hit_way <= tag_hit & {WAYS{i3_valid && !i3_walk}};
      i4_new_way <= update_choice & {WAYS{new_line}};
      i4_new_line <= new_line;
      i4_evict <= evict;
      i4_merge <= merge;
      i4_last <= i3_last;
    end
  end

  always_ff @(posedge clk) begin
    i4_way <= chosen_way;
    i4_set <= i3_set;
    i4_entry <= new_entry;
    i4_victim <= victim;
  end

  // I5 copy for forwarding
  always_ff @(posedge clk)
    i5_entry <= i4_entry;

  // tag write in I4
  assign tag_wen = i4_new_way;

  assign tag_wdata = 64'(i4_entry);

  fmw_sram_64x64 u_tag0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (i2_valid),
    .raddr   (i2_line[5:0]),
    .rdata   (tag_rdata[0]),
    .wen     (tag_wen[0]),
    .waddr   (i4_set),
    .wdata   (tag_wdata),
    .wmask   ('1)
  );

  fmw_sram_64x64 u_tag1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (i2_valid),
    .raddr   (i2_line[5:0]),
    .rdata   (tag_rdata[1]),
    .wen     (tag_wen[1]),
    .waddr   (i4_set),
    .wdata   (tag_wdata),
    .wmask   ('1)
  );

  fmw_sram_64x64 u_tag2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (i2_valid),
    .raddr   (i2_line[5:0]),
    .rdata   (tag_rdata[2]),
    .wen     (tag_wen[2]),
    .waddr   (i4_set),
    .wdata   (tag_wdata),
    .wmask   ('1)
  );

  fmw_sram_64x64 u_tag3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (i2_valid),
    .raddr   (i2_line[5:0]),
    .rdata   (tag_rdata[3]),
    .wen     (tag_wen[3]),
    .waddr   (i4_set),
    .wdata   (tag_wdata),
    .wmask   ('1)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    i3_valid && !i3_walk |-> (tag_hit & (tag_hit - 1'b1)) == '0);

  // A new line is never evicted by the store right behind it, because it is the newest line of its set.
  assert property (@(posedge clk) disable iff (!rst_n)
    evict && i3_near && i4_new_line |-> i4_way != chosen_way);

endmodule
