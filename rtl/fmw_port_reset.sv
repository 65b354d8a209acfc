// Reset sequencing of the port partition across core_clk and port_clk.
// Three reset synchronizers in a row pass the reset core, port, core: each asserts at once
// and releases two of its own edges after the one before it. The FIFO halves on core_clk
// leave reset first, then the whole port side, then the link, so every crossing FIFO is
// held from both sides until both domains are out of reset. The link reports the port side in
// reset until its quiet period has ended and that has passed a synchronizer into core_clk, so the
// top sends no put that the framer would hold.
module fmw_port_reset
  import fmw_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic port_clk,
  input  logic port_rst_n,
  input  logic test_mode,

  output logic core_link_rst_n,
  output logic port_link_rst_n,
  output logic link_rst_n,
  output logic link_port_reset,
  output logic port_quiet
);

  localparam int QUIET_BITS = $clog2(ACK_QUIET_CYCLES + 1);

  // core half of the FIFOs
  fmw_reset_sync u_core_link_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n & port_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_link_rst_n)
  );

  // port side
  fmw_reset_sync u_port_link_sync (
    .clk       (port_clk),
    .arst_n    (core_link_rst_n),
    .test_mode (test_mode),
    .rst_n     (port_link_rst_n)
  );

  // link inputs and handshake outputs
  fmw_reset_sync u_link_sync (
    .clk       (core_clk),
    .arst_n    (port_link_rst_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n)
  );

  // quiet period after the port side leaves reset
  logic [QUIET_BITS-1:0] quiet_count;
  logic                  port_ready;
  logic                  port_ready_core;

  assign port_quiet = quiet_count < QUIET_BITS'(ACK_QUIET_CYCLES);

  always_ff @(posedge port_clk) begin
    if (!port_link_rst_n)
      quiet_count <= '0;
    else if (port_quiet)
      quiet_count <= quiet_count + 1'b1;
  end

  // The end of the quiet period, as a register, into core_clk through two flops.
  always_ff @(posedge port_clk) begin
    if (!port_link_rst_n)
      port_ready <= 1'b0;
    else
      port_ready <= !port_quiet;
  end

  fmw_sync2 u_ready_sync (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     (port_ready),
    .q     (port_ready_core)
  );

  always_ff @(posedge core_clk) begin
    if (!link_rst_n)
      link_port_reset <= 1'b1;
    else
      link_port_reset <= !(port_ready_core | test_mode);
  end

endmodule
