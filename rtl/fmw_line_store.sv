// Line store, stages I4 to I6.
// Store data waits in a delay line while the directory decides. In I5 the two 64-bit words of a
// 16-byte store are written with their byte mask into the data macros of the line's bank, and its
// valid bits into the bank's valid macro. An evicting operation reads its whole line in I4, one
// stage before the new line is written, and hands it to the victim pool in I6 with invalid bytes zeroed.
module fmw_line_store
  import fmw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // store payload in I0
  input  logic [1:0]                i0_quarter,
  input  logic [127:0]              i0_data,
  input  logic [15:0]               i0_be,

  // directory decision in I4
  input  logic                      i4_valid,
  input  logic                      i4_store,
  input  logic                      i4_new_line,
  input  logic                      i4_evict,
  input  logic                      i4_merge,
  input  logic                      i4_last,
  input  logic [1:0]                i4_way,
  input  logic [5:0]                i4_set,
  input  logic [TAGE_RAIL_LSB+1:0]  i4_victim,

  // occupancy
  output logic                      i5_valid,
  output logic                      i5_store,
  output logic                      i5_evict,
  output logic                      i5_last,
  output logic                      i6_valid,

  // victim to the pool in I6
  output logic                      vic_valid,
  output logic [511:0]              vic_data,
  output logic [63:0]               vic_mask,
  output logic [LINE_ADDR_BITS-1:0] vic_line_addr,
  output logic [NODE_BITS-1:0]      vic_node,
  output logic [WINDOW_BITS-1:0]    vic_window,
  output logic [1:0]                vic_rail
);

  typedef struct packed {
    logic [1:0]   quarter;
    logic [15:0]  be;
    logic [127:0] data;
  } payload_t;

  // delay line
  payload_t                  i1_payload;
  payload_t                  i2_payload;
  payload_t                  i3_payload;
  payload_t                  i4_payload;

  // I5 write and victim stage
  payload_t                  i5_payload;
  logic [1:0][7:0]           i5_data_wen;
  logic [1:0]                i5_valid_wen;
  logic                      i5_new_line;
  logic                      i5_merge;
  logic [6:0]                i5_addr;
  logic                      i5_bank;
  logic [5:0]                i5_set;
  logic [TAGE_RAIL_LSB+1:0]  i5_victim;
  payload_t                  merge_payload;

  // macro ports
  logic [1:0]                read_bank;
  logic [6:0]                read_addr;
  logic [1:0][7:0][63:0]     data_rdata;
  logic [1:0][63:0]          valid_rdata;
  logic [1:0][7:0]           data_wen;
  logic [1:0]                valid_wen;
  logic [63:0]               mask_even;
  logic [63:0]               mask_odd;
  logic [63:0]               write_bits;
  logic [63:0]               valid_wmask;

  // victim capture
  logic                      victim_clk;
  logic                      merge_clk;
  logic [511:0]              raw_line;
  logic [63:0]               raw_valid;
  logic [63:0]               merge_bits;
  logic [511:0]              merge_line;
  logic [63:0]               line_valid;
  logic [511:0]              line_data;

  function automatic logic [63:0] byte_mask(input logic [7:0] be);
    logic [63:0] mask;
    for (int j = 0; j < 8; j++)
      mask[8*j +: 8] = {8{be[j]}};
    return mask;
  endfunction

  function automatic logic [63:0] line_bits(input logic [15:0] be, input logic [1:0] quarter);
    return 64'(be) << (16 * quarter);
  endfunction

  // delay line
  always_ff @(posedge clk) begin
    i1_payload <= {i0_quarter, i0_be, i0_data};
    i2_payload <= i1_payload;
    i3_payload <= i2_payload;
    i4_payload <= i3_payload;
  end

  // victim read in I4
  assign read_bank[0] = i4_evict && !i4_way[1];
  assign read_bank[1] = i4_evict && i4_way[1];
  assign read_addr = {i4_way[0], i4_set};

  // I5 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i5_valid <= 1'b0;
      i5_store <= 1'b0;
      i5_evict <= 1'b0;
      i5_merge <= 1'b0;
      i5_last <= 1'b0;
      i5_data_wen <= '0;
      i5_valid_wen <= '0;
    end else begin
      i5_valid <= i4_valid;
      i5_store <= i4_store;
      i5_evict <= i4_evict;
      i5_merge <= i4_merge;
      i5_last <= i4_last;
      for (int b = 0; b < 2; b++) begin
        i5_valid_wen[b] <= i4_store && i4_way[1] == b[0];
        for (int k = 0; k < 8; k++)
          i5_data_wen[b][k] <= i4_store && i4_way[1] == b[0] && i4_payload.quarter == k[2:1];
      end
    end
  end

  // The write data and masks fan out to sixteen macros, so they come straight from these flops.
  always_ff @(posedge clk) begin
    i5_payload <= i4_payload;
    i5_new_line <= i4_new_line;
    i5_addr <= {i4_way[0], i4_set};
    i5_bank <= i4_way[1];
    i5_set <= i4_set;
    i5_victim <= i4_victim;
  end

  // A store hit in I5 whose line the operation in I4 evicts is not written. Its read and this
  // write would meet at one edge, where the macro returns no defined data, so the hit's bytes
  // go into the captured victim instead.
  always_comb
    for (int b = 0; b < 2; b++) begin
      valid_wen[b] = i5_valid_wen[b] && !i4_merge;
      for (int k = 0; k < 8; k++)
        data_wen[b][k] = i5_data_wen[b][k] && !i4_merge;
    end

  assign mask_even = byte_mask(i5_payload.be[7:0]);
  assign mask_odd = byte_mask(i5_payload.be[15:8]);
  assign write_bits = line_bits(i5_payload.be, i5_payload.quarter);
  assign valid_wmask = i5_new_line ? '1 : write_bits;

  // bytes of the suppressed hit
  always_ff @(posedge merge_clk)
    merge_payload <= i5_payload;

  fmw_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (i4_merge),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // victim capture in I5
  assign raw_line = data_rdata[i5_bank];
  assign raw_valid = valid_rdata[i5_bank];
  assign merge_bits = i5_merge ? line_bits(merge_payload.be, merge_payload.quarter) : '0;
  assign merge_line = {4{merge_payload.data}};
  assign line_valid = raw_valid | merge_bits;

  always_comb
    for (int k = 0; k < 64; k++) begin
      if (!line_valid[k])
        line_data[8*k +: 8] = '0;
      else if (merge_bits[k])
        line_data[8*k +: 8] = merge_line[8*k +: 8];
      else
        line_data[8*k +: 8] = raw_line[8*k +: 8];
    end

  // I6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_valid <= 1'b0;
      i6_valid <= 1'b0;
    end else begin
      vic_valid <= i5_evict;
      i6_valid <= i5_valid;
    end
  end

  always_ff @(posedge victim_clk) begin
    vic_data <= line_data;
    vic_mask <= line_valid;
    vic_line_addr <= {i5_victim[TAGE_TAG_LSB +: TAG_BITS], i5_set};
    vic_node <= i5_victim[TAGE_NODE_LSB +: NODE_BITS];
    vic_window <= i5_victim[TAGE_WINDOW_LSB +: WINDOW_BITS];
    vic_rail <= i5_victim[TAGE_RAIL_LSB +: 2];
  end

  fmw_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (i5_evict),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  // data macros: bank = way[1], word = {way[0], set}
  fmw_sram_128x64 u_data_b0_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (data_rdata[0][0]),
    .wen     (data_wen[0][0]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[63:0]),
    .wmask   (mask_even)
  );

  fmw_sram_128x64 u_data_b0_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (data_rdata[0][1]),
    .wen     (data_wen[0][1]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[127:64]),
    .wmask   (mask_odd)
  );

  fmw_sram_128x64 u_data_b0_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (data_rdata[0][2]),
    .wen     (data_wen[0][2]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[63:0]),
    .wmask   (mask_even)
  );

  fmw_sram_128x64 u_data_b0_w3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (data_rdata[0][3]),
    .wen     (data_wen[0][3]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[127:64]),
    .wmask   (mask_odd)
  );

  fmw_sram_128x64 u_data_b0_w4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (data_rdata[0][4]),
    .wen     (data_wen[0][4]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[63:0]),
    .wmask   (mask_even)
  );

  fmw_sram_128x64 u_data_b0_w5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (data_rdata[0][5]),
    .wen     (data_wen[0][5]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[127:64]),
    .wmask   (mask_odd)
  );

  fmw_sram_128x64 u_data_b0_w6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (data_rdata[0][6]),
    .wen     (data_wen[0][6]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[63:0]),
    .wmask   (mask_even)
  );

  fmw_sram_128x64 u_data_b0_w7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (data_rdata[0][7]),
    .wen     (data_wen[0][7]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[127:64]),
    .wmask   (mask_odd)
  );

  fmw_sram_128x64 u_data_b1_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (data_rdata[1][0]),
    .wen     (data_wen[1][0]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[63:0]),
    .wmask   (mask_even)
  );

  fmw_sram_128x64 u_data_b1_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (data_rdata[1][1]),
    .wen     (data_wen[1][1]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[127:64]),
    .wmask   (mask_odd)
  );

  fmw_sram_128x64 u_data_b1_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (data_rdata[1][2]),
    .wen     (data_wen[1][2]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[63:0]),
    .wmask   (mask_even)
  );

  fmw_sram_128x64 u_data_b1_w3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (data_rdata[1][3]),
    .wen     (data_wen[1][3]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[127:64]),
    .wmask   (mask_odd)
  );

  fmw_sram_128x64 u_data_b1_w4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (data_rdata[1][4]),
    .wen     (data_wen[1][4]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[63:0]),
    .wmask   (mask_even)
  );

  fmw_sram_128x64 u_data_b1_w5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (data_rdata[1][5]),
    .wen     (data_wen[1][5]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[127:64]),
    .wmask   (mask_odd)
  );

  fmw_sram_128x64 u_data_b1_w6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (data_rdata[1][6]),
    .wen     (data_wen[1][6]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[63:0]),
    .wmask   (mask_even)
  );

  fmw_sram_128x64 u_data_b1_w7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (data_rdata[1][7]),
    .wen     (data_wen[1][7]),
    .waddr   (i5_addr),
    .wdata   (i5_payload.data[127:64]),
    .wmask   (mask_odd)
  );

  // byte-valid macros
  fmw_sram_128x64 u_valid_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[0]),
    .raddr   (read_addr),
    .rdata   (valid_rdata[0]),
    .wen     (valid_wen[0]),
    .waddr   (i5_addr),
    .wdata   (write_bits),
    .wmask   (valid_wmask)
  );

  fmw_sram_128x64 u_valid_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_bank[1]),
    .raddr   (read_addr),
    .rdata   (valid_rdata[1]),
    .wen     (valid_wen[1]),
    .waddr   (i5_addr),
    .wdata   (write_bits),
    .wmask   (valid_wmask)
  );

endmodule
