// Rail port partition: credit link receiver, crossing FIFOs, flit framer and acknowledgment parser
// scan_in is read only once the layout flow has stitched the chains
/* verilator lint_off UNUSEDSIGNAL */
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
/* verilator lint_on UNUSEDSIGNAL */

  // resets
  // Each of these resets is also the asynchronous input of the next reset synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  logic core_link_rst_n;
  logic port_link_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic link_rst_n;
  logic port_quiet;

  fmw_port_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk),
    .port_rst_n      (port_rst_n),
    .test_mode       (test_mode),
    .core_link_rst_n (core_link_rst_n),
    .port_link_rst_n (port_link_rst_n),
    .link_rst_n      (link_rst_n),
    .link_port_reset (link_port_reset),
    .port_quiet      (port_quiet)
  );

  // put beats, core to port
  localparam int BEAT_POINTER_BITS = $clog2(LINK_CREDITS) + 1;

  logic                         beat_write;
  logic [255:0]                 beat_write_data;
  logic [BEAT_POINTER_BITS-1:0] beat_synced_read_pointer;
  logic                         beat_read;
  logic [255:0]                 beat_read_data;
  logic [BEAT_POINTER_BITS-1:0] beat_level;

  fmw_link_rx u_link_rx (
    .core_clk            (core_clk),
    .core_link_rst_n     (core_link_rst_n),
    .link_rst_n          (link_rst_n),
    .link_put_valid      (link_put_valid),
    .link_put_data       (link_put_data),
    .link_put_credit     (link_put_credit),
    .beat_write          (beat_write),
    .beat_data           (beat_write_data),
    .synced_read_pointer (beat_synced_read_pointer)
  );

  fmw_async_fifo #(.WIDTH(256), .DEPTH(LINK_CREDITS)) u_put_fifo (
    .write_clk           (core_clk),
    .write_rst_n         (core_link_rst_n),
    .write_enable        (beat_write),
    .write_data          (beat_write_data),
    .synced_read_pointer (beat_synced_read_pointer),
    .read_clk            (port_clk),
    .read_rst_n          (port_link_rst_n),
    .read_enable         (beat_read),
    .read_data           (beat_read_data),
    .read_level          (beat_level),
    .scan_en             (scan_en)
  );

  fmw_framer u_framer (
    .port_clk      (port_clk),
    .rst_n         (port_link_rst_n),
    .quiet         (port_quiet),
    .beat_level    (beat_level),
    .beat_data     (beat_read_data),
    .beat_read     (beat_read),
    .rail_tx_valid (rail_tx_valid),
    .rail_tx_flit  (rail_tx_flit)
  );

  // acknowledgments, port to core
  localparam int ACK_FIFO_DEPTH = 8;
  localparam int ACK_POINTER_BITS = $clog2(ACK_FIFO_DEPTH) + 1;

  logic                        ack_write;
  logic [WINDOW_BITS:0]        ack_write_entry;
  logic                        ack_read;
  logic [WINDOW_BITS:0]        ack_read_entry;
  logic [ACK_POINTER_BITS-1:0] ack_level;

  fmw_ack_parser u_ack_parser (
    .port_clk      (port_clk),
    .rst_n         (port_link_rst_n),
    .quiet         (port_quiet),
    .rail_rx_valid (rail_rx_valid),
    .rail_rx_flit  (rail_rx_flit),
    .ack_write     (ack_write),
    .ack_entry     (ack_write_entry)
  );

  // The core drains an entry every core_clk cycle, faster than acknowledgments can arrive, and
  // an entry is freed for the writer at most six port_clk cycles after it is written. So the
  // FIFO never fills and the writer has no use for the read pointer.
  /* verilator lint_off PINCONNECTEMPTY */
  fmw_async_fifo #(.WIDTH(WINDOW_BITS + 1), .DEPTH(ACK_FIFO_DEPTH)) u_ack_fifo (
    .write_clk           (port_clk),
    .write_rst_n         (port_link_rst_n),
    .write_enable        (ack_write),
    .write_data          (ack_write_entry),
    .synced_read_pointer (),
    .read_clk            (core_clk),
    .read_rst_n          (core_link_rst_n),
    .read_enable         (ack_read),
    .read_data           (ack_read_entry),
    .read_level          (ack_level),
    .scan_en             (scan_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  fmw_link_ack #(.LEVEL_BITS(ACK_POINTER_BITS)) u_link_ack (
    .core_clk        (core_clk),
    .core_link_rst_n (core_link_rst_n),
    .ack_level       (ack_level),
    .ack_entry       (ack_read_entry),
    .ack_read        (ack_read),
    .link_ack_valid  (link_ack_valid),
    .link_ack_window (link_ack_window),
    .link_crc_error  (link_crc_error)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
