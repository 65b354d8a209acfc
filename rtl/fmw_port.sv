// Rail port partition: credit link receiver, crossing FIFOs, flit framer and acknowledgment parser
module fmw_port
  import fmw_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk,
  input  logic         port_rst_n,

  // credit link from the top
  input  logic         link_put_valid,
  input  logic [255:0] link_put_data,
  output logic         link_put_credit,
  output logic         link_ack_valid,
  output logic [3:0]   link_ack_window,
  output logic         link_crc_error,
  output logic         link_port_reset,

  // rail
  output logic         rail_tx_valid,
  output logic [255:0] rail_tx_flit,
  input  logic         rail_rx_valid,
  input  logic [255:0] rail_rx_flit,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

endmodule
