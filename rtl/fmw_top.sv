// Fandango-FMW store engine top level
module fmw_top
  import fmw_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk0,
  input  logic         port_clk1,
  input  logic         port_clk2,
  input  logic         port_clk3,
  input  logic         port_rst_n0,
  input  logic         port_rst_n1,
  input  logic         port_rst_n2,
  input  logic         port_rst_n3,
  input  logic         pclk,
  input  logic         presetn,

  // host store port
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [47:0]  host_addr,
  input  logic [127:0] host_data,
  input  logic [15:0]  host_be,
  input  logic         host_fence,
  output logic         host_fence_done,
  output logic         host_fence_error,
  output logic [3:0]   host_fence_window,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // rails
  output logic         rail0_tx_valid,
  output logic [255:0] rail0_tx_flit,
  input  logic         rail0_rx_valid,
  input  logic [255:0] rail0_rx_flit,
  output logic         rail1_tx_valid,
  output logic [255:0] rail1_tx_flit,
  input  logic         rail1_rx_valid,
  input  logic [255:0] rail1_rx_flit,
  output logic         rail2_tx_valid,
  output logic [255:0] rail2_tx_flit,
  input  logic         rail2_rx_valid,
  input  logic [255:0] rail2_rx_flit,
  output logic         rail3_tx_valid,
  output logic [255:0] rail3_tx_flit,
  input  logic         rail3_rx_valid,
  input  logic [255:0] rail3_rx_flit,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

endmodule
