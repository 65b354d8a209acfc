// Asynchronous FIFO with Gray-coded pointers and clock-gated storage in the write domain
module fmw_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int POINTER_BITS = INDEX_BITS + 1
) (
  // write side
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    write_enable,
  input  logic [WIDTH-1:0]        write_data,
  output logic [POINTER_BITS-1:0] synced_read_pointer,

  // read side
  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    read_enable,
  output logic [WIDTH-1:0]        read_data,
  output logic [POINTER_BITS-1:0] read_level,

  input  logic                    scan_en
);

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    for (int i = 0; i < POINTER_BITS; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // write pointer
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;

  assign write_pointer_next = write_pointer + POINTER_BITS'(write_enable);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage, one clock gate per entry
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    fmw_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= write_data;

    assign storage[entry] = word;
  end

  // read pointer
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;

  assign read_pointer_next = read_pointer + POINTER_BITS'(read_enable);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // An entry is read only after its write pointer has passed the synchronizer, which
  // takes at least one read clock period longer than the write of the entry itself.
  assign read_data = storage[read_pointer[INDEX_BITS-1:0]];

  // pointer crossings
  logic [POINTER_BITS-1:0] synced_read_gray;
  logic [POINTER_BITS-1:0] synced_write_gray;

  fmw_sync2 #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (synced_read_gray)
  );

  fmw_sync2 #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (synced_write_gray)
  );

  assign synced_read_pointer = gray_to_binary(synced_read_gray);
  assign read_level = gray_to_binary(synced_write_gray) - read_pointer;

  // overflow and underflow
  always_ff @(posedge write_clk)
    if (write_rst_n && write_enable)
      assert (write_pointer - synced_read_pointer != POINTER_BITS'(DEPTH));

  always_ff @(posedge read_clk)
    if (read_rst_n && read_enable)
      assert (read_level != '0);

endmodule
