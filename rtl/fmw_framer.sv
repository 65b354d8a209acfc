// Flit framer: sends each put as three consecutive flits with the CRC-32 in the header flit.
// A put starts only when all three of its beats have crossed into port_clk, and the next
// put may start in the cycle after the last beat is read, so flits go out back to back.
// The CRC runs one beat behind the read, one 256-bit step per cycle, and the header's
// 224-bit step lands in the output register together with the header flit.
module fmw_framer
  import fmw_pkg::*;
#(
  localparam int LEVEL_BITS = $clog2(LINK_CREDITS) + 1
) (
  input  logic                  port_clk,
  input  logic                  rst_n,
  input  logic                  quiet,

  input  logic [LEVEL_BITS-1:0] beat_level,
  input  logic [255:0]          beat_data,
  output logic                  beat_read,

  output logic                  rail_tx_valid,
  output logic [255:0]          rail_tx_flit
);

  // beat read
  logic [1:0] read_index;
  logic       put_start;

  assign put_start = read_index == 2'd0 && beat_level >= LEVEL_BITS'(3) && !quiet;
  assign beat_read = put_start || read_index != 2'd0;

  always_ff @(posedge port_clk) begin
    if (!rst_n)
      read_index <= 2'd0;
    else if (beat_read)
      read_index <= read_index == 2'd2 ? 2'd0 : read_index + 2'd1;
  end

  // beat register
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [255:0] beat;

  always_ff @(posedge port_clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_read;
  end

  always_ff @(posedge port_clk) begin
    beat_index <= read_index;
    beat <= beat_data;
  end

  // CRC over the two data flits
  logic [31:0] crc_state;
  logic [31:0] data_crc_in;
  logic [31:0] data_crc_out;

  assign data_crc_in = beat_index == 2'd0 ? 32'hFFFF_FFFF : crc_state;

  fmw_crc32 #(.BYTES(32)) u_data_crc (
    .crc_in  (data_crc_in),
    .data    (beat),
    .crc_out (data_crc_out)
  );

  always_ff @(posedge port_clk)
    crc_state <= data_crc_out;

  // CRC over header bytes 0 to 27
  logic [31:0] header_crc_out;

  fmw_crc32 #(.BYTES(28)) u_header_crc (
    .crc_in  (crc_state),
    .data    (beat[FLIT_CRC_LSB-1:0]),
    .crc_out (header_crc_out)
  );

  // flit register
  logic tx_valid;

  always_ff @(posedge port_clk) begin
    if (!rst_n)
      tx_valid <= 1'b0;
    else
      tx_valid <= beat_valid;
  end

  // Idle flits are driven as zero so that unwritten FIFO storage never shows on the rail.
  always_ff @(posedge port_clk) begin
    if (!beat_valid)
      rail_tx_flit <= '0;
    else if (beat_index == 2'd2)
      rail_tx_flit <= {~header_crc_out, beat[FLIT_CRC_LSB-1:0]};
    else
      rail_tx_flit <= beat;
  end

  assign rail_tx_valid = tx_valid & rst_n;

endmodule
