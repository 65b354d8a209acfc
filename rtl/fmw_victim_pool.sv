// Shared victim pool. A victim from I6 is written into the lowest free entry, whose index joins the
// queue of the victim's rail, and the entry is freed when the last beat of its put leaves. Each rail
// reads the current beat of its head entry every cycle through a one-hot AND-OR select. Entry storage
// is written only at allocation, so each entry has its own clock gate instead of enable multiplexers.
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
    index_t                   read_next;
    logic [POOL_INDEX_BITS:0] count;
    logic [POOL_INDEX_BITS:0] count_next;
    logic                     push;
    index_t                   head_next;

    assign push = vic_valid && vic_rail == 2'(r);
    assign read_next = put_done[r] ? next_slot(read_slot) : read_slot;
    assign count_next = count + (POOL_INDEX_BITS + 1)'(push) - (POOL_INDEX_BITS + 1)'(put_done[r]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_slot <= '0;
        write_slot <= '0;
        count <= '0;
      end else begin
        if (push)
          write_slot <= next_slot(write_slot);
        read_slot <= read_next;
        count <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        slot[write_slot] <= allocate_index;
    end

    // The head's one-hot select is registered because it fans out to every bit of the beat. A victim
    // pushed into a queue that is empty after this cycle's pop becomes the head directly.
    always_comb begin
      head_next = allocate_index;
      if (count != (POOL_INDEX_BITS + 1)'(put_done[r])) begin
        for (int s = 0; s < POOL_ENTRIES; s++) begin
          if (read_next == index_t'(s))
            head_next = slot[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        head_select[r] <= '0;
      else
        for (int e = 0; e < POOL_ENTRIES; e++)
          head_select[r][e] <= count_next != '0 && head_next == index_t'(e);
    end

    assign head_valid[r] = count != '0;
  end

  // beat and window of each head
  always_comb begin
    for (int r = 0; r < RAILS; r++) begin
      beat_data[r] = '0;
      head_window[r] = '0;
      for (int e = 0; e < POOL_ENTRIES; e++) begin
        beat_data[r] = beat_data[r]
                     | ({256{head_select[r][e] && head_beat[r] == 2'd0}} & entry_line[e][255:0])
                     | ({256{head_select[r][e] && head_beat[r] == 2'd1}} & entry_line[e][511:256])
                     | ({256{head_select[r][e] && head_beat[r] == 2'd2}} & 256'(entry_header[e]));
        head_window[r] = head_window[r]
                       | ({WINDOW_BITS{head_select[r][e]}} & entry_header[e][HDR_WINDOW_LSB +: WINDOW_BITS]);
      end
    end
  end

endmodule
