// Acknowledgment parser: registers the rail's receive side and checks each flit's CRC-32
module fmw_ack_parser
  import fmw_pkg::*;
(
  input  logic                 port_clk,
  input  logic                 rst_n,
  input  logic                 quiet,

  input  logic                 rail_rx_valid,
  input  logic [255:0]         rail_rx_flit,

  output logic                 ack_write,
  output logic [WINDOW_BITS:0] ack_entry
);

  // boundary registers, closed during the quiet period
  logic         rx_valid;
  logic [255:0] rx_flit;

  always_ff @(posedge port_clk) begin
    if (!rst_n)
      rx_valid <= 1'b0;
    else
      rx_valid <= rail_rx_valid && !quiet;
  end

  always_ff @(posedge port_clk)
    rx_flit <= rail_rx_flit;

  // CRC check
  logic [31:0] crc_remainder;
  logic        crc_ok;

  fmw_crc32 #(.BYTES(28)) u_crc (
    .crc_in  (32'hFFFF_FFFF),
    .data    (rx_flit[FLIT_CRC_LSB-1:0]),
    .crc_out (crc_remainder)
  );

  assign crc_ok = ~crc_remainder == rx_flit[255:FLIT_CRC_LSB];

  assign ack_write = rx_valid;
  assign ack_entry = {crc_ok, rx_flit[WINDOW_BITS-1:0]};

endmodule
