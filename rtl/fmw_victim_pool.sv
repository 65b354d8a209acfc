// Shared victim pool. A victim from I6 is written into the lowest free entry, whose index joins the
// queue of the victim's rail, and the entry is freed when the last beat of its put is selected.
// Each rail registers the current beat of its head entry every cycle through a one-hot AND-OR
// select. Entry storage is written only at allocation, so each entry has its own clock gate
// instead of enable multiplexers.
module fmw_victim_pool
  import fmw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // victim from I6
  input  logic                              vic_valid,
  input  logic [511:0]                      vic_data,
  input  logic [63:0]                       vic_mask,
  input  logic [LINE_ADDR_BITS-1:0]         vic_line_addr,
  input  logic [NODE_BITS-1:0]              vic_node,
  input  logic [WINDOW_BITS-1:0]            vic_window,
  input  logic [1:0]                        vic_rail,
  output logic [POOL_INDEX_BITS:0]          pool_free,

  // head of each rail's queue
  output logic [RAILS-1:0]                  head_valid,
  output logic [RAILS-1:0][WINDOW_BITS-1:0] head_window,
  input  logic [RAILS-1:0][1:0]             head_beat,
  output logic [RAILS-1:0][255:0]           beat_data,
  input  logic [RAILS-1:0]                  put_done
);

  localparam int HEADER_BITS = HDR_WINDOW_LSB + WINDOW_BITS;

  typedef logic [POOL_INDEX_BITS-1:0] index_t;

  function automatic index_t next_slot(input index_t slot);
    return (slot == index_t'(POOL_ENTRIES - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [POOL_ENTRIES-1:0]                  free;
  logic [POOL_ENTRIES-1:0]                  lowest_free;
  logic [POOL_ENTRIES-1:0]                  allocate;
  logic [POOL_ENTRIES-1:0]                  release_entry;
  index_t                                   allocate_index;
  logic [POOL_INDEX_BITS:0]                 released;
  logic [HEADER_BITS-1:0]                   header_in;
  logic [POOL_ENTRIES-1:0]                  entry_clk;
  logic [511:0]                             entry_line [POOL_ENTRIES];
  logic [HEADER_BITS-1:0]                   entry_header [POOL_ENTRIES];
  logic [RAILS-1:0][POOL_ENTRIES-1:0]       head_select;
  logic [RAILS-1:0][511:0]                  head_line;
  logic [RAILS-1:0][HEADER_BITS-1:0]        head_header;

  // free list
  assign lowest_free = free & ~(free - 1'b1);
  assign allocate = lowest_free & {POOL_ENTRIES{vic_valid}};

  always_comb begin
    allocate_index = '0;
    for (int e = 0; e < POOL_ENTRIES; e++) begin
      if (lowest_free[e])
        allocate_index = allocate_index | index_t'(e);
    end
  end

  always_comb begin
    release_entry = '0;
    for (int r = 0; r < RAILS; r++) begin
      if (put_done[r])
        release_entry = release_entry | head_select[r];
    end
  end

  always_comb begin
    released = '0;
    for (int r = 0; r < RAILS; r++)
      released = released + (POOL_INDEX_BITS + 1)'(put_done[r]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      pool_free <= (POOL_INDEX_BITS + 1)'(POOL_ENTRIES);
    end else begin
      free <= (free & ~allocate) | release_entry;
      pool_free <= pool_free - (POOL_INDEX_BITS + 1)'(vic_valid) + released;
    end
  end

  // The pipeline reserves an entry for every store it takes, so a victim always finds one.
  always_ff @(posedge clk) begin
    if (rst_n && vic_valid)
      assert (free != '0);
  end

  // header beat
  always_comb begin
    header_in = '0;
    header_in[HDR_MASK_LSB +: 64] = vic_mask;
    header_in[HDR_LINE_LSB +: LINE_ADDR_BITS] = vic_line_addr;
    header_in[HDR_NODE_LSB +: NODE_BITS] = vic_node;
    header_in[HDR_WINDOW_LSB +: WINDOW_BITS] = vic_window;
  end

  // entry storage
  for (genvar e = 0; e < POOL_ENTRIES; e++) begin : g_entry
    fmw_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [511:0]           line;
    logic [HEADER_BITS-1:0] header;

    always_ff @(posedge entry_clk[e]) begin
      line <= vic_data;
      header <= header_in;
    end

    assign entry_line[e] = line;
    assign entry_header[e] = header;
  end

  // queue of entry indices per rail
  for (genvar r = 0; r < RAILS; r++) begin : g_queue
    index_t                   slot [POOL_ENTRIES];
    index_t                   read_slot;
    index_t                   write_slot;
    logic [POOL_INDEX_BITS:0] count;
    logic [POOL_INDEX_BITS:0] count_kept;
    logic [POOL_INDEX_BITS:0] count_popped;
    logic                     push;
    index_t                   head_kept;
    index_t                   head_popped;
    logic [POOL_ENTRIES-1:0]  select_kept;
    logic [POOL_ENTRIES-1:0]  select_popped;

    assign push = vic_valid && vic_rail == 2'(r);
    assign count_kept = count + (POOL_INDEX_BITS + 1)'(push);
    assign count_popped = count_kept - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_slot <= '0;
        write_slot <= '0;
        count <= '0;
        head_valid[r] <= 1'b0;
      end else begin
        if (push)
          write_slot <= next_slot(write_slot);
        if (put_done[r]) begin
          read_slot <= next_slot(read_slot);
          count <= count_popped;
          head_valid[r] <= count_popped != '0;
        end else begin
          count <= count_kept;
          head_valid[r] <= count_kept != '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        slot[write_slot] <= allocate_index;
    end

    // The head's one-hot select is registered because it fans out to every bit of the beat. A victim
    // pushed into a queue that is empty after this cycle's pop becomes the head directly.
    // The next head is made ready both with and without a pop, because put_done comes late from
    // the link and only chooses between them.
    always_comb begin
      head_kept = count != '0 ? slot[read_slot] : allocate_index;
      head_popped = count != 1 ? slot[next_slot(read_slot)] : allocate_index;
      for (int e = 0; e < POOL_ENTRIES; e++) begin
        select_kept[e] = count_kept != '0 && head_kept == index_t'(e);
        select_popped[e] = count_popped != '0 && head_popped == index_t'(e);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        head_select[r] <= '0;
      else
        head_select[r] <= put_done[r] ? select_popped : select_kept;
    end
  end

  // beat and window of each head
  // The selected beat is registered here, beside the storage, and the link's own register takes it
  // by the partition a cycle later, so the long haul between the two carries no logic.
  always_comb begin
    for (int r = 0; r < RAILS; r++) begin
      head_line[r] = '0;
      head_header[r] = '0;
      for (int e = 0; e < POOL_ENTRIES; e++) begin
        head_line[r] = head_line[r] | ({512{head_select[r][e]}} & entry_line[e]);
        head_header[r] = head_header[r] | ({HEADER_BITS{head_select[r][e]}} & entry_header[e]);
      end

      head_window[r] = head_header[r][HDR_WINDOW_LSB +: WINDOW_BITS];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAILS; r++) begin
      case (head_beat[r])
        2'd0:    beat_data[r] <= head_line[r][255:0];
        2'd1:    beat_data[r] <= head_line[r][511:256];
        2'd2:    beat_data[r] <= 256'(head_header[r]);
        default: beat_data[r] <= '0;
      endcase
    end
  end

endmodule
