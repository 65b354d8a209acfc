// Store pipeline from the host port to the victim pool, stages I0 to I6.
// A store taken at the host port finds its window in I1, its directory way in I2 and I3, and is
// merged into the line store at the end of I5, six cycles after it was taken. Ready is registered,
// so it reserves a pool entry for every operation that may still bring a victim, and nothing
// stalls after I0. A fence closes the intake, waits for the stores ahead of it and walks the directory.
module fmw_pipe
  import fmw_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // host store port
  input  logic                                  host_valid,
  output logic                                  host_ready,
  input  logic [47:0]                           host_addr,
  input  logic [127:0]                          host_data,
  input  logic [15:0]                           host_be,
  input  logic                                  host_fence,

  // window table
  input  logic [NUM_WINDOWS-1:0]                win_enable,
  input  logic [NUM_WINDOWS-1:0][41:0]          win_base,
  input  logic [NUM_WINDOWS-1:0][41:0]          win_limit,
  input  logic [NUM_WINDOWS-1:0][31:0]          win_seed,
  input  logic [NUM_WINDOWS-1:0][15:0]          win_node_base,
  input  logic [NUM_WINDOWS-1:0][15:0]          win_node_count,
  input  logic [RAILS-1:0]                      rail_enable,

  // victim pool
  input  logic [POOL_INDEX_BITS:0]              pool_free,
  output logic                                  vic_valid,
  output logic [511:0]                          vic_data,
  output logic [63:0]                           vic_mask,
  output logic [41:0]                           vic_line_addr,
  output logic [15:0]                           vic_node,
  output logic [3:0]                            vic_window,
  output logic [1:0]                            vic_rail,

  // fences
  output logic                                  fence_walk_done,
  output logic [3:0]                            fence_walk_window,
  input  logic                                  fence_complete,

  output logic                                  no_window
);

  // I0
  logic                      pool_room;
  logic                      i0_valid;
  logic                      i0_fence;
  logic [47:0]               i0_addr;
  logic [127:0]              i0_data;
  logic [15:0]               i0_be;

  // I1
  logic                      i1_valid;
  logic                      i1_match;
  logic [LINE_ADDR_BITS-1:0] i1_line;
  logic [WINDOW_BITS-1:0]    i1_window;
  logic [31:0]               i1_seed_mix;
  logic [NODE_BITS-1:0]      i1_node_base;
  logic [NODE_BITS-1:0]      i1_node_count;

  // fence walk
  logic                      walk_valid;
  logic [5:0]                walk_set;
  logic [1:0]                walk_way;
  logic [WINDOW_BITS-1:0]    walk_window;
  logic                      walk_last;

  // I2 to I6
  logic                      i2_valid;
  logic                      i3_valid;
  logic                      i4_valid;
  logic                      i4_store;
  logic                      i4_new_line;
  logic                      i4_evict;
  logic                      i4_merge;
  logic                      i4_last;
  logic [1:0]                i4_way;
  logic [5:0]                i4_set;
  logic [TAGE_RAIL_LSB+1:0]  i4_victim;
  logic                      i5_valid;
  logic                      i5_store;
  logic                      i5_evict;
  logic                      i5_last;
  logic                      i6_valid;

  logic [2:0]                reserved;
  logic                      pipe_busy;
  logic                      store_taken;
  logic [6:1]                store_age;

  // Up to I3 every operation may still bring a victim; from I4 on only those that evict.
  assign reserved = 3'(i0_valid) + 3'(i1_valid) + 3'(i2_valid) + 3'(i3_valid)
                  + 3'(i4_evict) + 3'(i5_evict) + 3'(vic_valid);
  assign pipe_busy = i0_valid || i1_valid || i2_valid || i3_valid || i4_valid || i5_valid || i6_valid;

  fmw_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_addr      (host_addr),
    .host_data      (host_data),
    .host_be        (host_be),
    .host_fence     (host_fence),
    .pool_free      (pool_free),
    .reserved       (reserved),
    .fence_complete (fence_complete),
    .pool_room      (pool_room),
    .i0_valid       (i0_valid),
    .i0_fence       (i0_fence),
    .i0_addr        (i0_addr),
    .i0_data        (i0_data),
    .i0_be          (i0_be)
  );

  fmw_window_match u_window_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .i0_valid       (i0_valid),
    .i0_line        (i0_addr[47:6]),
    .win_enable     (win_enable),
    .win_base       (win_base),
    .win_limit      (win_limit),
    .win_seed       (win_seed),
    .win_node_base  (win_node_base),
    .win_node_count (win_node_count),
    .i1_valid       (i1_valid),
    .i1_match       (i1_match),
    .i1_line        (i1_line),
    .i1_window      (i1_window),
    .i1_seed_mix    (i1_seed_mix),
    .i1_node_base   (i1_node_base),
    .i1_node_count  (i1_node_count),
    .no_window      (no_window)
  );

  fmw_fence_walk u_fence_walk (
    .clk               (clk),
    .rst_n             (rst_n),
    .fence_taken       (i0_fence),
    .fence_id          (i0_addr[3:0]),
    .pipe_busy         (pipe_busy),
    .pool_room         (pool_room),
    .i5_last           (i5_last),
    .walk_valid        (walk_valid),
    .walk_set          (walk_set),
    .walk_way          (walk_way),
    .walk_window       (walk_window),
    .walk_last         (walk_last),
    .fence_walk_done   (fence_walk_done),
    .fence_walk_window (fence_walk_window)
  );

  fmw_directory u_directory (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .store_valid      (i1_match),
    .store_line       (i1_line),
    .store_window     (i1_window),
    .store_seed_mix   (i1_seed_mix),
    .store_node_base  (i1_node_base),
    .store_node_count (i1_node_count),
    .rail_enable      (rail_enable),
    .walk_valid       (walk_valid),
    .walk_set         (walk_set),
    .walk_way         (walk_way),
    .walk_window      (walk_window),
    .walk_last        (walk_last),
    .i2_valid         (i2_valid),
    .i3_valid         (i3_valid),
    .i4_valid         (i4_valid),
    .i4_store         (i4_store),
    .i4_new_line      (i4_new_line),
    .i4_evict         (i4_evict),
    .i4_merge         (i4_merge),
    .i4_last          (i4_last),
    .i4_way           (i4_way),
    .i4_set           (i4_set),
    .i4_victim        (i4_victim)
  );

  fmw_line_store u_line_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .i0_quarter    (i0_addr[5:4]),
    .i0_data       (i0_data),
    .i0_be         (i0_be),
    .i4_valid      (i4_valid),
    .i4_store      (i4_store),
    .i4_new_line   (i4_new_line),
    .i4_evict      (i4_evict),
    .i4_merge      (i4_merge),
    .i4_last       (i4_last),
    .i4_way        (i4_way),
    .i4_set        (i4_set),
    .i4_victim     (i4_victim),
    .i5_valid      (i5_valid),
    .i5_store      (i5_store),
    .i5_evict      (i5_evict),
    .i5_last       (i5_last),
    .i6_valid      (i6_valid),
    .vic_valid     (vic_valid),
    .vic_data      (vic_data),
    .vic_mask      (vic_mask),
    .vic_line_addr (vic_line_addr),
    .vic_node      (vic_node),
    .vic_window    (vic_window),
    .vic_rail      (vic_rail)
  );

  // checks
  assign store_taken = host_valid && host_ready && !host_fence;

  // Bit k of store_age marks a store taken k edges ago and not dropped in I1 (no_window in
  // cycle 3). It must be in I5 in cycle 6 and written at the edge that ends it, within 8 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n)
      store_age <= '0;
    else
      store_age <= {store_age[5:4], store_age[3] && !no_window, store_age[2:1], store_taken};
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    store_age[6] == i5_store);

  assert property (@(posedge clk) disable iff (!rst_n)
    vic_valid |-> pool_free != '0);

endmodule
