// Combining directory, stages I2 to I4.
// Every store or fence-walk operation reads the four tag macros of its set in I2 and compares
// them in I3, where the tag writes of the two operations ahead are forwarded over the macro
// outputs. I3 also chooses the way (the hit, the lowest free way or the set's oldest line), keeps
// the valid bits and FIFO age ranks of the 256 lines in flops, and scales the line hash onto the
// window's nodes. I4 writes the tag entry of a new line and hands the decision to the line store.
module fmw_directory
  import fmw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // store from I1
  input  logic                      store_valid,
  input  logic [LINE_ADDR_BITS-1:0] store_line,
  input  logic [WINDOW_BITS-1:0]    store_window,
  input  logic [31:0]               store_seed,
  input  logic [NODE_BITS-1:0]      store_node_base,
  input  logic [NODE_BITS-1:0]      store_node_count,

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
  logic                      i2_walk;
  logic                      i2_last;
  logic [1:0]                i2_way;
  logic [LINE_ADDR_BITS-1:0] i2_line;
  logic [WINDOW_BITS-1:0]    i2_window;
  logic [31:0]               i2_seed;
  logic [NODE_BITS-1:0]      i2_node_base;
  logic [NODE_BITS-1:0]      i2_node_count;

  // I3
  logic                      i3_walk;
  logic                      i3_last;
  logic [1:0]                i3_way;
  logic [5:0]                i3_set;
  logic [TAG_BITS-1:0]       i3_tag;
  logic [WINDOW_BITS-1:0]    i3_window;
  logic [31:0]               i3_hash;
  logic [NODE_BITS-1:0]      i3_node_base;
  logic [NODE_BITS-1:0]      i3_node_count;
  logic                      i3_near;
  logic                      i3_far;

  // I4 and I5
  logic                      i4_hit;
  logic [ENTRY_BITS-1:0]     i4_entry;
  logic [1:0]                i5_way;
  logic [ENTRY_BITS-1:0]     i5_entry;

  // line state
  logic [SETS-1:0][WAYS-1:0]       line_valid;
  logic [SETS-1:0][WAYS-1:0][1:0]  line_age;

  // tag macros
  logic [WAYS-1:0][63:0]     tag_rdata;
  logic [WAYS-1:0]           tag_wen;
  logic [63:0]               tag_wdata;

  // I3 decision
  logic [WAYS-1:0][ENTRY_BITS-1:0] entry;
  logic [WAYS-1:0]           set_valid;
  logic [WAYS-1:0][1:0]      set_age;
  logic [WAYS-1:0]           tag_hit;
  logic [WAYS-1:0]           free;
  logic [WAYS-1:0]           first_free;
  logic [WAYS-1:0]           oldest;
  logic [WAYS-1:0]           walk_onehot;
  logic [WAYS-1:0]           window_hit;
  logic [WAYS-1:0]           chosen;
  logic [1:0]                chosen_way;
  logic [1:0]                chosen_age;
  logic                      hit;
  logic                      walk_evict;
  logic                      new_line;
  logic                      evict;
  logic                      merge;
  logic [WAYS-1:0]           next_valid;
  logic [WAYS-1:0][1:0]      next_age;
  logic [ENTRY_BITS-1:0]     victim;
  // Bits below 30 of the product only feed its carries.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]               product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0]     new_entry;

  // I2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
      i2_walk <= 1'b0;
      i2_last <= 1'b0;
    end else begin
      i2_valid <= store_valid || walk_valid;
      i2_walk <= walk_valid;
      i2_last <= walk_valid && walk_last;
    end
  end

  always_ff @(posedge clk) begin
    i2_way <= walk_way;
    i2_line[LINE_ADDR_BITS-1:6] <= store_line[LINE_ADDR_BITS-1:6];
    i2_line[5:0] <= walk_valid ? walk_set : store_line[5:0];
    i2_window <= walk_valid ? walk_window : store_window;
    i2_seed <= store_seed;
    i2_node_base <= store_node_base;
    i2_node_count <= store_node_count;
  end

  // I3 registers, with the set matches for forwarding found one stage early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_valid <= 1'b0;
      i3_walk <= 1'b0;
      i3_last <= 1'b0;
      i3_near <= 1'b0;
      i3_far <= 1'b0;
    end else begin
      i3_valid <= i2_valid;
      i3_walk <= i2_walk;
      i3_last <= i2_last;
      i3_near <= i3_valid && !i3_walk && i3_set == i2_line[5:0];
      i3_far <= i4_new_line && i4_set == i2_line[5:0];
    end
  end

  always_ff @(posedge clk) begin
    i3_way <= i2_way;
    i3_set <= i2_line[5:0];
    i3_tag <= i2_line[LINE_ADDR_BITS-1:6];
    i3_window <= i2_window;
    i3_hash <= line_hash(i2_line, i2_seed);
    i3_node_base <= i2_node_base;
    i3_node_count <= i2_node_count;
  end

  // tag entries, newest update first
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      if (i3_near && i4_new_line && i4_way == 2'(w))
        entry[w] = i4_entry;
      else if (i3_far && i5_way == 2'(w))
        entry[w] = i5_entry;
      else
        entry[w] = tag_rdata[w][ENTRY_BITS-1:0];
    end

  assign set_valid = line_valid[i3_set];
  assign set_age = line_age[i3_set];

  // way choice
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      tag_hit[w] = set_valid[w] && entry[w][TAGE_TAG_LSB +: TAG_BITS] == i3_tag;
      window_hit[w] = set_valid[w] && entry[w][TAGE_WINDOW_LSB +: WINDOW_BITS] == i3_window;
      oldest[w] = set_valid[w] && set_age[w] == 2'd3;
    end

  assign free = ~set_valid;
  assign first_free = free & ~(free - 1'b1);
  assign walk_onehot = WAYS'(1) << i3_way;
  assign hit = tag_hit != '0;
  assign walk_evict = (walk_onehot & window_hit) != '0;

  always_comb begin
    if (i3_walk)
      chosen = walk_onehot;
    else if (hit)
      chosen = tag_hit;
    else if (free != '0)
      chosen = first_free;
    else
      chosen = oldest;
  end

  always_comb begin
    chosen_way = '0;
    chosen_age = '0;
    victim = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_way |= chosen[w] ? 2'(w) : '0;
      chosen_age |= chosen[w] ? set_age[w] : '0;
      victim |= chosen[w] ? entry[w] : '0;
    end
  end

  assign new_line = i3_valid && !i3_walk && !hit;
  assign evict = i3_valid && (i3_walk ? walk_evict : !hit && free == '0);

  // A store hit in I4 to the line that this operation evicts.
  assign merge = evict && i3_near && i4_hit && i4_way == chosen_way;

  // Age ranks run 0 (newest) to k-1 over the k valid ways of a set. A new line takes rank 0
  // and pushes the others back; a line taken out by the walk closes its gap.
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      if (i3_walk) begin
        next_valid[w] = set_valid[w] && !chosen[w];
        if (chosen[w])
          next_age[w] = '0;
        else if (set_valid[w] && set_age[w] > chosen_age)
          next_age[w] = set_age[w] - 1'b1;
        else
          next_age[w] = set_age[w];
      end else begin
        next_valid[w] = set_valid[w] || chosen[w];
        if (chosen[w] || !set_valid[w])
          next_age[w] = '0;
        else
          next_age[w] = set_age[w] + 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_age <= '0;
    end else if (new_line || (i3_walk && evict)) begin
      line_valid[i3_set] <= next_valid;
      line_age[i3_set] <= next_age;
    end
  end

  // destination of a new line by multiply-high; the node base rides in the product's top half
  assign product = i3_hash * i3_node_count + {i3_node_base, 32'd0};

  always_comb begin
    new_entry = '0;
    new_entry[TAGE_TAG_LSB +: TAG_BITS] = i3_tag;
    new_entry[TAGE_WINDOW_LSB +: WINDOW_BITS] = i3_window;
    new_entry[TAGE_NODE_LSB +: NODE_BITS] = product[47:32];
    new_entry[TAGE_RAIL_LSB +: 2] = product[31:30];
  end

  // I4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i4_valid <= 1'b0;
      i4_store <= 1'b0;
      i4_hit <= 1'b0;
      i4_new_line <= 1'b0;
      i4_evict <= 1'b0;
      i4_merge <= 1'b0;
      i4_last <= 1'b0;
    end else begin
      i4_valid <= i3_valid;
      i4_store <= i3_valid && !i3_walk;
      i4_hit <= i3_valid && !i3_walk && hit;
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
  always_ff @(posedge clk) begin
    i5_way <= i4_way;
    i5_entry <= i4_entry;
  end

  // tag write in I4
  always_comb
    for (int w = 0; w < WAYS; w++)
      tag_wen[w] = i4_new_line && i4_way == 2'(w);

  assign tag_wdata = 64'(i4_entry);

  fmw_sram_64x64 u_tag0 (
    .clk   (clk),
    .ren   (i2_valid),
    .raddr (i2_line[5:0]),
    .rdata (tag_rdata[0]),
    .wen   (tag_wen[0]),
    .waddr (i4_set),
    .wdata (tag_wdata),
    .wmask ('1)
  );

  fmw_sram_64x64 u_tag1 (
    .clk   (clk),
    .ren   (i2_valid),
    .raddr (i2_line[5:0]),
    .rdata (tag_rdata[1]),
    .wen   (tag_wen[1]),
    .waddr (i4_set),
    .wdata (tag_wdata),
    .wmask ('1)
  );

  fmw_sram_64x64 u_tag2 (
    .clk   (clk),
    .ren   (i2_valid),
    .raddr (i2_line[5:0]),
    .rdata (tag_rdata[2]),
    .wen   (tag_wen[2]),
    .waddr (i4_set),
    .wdata (tag_wdata),
    .wmask ('1)
  );

  fmw_sram_64x64 u_tag3 (
    .clk   (clk),
    .ren   (i2_valid),
    .raddr (i2_line[5:0]),
    .rdata (tag_rdata[3]),
    .wen   (tag_wen[3]),
    .waddr (i4_set),
    .wdata (tag_wdata),
    .wmask ('1)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    i3_valid && !i3_walk |-> (tag_hit & (tag_hit - 1'b1)) == '0);

  // A new line is never evicted by the store right behind it, because it is the newest line of its set.
  assert property (@(posedge clk) disable iff (!rst_n)
    evict && i3_near && i4_new_line |-> i4_way != chosen_way);

endmodule
