// Window match in I1: the lowest-numbered enabled window that holds the line wins
module fmw_window_match
  import fmw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // I0
  input  logic                                 i0_valid,
  input  logic [LINE_ADDR_BITS-1:0]            i0_line,

  // window table
  input  logic [NUM_WINDOWS-1:0]               win_enable,
  input  logic [NUM_WINDOWS-1:0][41:0]         win_base,
  input  logic [NUM_WINDOWS-1:0][41:0]         win_limit,
  input  logic [NUM_WINDOWS-1:0][31:0]         win_seed,
  input  logic [NUM_WINDOWS-1:0][NODE_BITS-1:0] win_node_base,
  input  logic [NUM_WINDOWS-1:0][NODE_BITS-1:0] win_node_count,

  // I1 result
  output logic                                 i1_valid,
  output logic                                 i1_match,
  output logic [LINE_ADDR_BITS-1:0]            i1_line,
  output logic [WINDOW_BITS-1:0]               i1_window,
  output logic [31:0]                          i1_seed_mix,
  output logic [NODE_BITS-1:0]                 i1_node_base,
  output logic [NODE_BITS-1:0]                 i1_node_count,
  output logic                                 no_window
);

  logic [NUM_WINDOWS-1:0] in_window;
  logic [NUM_WINDOWS-1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      i1_valid <= 1'b0;
    else
      i1_valid <= i0_valid;
  end

  always_ff @(posedge clk)
    i1_line <= i0_line;

  // bounds
  always_comb
    for (int w = 0; w < NUM_WINDOWS; w++)
      in_window[w] = win_enable[w] && i1_line >= win_base[w] && i1_line <= win_limit[w];

  assign first = in_window & ~(in_window - 1'b1);
  assign i1_match = i1_valid && in_window != '0;

  // window fields
  // The seed's part of the line hash is mixed before the select, from the registers, so the
  // range compares only drive the select.
  always_comb begin
    i1_window = '0;
    i1_seed_mix = '0;
    i1_node_base = '0;
    i1_node_count = '0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      i1_window |= first[w] ? WINDOW_BITS'(w) : '0;
      i1_seed_mix |= first[w] ? line_hash('0, win_seed[w]) : '0;
      i1_node_base |= first[w] ? win_node_base[w] : '0;
      i1_node_count |= first[w] ? win_node_count[w] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      no_window <= 1'b0;
    else
      no_window <= i1_valid && in_window == '0;
  end

endmodule
