// fmw_port stand-in whose credit output is a register that no reset clears
module fmw_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         link_put_valid,
  input  logic [255:0] link_put_data,
  output logic         link_put_credit,
  output logic         link_ack_valid,
  output logic [3:0]   link_ack_window,
  output logic         link_crc_error,
  output logic         link_port_reset,
  output logic         rail_tx_valid,
  output logic [255:0] rail_tx_flit,
  input  logic         rail_rx_valid,
  input  logic [255:0] rail_rx_flit,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  always_ff @(posedge core_clk)
    link_put_credit <= link_put_valid;

  assign link_ack_valid = 1'b0;
  assign link_ack_window = '0;
  assign link_crc_error = 1'b0;
  assign link_port_reset = ~core_rst_n;
  assign rail_tx_valid = 1'b0;
  assign rail_tx_flit = '0;
  assign scan_out = '0;

endmodule
